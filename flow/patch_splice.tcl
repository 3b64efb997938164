# Splice of a patch's routes into the routed top

source flow/libraries.tcl
source flow/clock_report.tcl
# Read the layout with the touched nets' new wires spliced in
read_def $build/8_patch_spliced.def
set block [ord::get_db_block]
set handle [open $build/reports/patch_nets.txt]
set touched [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
set open 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "patch splice: $name has no wire"
        incr open
    }
}
if {$open} { error "patch splice: $open touched nets have no wire" }

# Check the spliced layout
check_placement
detailed_route -check_only -output_drc $build/reports/patch_splice_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer
check_antennas -report_file $build/reports/patch_splice_antennas.rpt
# Fill each notch that a branch leaves against its old wire, which the router saw as another net's, with metal of
# the net
proc same_net_notches {report} {
    set notches {}
    if {![file exists $report]} { return $notches }
    set handle [open $report]
    set text [read $handle]
    close $handle
    foreach {match net x1 y1 x2 y2 layer} [regexp -all -inline {violation type: Metal Spacing\s+srcs: net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        lappend notches [list [string map {\\ {}} $net] $x1 $y1 $x2 $y2 $layer]
    }
    return $notches
}
set notches [same_net_notches $build/reports/patch_splice_drc.rpt]
if {[llength $notches]} {
    set dbu [$block getDbUnitsPerMicron]
    set encoder [odb::dbWireEncoder]
    foreach notch $notches {
        lassign $notch name x1 y1 x2 y2 layer
        set net [$block findNet $name]
        if {$net eq "NULL" || [lsearch -exact $touched [$net getName]] < 0} { error "patch splice: a notch on $name, which the patch did not touch" }
        set left [expr {round($x1 * $dbu)}]
        set bottom [expr {round($y1 * $dbu)}]
        $encoder append [$net getWire]
        $encoder newPath [[ord::get_db_tech] findLayer $layer] ROUTED
        $encoder addPoint $left $bottom
        $encoder addRect 0 0 [expr {round($x2 * $dbu) - $left}] [expr {round($y2 * $dbu) - $bottom}]
        $encoder end
        puts "patch splice: notch on $name filled on $layer at $x1 $y1 $x2 $y2 um"
    }
    detailed_route -check_only -output_drc $build/reports/patch_splice_drc.rpt -bottom_routing_layer $min_layer \
        -top_routing_layer $max_layer
}
if {[file exists $build/reports/patch_splice_drc.rpt] && [file size $build/reports/patch_splice_drc.rpt] > 0} {
    error "patch splice: violations in the spliced layout, listed in $build/reports/patch_splice_drc.rpt"
}
write_db $build/8_patch.odb
write_def $build/8_patch.def
puts "patch splice: written $build/8_patch.odb"

# Report timing on the extracted wires
# The constraints come after the parasitics, so that the port budgets' reference register is chosen on the routed
# wires.
source flow/wires.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/8_patch.spef
read_spef $build/8_patch.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
write_stage_reports patch [memory_instances]

# Report the registers that the patch adds or feeds anew: slack of the paths into and out of each at both corners,
# its clock's slew (the larger of the corners) and its clock arrival against the other sinks of its leaf net
set registers {}
set patch [expr {[info exists ::env(PATCH_DIR)] ? $::env(PATCH_DIR) : "$build/patch"}]
set handle [open $patch/plan.tsv]
foreach line [split [read $handle] \n] {
    lassign [split $line \t] action name pin net
    if {$action eq "register"} { lappend registers [list $name $pin] }
    if {$action eq "connect" && $pin eq "D" && ![string match spare_* $name]} { lappend registers [list $name [regsub {\$_.*$} $name {}]] }
}
close $handle
proc path_slack {direction pin scene args} {
    with_output_to_variable text [list report_checks -path_delay $direction -scenes $scene -group_path_count 1 -format json {*}$args $pin]
    return [json_worst $text]
}
set report [open $build/reports/patch_registers.rpt w]
puts $report [format "%-22s %-26s %-6s %9s %9s %9s %9s %9s %9s %9s" instance register corner in_setup in_hold out_setup out_hold \
    clock_ns slew_ns skew_ns]
foreach entry $registers {
    lassign $entry name register
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    foreach scene $timing_corners {
        set clock_pin [get_pins $name/CLK]
        set arrival [rise_arrival $clock_pin $scene]
        set slew [get_property $clock_pin slew_max_rise]
        set others {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
            set other [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set time [rise_arrival $other $scene]
            if {$time ne ""} { lappend others $time }
        }
        set skew [expr {[llength $others] ? $arrival - [tcl::mathop::+ {*}$others] / [llength $others] : 0.0}]
        set line [format "%-22s %-26s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name $register $scene \
            [path_slack max [get_pins $name/D] $scene -to] [path_slack min [get_pins $name/D] $scene -to] \
            [path_slack max $clock_pin $scene -from] [path_slack min $clock_pin $scene -from] $arrival $slew $skew]
        puts $report $line
        puts "patch register: $line"
    }
}
close $report
