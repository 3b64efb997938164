# Places beside macro pins

# Find a place off the SRAM edge that holds a pin, in microns
# A cell that stands west or south of the edge is moved out by its own width too.
proc beside_pin {sram pin distance width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$sram getBBox]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set step [expr {$distance * $dbu}]
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    switch [lindex [lsort -stride 2 -index 0 -real $gaps] 1] {
        west { set x [expr {$x - $step - $width * $dbu}] }
        east { set x [expr {$x + $step}] }
        south { set y [expr {$y - $step - $width * $dbu}] }
        north { set y [expr {$y + $step}] }
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Tell whether a point in microns lies on a macro or inside its halo
proc on_macro {x y halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set margin [expr {round($halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$px > [$box xMin] - $margin && $px < [$box xMax] + $margin && $py > [$box yMin] - $margin && $py < [$box yMax] + $margin} {
            return 1
        }
    }
    return 0
}
