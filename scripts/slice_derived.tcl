# Slice timing against the top's derived constraints

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/slice_budgets"}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set started [clock seconds]

# Stop a run that cannot be judged
proc give_up {text} {
    puts "slice_derived: cannot run: $text"
    exit 2
}
if {![info exists cell_corner($corner)]} { give_up "no corner $corner" }

# Pick a file from the environment or its default
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file readable $path]} { give_up "$variable $path is missing" }
    return $path
}
set measured [input_file MEASURED $out/${mode}_$corner.tsv]
set slice_netlist [input_file SLICE_NETLIST build/channel_slice/final/channel_slice.v]
set slice_spef [input_file SLICE_SPEF build/channel_slice/final/channel_slice_$corner.spef]
set slice_sdc [input_file SLICE_SDC constraints/channel_slice_$mode.sdc]
puts "slice_derived: $mode mode at the $corner corner"

# Take the worst of the four slices at each pin
# Input delays are the latest and earliest arrivals after the slice's mean register clock. An output's late delay is
# the time that the top needs after the pin, and its early delay the negated time from which the top's hold holds.
set late [dict create]
set early [dict create]
set handle [open $measured]
gets $handle header
if {$header ne [join {mode corner slice group pin check value_ns budget_ns margin_ns} \t]} { give_up "$measured has no header" }
set rows 0
foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign [split $line \t] row_mode row_corner slice group pin check value
    if {$row_mode ne $mode || $row_corner ne $corner || ![string is double -strict $value]} { give_up "unread row: $line" }
    switch -- $check {
        "arrival late" - "required late" {
            if {![dict exists $late $pin] || $value > [dict get $late $pin]} { dict set late $pin $value }
        }
        "arrival early" {
            if {![dict exists $early $pin] || $value < [dict get $early $pin]} { dict set early $pin $value }
        }
        "required early" {
            set delay [expr {-$value}]
            if {![dict exists $early $pin] || $delay < [dict get $early $pin]} { dict set early $pin $delay }
        }
        default { give_up "unknown check $check" }
    }
    incr rows
}
close $handle
if {!$rows} { give_up "$measured holds no measurement" }

# Write the derived constraints: the slice's own, with each measured port's delays replaced
set derived $out/channel_slice_derived_${mode}_$corner.sdc
set handle [open $slice_sdc]
set text [read $handle]
close $handle
set target [open $derived w]
puts $target $text
puts $target "\n# Delays measured at the four slice positions of the top, worst of the four"
foreach pin [lsort -dictionary [dict keys $late]] {
    set command [expr {[string match out_* $pin] || [string match status_* $pin] || [string match scan_out* $pin] ?
        "set_output_delay" : "set_input_delay"}]
    set port [string map {\[ \\[ \] \\]} $pin]
    puts $target "$command {*}\$outside -max [dict get $late $pin] \[get_ports \{$port\}\]"
    if {[dict exists $early $pin]} {
        puts $target "$command {*}\$outside -min [dict get $early $pin] \[get_ports \{$port\}\]"
    }
}
close $target
puts "slice_derived: wrote $derived, [dict size $late] ports from $rows measurements"

# Time the slice alone against them
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory_corner($corner).lib
if {[catch {read_verilog $slice_netlist} error]} { give_up "$slice_netlist does not read: $error" }
if {[catch {link_design channel_slice} linked] || !$linked} { give_up "channel_slice does not link: $linked" }
read_spef $slice_spef
set ::clock_tree_built 1
if {[catch {read_sdc $derived} error]} { give_up "$derived does not read: $error" }
set_propagated_clock [all_clocks]
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "slice_derived: applying $::env(CASE)"
    source $::env(CASE)
}

# Judge setup and hold
set stem $out/derived_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 3 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stem.hold.rpt
set failures 0
foreach {side label} {max setup min hold} {
    set worst [worst_slack -$side]
    if {$worst eq "" || abs($worst) > 1e20} { give_up "no $label path timed" }
    set state [expr {$worst >= -1e-6 ? "PASS" : "FAIL"}]
    if {$state eq "FAIL"} { incr failures }
    puts [format "slice_derived: %s %s %s %s worst %.3f ns" $state $mode $corner $label $worst]
}
puts "slice_derived: $mode $corner, $failures failed, [expr {[clock seconds] - $started}] s"
exit [expr {$failures ? 1 : 0}]
