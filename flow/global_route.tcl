# Global route stage

source flow/libraries.tcl
read_db $build/3_place.odb
read_sdc constraints/${level}_func.sdc
source flow/wires.tcl

# Route within the level's layers, with each layer's share kept back for detailed routing
set_routing_layers -signal $min_layer-$max_layer
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Clear the last congestion report, since the router writes none when nothing overflows
file mkdir $build/reports
file delete -force $build/reports/groute_congestion.rpt
global_route -congestion_report_file $build/reports/groute_congestion.rpt -allow_congestion -verbose

write_db $build/4_groute.odb
write_def $build/4_groute.def
write_guides $build/4_groute.guide
puts "groute: written $build/4_groute.odb"

# Report timing on the routed wires
estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/groute_slack.rpt
report_tns >> $build/reports/groute_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/groute_paths.rpt
