# Broken slice floorplan

set block [ord::get_db_block]

# Turn the west history SRAM so that its pins face the die edge
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { lappend strips [$inst getName] }
}
set strip [$block findInst [lindex [lsort $strips] 0]]
$strip setPlacementStatus PLACED
$strip setOrient R270

# Move an element pin to the north edge
place_pin -pin_name {elem_data[3]} -layer Metal4 -location [list 100.0 [expr {[[$block getDieArea] yMax] / 1000.0}]] -force_to_die_boundary

# Open one link of a chain
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [incr count] == 500} {
        [$inst findITerm SCD] disconnect
        break
    }
}

# Name a stitched flop as a spare
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [incr count] == 700} {
        $inst rename spare_99_dff_0
        break
    }
}

# Route signals one layer too high
set max_layer TopMetal1
