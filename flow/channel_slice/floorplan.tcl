# Channel slice outline and macros

# Find the history SRAMs
set history {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { lappend history $inst }
}
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]
if {[llength $history] != 2} { error "floorplan: expected two history SRAMs, found [llength $history]" }
set sram [[lindex $history 0] getMaster]
set sram_length [expr {double([$sram getWidth]) / $dbu}]
set sram_depth [expr {double([$sram getHeight]) / $dbu}]

# Size the core from the fixed outline, or from the cell area and the strips with their inner halos
set site_width 0.48
set row_height 3.78
set strip_area [expr {2 * ($sram_depth + $halo) * ($sram_length + 2 * $halo)}]
set core_x [snap $core_margin $site_width]
set core_y [snap $core_margin $row_height]
if {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "derive"} {
    set core_width [snap $core_width $site_width]
    set core_height [snap [expr {($cell_area / $utilization + $strip_area) / $core_width}] $row_height]
    set die_width [expr {$core_width + 2 * $core_x}]
    set die_height [expr {$core_height + 2 * $core_y}]
} else {
    lassign $die_size die_width die_height
    set core_width [expr {$die_width - 2 * $core_x}]
    set core_height [expr {$die_height - 2 * $core_y}]
}
puts [format "floorplan: cells fill %.1f%% of the core left free of the strips" \
    [expr {100 * $cell_area / ($core_width * $core_height - $strip_area)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Stand the strips on the west and east core edges, pins facing inward
# The front end sits south of the strips and the FIR adders and outputs north, so the strips are centred.
set strip_y [expr {$core_y + [snap [expr {($core_height - $sram_length) / 2}] $row_height]}]
place_macro -macro_name [[lindex $history 0] getName] -location [list $core_x $strip_y] -orientation R90 -exact
place_macro -macro_name [[lindex $history 1] getName] \
    -location [list [expr {$core_x + $core_width - $sram_depth}] $strip_y] -orientation R270 -exact
foreach inst $history {
    $inst setPlacementStatus FIRM
    block_placement $inst $halo
}
cut_rows -halo_width_x $halo -halo_width_y $halo
