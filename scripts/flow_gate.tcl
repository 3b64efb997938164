# Flow gate on the last routed database

source flow/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# Apply a broken case, for the check's own test
if {[info exists ::env(CASE)]} {
    puts "gate: applying $::env(CASE)"
    source $::env(CASE)
}
set failed 0
set open 0

# Read the pending list: rows whose key starts with flow_gate.LEVEL.
# A broken case names an empty list, so that an item that is pending for the real layout is judged there.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(flow_gate\.\S+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $handle
}

proc judge {item passed text} {
    global level pending failed open
    set key flow_gate.$level.$item
    if {$passed} {
        puts [format "gate: PASS %-40s %s" $key $text]
        if {[dict exists $pending $key]} { puts "gate: note: $key passes and its pending row can go" }
    } elseif {[dict exists $pending $key]} {
        puts [format "gate: OPEN %-40s %s (pending: %s)" $key $text [dict get $pending $key]]
        incr open
    } else {
        puts [format "gate: FAIL %-40s %s" $key $text]
        incr failed
    }
}

# Hold every macro inside the core, on the manufacturing grid and clear of the others
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macro_faults {}
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
    set location [$inst getLocation]
    if {[lindex $location 0] % $grid || [lindex $location 1] % $grid} { lappend macro_faults "$name off the grid" }
    if {![$inst isFixed]} { lappend macro_faults "$name not fixed" }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps $other_name"
        }
    }
    lappend boxes [list $name $box]
}
judge macros [expr {[llength $macro_faults] == 0}] "[llength $boxes] macros, [llength $macro_faults] faults [lrange $macro_faults 0 4]"

# Find supply pins on no net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
judge supplies [expr {[llength $floating] == 0}] "[llength $floating] supply pins on no net [lrange $floating 0 4]"

# Find signal nets with two or more pins and no wire
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] } else { incr routed }
}
judge routed [expr {[llength $unrouted] == 0}] "$routed nets routed, [llength $unrouted] without wires [lrange $unrouted 0 4]"

# Count the router's markers left in the last route
set markers 0
foreach report [list $build/reports/route_drc.rpt $build/reports/eco_drc.rpt] {
    if {![file exists $report]} continue
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found [regexp -all -line {^\s*violation type} $text]
    # Count a report that holds text but no marker the script can read as one marker, so it fails
    if {$found == 0 && [string trim $text] ne ""} { set found 1 }
    set markers [expr {$markers + $found}]
}
judge router_drc [expr {$markers == 0}] "$markers markers in the route reports"

# Read the overflow that the routing stage's own global route ended with
# The routing log must hold the router's final congestion table, so that a stage that never routed cannot pass. A
# run without overflow writes no congestion report, and one with overflow lists its places there.
# ROUTE_LOG_FILE names another log, for the check's own test.
source $::env(ROUTE_LOG)
set route_log [expr {[info exists ::env(ROUTE_LOG_FILE)] ? $::env(ROUTE_LOG_FILE) : "$build/6_route.log"}]
set congestion $build/reports/route_congestion.rpt
if {![file exists $route_log]} {
    judge route_overflow 0 "no routing log $route_log"
} else {
    lassign [route_log_overflow $route_log] ran edges tracks
    set listed 0
    if {[file exists $congestion]} {
        set handle [open $congestion]
        set listed [regexp -all -line {^\s*violation type} [read $handle]]
        close $handle
    }
    if {!$ran} {
        judge route_overflow 0 "no final congestion table in $route_log"
    } elseif {$edges == 0 && $listed > 0} {
        judge route_overflow 0 "$listed congested places in [file tail $congestion] against none in the routing log"
    } else {
        judge route_overflow [expr {$edges == 0}] "$edges gcell edges over their adjusted capacity by $tracks tracks\
            at the routing stage's global route, $listed places in [file tail $congestion]"
    }
}

# Time the extracted layout at this corner, in ns
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef

# Hold the wire rule on the clock nets above the leaves and on the reset nets
source flow/wire_rule_nets.tcl
set clock_nets [clock_tree_nets $block]
set reset_nets [reset_nets $block $wire_rule_reset_pins]
set rule_nets [concat $clock_nets $reset_nets]
set unruled {}
foreach net $rule_nets {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $wire_rule} { lappend unruled [$net getName] }
}
set all_nets [lmap net [$block getNets] { if {[$net isSpecial]} continue; set net }]
judge wire_rule [expr {[llength $unruled] == 0}] [format "%d clock and %d reset nets under %s, %.0f of %.0f um of wire,\
    %d without it %s" [llength $clock_nets] [llength $reset_nets] $wire_rule [routed_length $block $rule_nets] \
    [routed_length $block $all_nets] [llength $unruled] [lrange $unruled 0 4]]

# Note the softest clock edge at a register
set softest 0.0
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $softest} { set softest $slew }
}
puts [format "gate: note: softest clock edge at a register pin %.3f ns" $softest]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
judge setup_$corner [expr {$setup >= 0}] [format "worst setup slack %.3f ns" $setup]
judge hold_$corner [expr {$hold >= 0}] [format "worst hold slack %.3f ns" $hold]

puts "gate: $failed failed, $open open"
if {$failed > 0} { exit 1 }
