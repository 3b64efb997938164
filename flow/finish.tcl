# Hand-off views of one corner

source flow/libraries.tcl
# The last routed stage: the routed repair, or a metal-only patch after it
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
read_db $build/$stage.odb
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
read_spef $build/$stage.spef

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
# The timing model below still reads the unscaled file.
source flow/parasitics.tcl
write_corner_spef $build/$stage.spef $final/${level}_$corner.spef $corner
puts "finish: written $final/${level}_$corner.spef"

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner $final/${level}_$corner.lib
puts "finish: written $final/${level}_$corner.lib"

# Write the mean register latency behind the clock pin at this corner
# The top aims its slice clock branches with it, on the extraction of this corner.
if {$level eq "channel_slice"} {
    read_spef $final/${level}_$corner.spef
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e20} continue
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { error "finish: no clocked register" }
    set latency [open $final/${level}_$corner.latency w]
    puts $latency [format %.4f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    close $latency
    puts "finish: written $final/${level}_$corner.latency"
}
