# Placement stage

source flow/libraries.tcl
read_db $build/2_grid.odb
read_sdc constraints/${level}_func.sdc
# Hold the top's share of each slice boundary path to the slice's budgets
if {$level eq "sonar_rx"} { source $::env(BUDGET_PATHS) }
source flow/wires.tcl
set block [ord::get_db_block]

# Bar clock gates, scan flops and three-state cells from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $min_layer-$max_layer

# Pad the cells of crowded arrays
if {[info exists padded_cells]} {
    foreach {pattern sites} $padded_cells {
        set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
    }
}

# Place a first time for the chain order
global_placement -density [expr {$utilization + 0.12}] -skip_io -timing_driven
set dbu [$block getDbUnitsPerMicron]
set captures {}
if {[info exists capture_beside_pins] && $capture_beside_pins} { source flow/place_captures.tcl }
source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# Place again with the chains, then free the capture registers for legalization
global_placement -density [expr {$utilization + 0.12}] -skip_io -incremental -timing_driven
foreach flop $captures { $flop setPlacementStatus PLACED }
if {[info exists reset_trees] && $reset_trees} { source flow/reset_tree.tcl }
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap {*}[expr {[info exists place_setup_margin] ? [list -setup_margin $place_setup_margin] : {}}]
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def
puts "place: written $build/3_place.odb"

# Report timing at placement
file mkdir $build/reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/reports/place_hold.rpt
report_design_area > $build/reports/place_area.rpt
report_worst_slack -max > $build/reports/place_slack.rpt
report_tns >> $build/reports/place_slack.rpt
