# Partition views of one corner

source flow/libraries.tcl
read_db $build/3_place.odb
file mkdir $build/views

# Read the constraints without the port drivers
# A driving cell would be counted into every arc of the timing model, and the top gives its own.
set source [open constraints/${level}_func.sdc]
set text [join [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}] \n]
close $source
set copy [open $build/views/${level}_views.sdc w]
puts $copy $text
close $copy
read_sdc $build/views/${level}_views.sdc
source flow/wires.tcl
estimate_parasitics -placement

# Write the abstract once, and the timing model of this corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
puts "views: written $build/views/${level}_$corner.lib"
