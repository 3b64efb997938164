# Hand-off views of one corner

source flow/libraries.tcl
read_db $build/7_eco.odb
set final $build/final
file mkdir $final

# Read the constraints without the port drivers
# A driving cell would be counted into every arc of the timing model, and the top gives its own.
set source [open constraints/${level}_func.sdc]
set text [join [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}] \n]
close $source
set copy [open $final/${level}_views.sdc w]
puts $copy $text
close $copy
set ::clock_tree_built 1
read_sdc $final/${level}_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/7_eco.spef

# Write the layout, netlist, constraints and abstract once
if {$corner eq "slow"} {
    write_def $final/$level.def
    write_verilog $final/$level.v
    # Date the copies now, since file copy keeps the source's date and make would then take them as out of date
    foreach mode {func scan} {
        file copy -force constraints/${level}_$mode.sdc $final/${level}_$mode.sdc
        file mtime $final/${level}_$mode.sdc [clock seconds]
    }
    write_abstract_lef -bloat_occupied_layers $final/$level.lef
}

# Write this corner's parasitics
# The kit's extraction rules hold a single model, so every corner takes the routed repair's extraction. Its
# capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one through the unit line, as sign-off scales
# its own, and resistance stays as extracted. The timing model below still reads the unscaled file.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}
set source [open $build/7_eco.spef]
set copy [open $final/${level}_$corner.spef w]
while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
        puts $copy "*C_UNIT $capacitance_scale($corner) PF"
        break
    }
    puts $copy $line
}
if {[eof $source]} { error "finish: no *C_UNIT line in $build/7_eco.spef" }
fcopy $source $copy
close $source
close $copy
puts "finish: written $final/${level}_$corner.spef"

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner $final/${level}_$corner.lib
puts "finish: written $final/${level}_$corner.lib"
