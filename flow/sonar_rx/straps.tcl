# TopMetal1 strap positions from the slice row

# Fit the strap spacing to the slice pitch, so that a strap runs down the middle of every plain channel between
# slices. The slices obstruct TopMetal1, so only these straps reach the port strip and the slices' south pins.
proc fit_straps {block target_pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set lefts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "channel_slice"} continue
        lappend lefts [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set lefts [lsort -real $lefts]
    if {[llength $lefts] != 4} { error "straps: expected 4 slices, found [llength $lefts]" }
    set slice_pitch [expr {[lindex $lefts 1] - [lindex $lefts 0]}]
    set spacing [expr {$slice_pitch / round($slice_pitch / ($target_pitch / 2))}]
    set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
    set channel [expr {[lindex $lefts 0] + $width + ($slice_pitch - $width) / 2 - $core_x}]
    set offset [expr {$channel - floor($channel / $spacing) * $spacing}]
    # Keep both on the manufacturing grid of 5 nm
    set pitch [expr {round($spacing * 200) / 100.0}]
    set offset [expr {round($offset * 200) / 200.0}]
    return [list $pitch $offset]
}
