# Detailed routing stage

source flow/libraries.tcl
source flow/clock_report.tcl
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl

# Bar clock gates, scan flops and three-state cells from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $min_layer-$max_layer
source flow/wire_rules.tcl

# Route globally, refusing any overflow
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file mkdir $build/reports
file delete -force $build/reports/route_congestion.rpt
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

# Fill the rows before detailed routing
# Plain fill cells only, since the decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter $route_iterations -verbose 1

# Repair the antennas that the detailed routes still break, then route their nets again
if {[check_antennas]} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build/reports/route_antennas.rpt

# Refuse a route with violations left
# The router stops after its last iteration, and the layout is kept apart for the picture and the markers.
if {[file exists $build/reports/route_drc.rpt] && [file size $build/reports/route_drc.rpt] > 0} {
    write_def $build/6_route_failed.def
    error "route: violations left after $route_iterations iterations, listed in $build/reports/route_drc.rpt"
}

write_db $build/6_route.odb
write_def $build/6_route.def
puts "route: written $build/6_route.odb"

# Report timing on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
write_stage_reports route [memory_instances]
