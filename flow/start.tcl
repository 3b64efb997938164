# Start of a metal-only change: the routed top as released

source flow/libraries.tcl
read_db $build/7_eco.odb
file mkdir $build/start
write_def $build/start/$level.def
write_verilog $build/start/$level.v
puts "start: written $build/start/$level.def and $build/start/$level.v"
