# Slice budget paths for the layout tool's repair

# Time the top's share of each slice boundary path beside the whole path
# -probe is the layout tool's own option: the whole path through the pin stays timed, and the share from or to the
# pin is checked as well, so that repair closes the top to the slice's budget table and not only to the whole path's
# slack. An output's share is the late budget less the setup uncertainty and the 0.15 ns that the clock tree plan
# allows between a slice's registers and the registers that face it; an input's share is its late budget less that
# gap. Outputs keep 0.1 ns of delay after the pin, which the early budgets assume. The element and scan ports come
# from or go to the top's own ports, whose budgets fill most of their share, and are left out.
# The level's budget_margin, if set, holds each share that much inside its budget.
set budget_gap [expr {0.15 + ([info exists budget_margin] ? $budget_margin : 0.0)}]
set budget_uncertainty 0.2308
set table [open constraints/channel_slice_budgets.tsv]
set budget_slices {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "channel_slice"} { lappend budget_slices [$inst getName] }
}
foreach line [split [read $table] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] mode direction late early ports
    if {$mode ne "func" || [string match *elem_* $ports] || [string match *scan_* $ports]} continue
    foreach slice $budget_slices {
        set pins [get_pins [lmap pattern $ports { string cat $slice/ $pattern }]]
        if {$direction eq "input"} {
            set_max_delay [expr {$late - $budget_gap}] -ignore_clock_latency -probe -to $pins
        } else {
            set_max_delay [expr {$late - $budget_uncertainty - $budget_gap}] -ignore_clock_latency -probe -from $pins
            set_min_delay 0.1 -ignore_clock_latency -probe -from $pins
        }
    }
}
close $table
puts "budget paths: [llength $budget_slices] slices held to constraints/channel_slice_budgets.tsv, [format %.2f [expr {$budget_gap - 0.15}]] ns inside"
