# Floorplan stage

source flow/libraries.tcl
read_verilog $build/synth/$level.v
link_design $level
read_sdc constraints/${level}_func.sdc
source flow/wires.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cell area as it will be placed, with scan flops
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_area [expr {double([$scan_flop getWidth]) * [$scan_flop getHeight] / $dbu / $dbu}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq "sg13g2_dfrbpq_1"} {
        incr flop_count
        set cell_area [expr {$cell_area + $scan_area}]
    } else {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
puts [format "floorplan: %d cells, %d flops, %.0f um2 with scan flops" [llength [$block getInsts]] $flop_count $cell_area]

# Snap a length to a pitch
proc snap {value pitch} {
    expr {round(ceil($value / $pitch - 1e-9)) * $pitch}
}

# Block placement over a macro and its halo
proc block_placement {inst halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
        [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# Place a row of ports along one edge
proc place_pin_row {names layers edge start pitch} {
    set position $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        incr index
        switch $edge {
            south { place_pin -pin_name $name -layer $layer -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer $layer -location [list $position $::die_height] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer $layer -location [list $::die_width $position] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

# List the bits of a bus, lowest first
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

source flow/$level/floorplan.tcl
source flow/tracks.tcl
source flow/$level/pins.tcl

# Swap in the scan flops
source flow/scan_swap.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: written $build/1_floorplan.odb"
