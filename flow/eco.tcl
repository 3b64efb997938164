# Routed timing repair

source flow/libraries.tcl
source flow/clock_report.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl
read_spef $build/6_route.spef
set block [ord::get_db_block]

# Bar clock gates, scan flops and three-state cells from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $min_layer-$max_layer

# Record each net's pins with their cells and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set before [net_pins $block]

# Open an incremental global route without the fill
remove_fillers
global_route -start_incremental

# Repair setup, then hold with scan_en free
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement

# Destroy the wires of each net whose pins changed or moved
# Their global routes then follow the new pins, and detailed routing redoes them alone.
set after [net_pins $block]
set touched 0
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] nets added, $touched nets rerouted"
global_route -end_incremental

# Refill the rows and route the touched nets in detail
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt
check_placement

# Refuse a route with violations left
# The router stops after its last iteration, and the layout is kept apart for the picture and the markers.
if {[file exists $build/reports/eco_drc.rpt] && [file size $build/reports/eco_drc.rpt] > 0} {
    write_def $build/7_eco_failed.def
    error "eco: violations left after $route_iterations iterations, listed in $build/reports/eco_drc.rpt"
}

write_db $build/7_eco.odb
write_def $build/7_eco.def
puts "eco: written $build/7_eco.odb"

# Report timing on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
write_stage_reports eco [history_srams]
