# Timing report of one mode

source flow/libraries.tcl
set mode $::env(MODE)
read_db $build/3_place.odb
read_sdc constraints/${level}_$mode.sdc
source flow/wires.tcl
estimate_parasitics -placement

file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/place_${mode}_ends.rpt
report_checks -path_delay max -group_path_count 3 -digits 3 > $build/reports/place_${mode}_paths.rpt
report_worst_slack -max > $build/reports/place_${mode}_slack.rpt
report_tns >> $build/reports/place_${mode}_slack.rpt
report_worst_slack -min >> $build/reports/place_${mode}_slack.rpt
puts "timing: $mode mode of $level in $build/reports/place_${mode}_slack.rpt"
