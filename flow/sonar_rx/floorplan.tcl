# Sonar receive top outline and macros

# Find the slices, tile banks and gain SRAM by master
set slices {}
set banks {}
set gain {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        channel_slice { lappend slices $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend banks $inst }
        RM_IHPSG13_1P_256x32_c2_bm_bist { lappend gain $inst }
    }
}
set by_name {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}}
set slices [lsort -command $by_name $slices]
set banks [lsort -command $by_name $banks]
if {[llength $slices] != 4 || [llength $banks] != 8 || [llength $gain] != 1} {
    error "floorplan: expected 4 slices, 8 banks and 1 gain SRAM"
}
set gain [lindex $gain 0]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [size_of [lindex $slices 0]] slice_width slice_height
lassign [size_of [lindex $banks 0]] bank_length bank_depth
lassign [size_of $gain] gain_length gain_depth

# Set the width by the row of slices
set site_width 0.48
set row_height 3.78
set slice_pitch [snap [expr {$slice_width + $slice_channel}] $site_width]
set core_width [snap [expr {3 * $slice_pitch + $slice_width}] $site_width]
set bank_span [expr {4 * $bank_length + 2 * $bank_gap + 2 * $halo}]
set middle_gap [expr {$core_width - $bank_span}]
if {$middle_gap < $bank_gap} {
    error [format "floorplan: two rows of four banks need %.0f um, the slices give %.0f um" $bank_span $core_width]
}

# Set the height by the cell area over the core left free of slices, banks and halos
# The rows of the port strip under the slices hold only the element ports' buffers, so they count as blocked.
set strip_height [expr {$port_rows * $row_height}]
set blocked [expr {$core_width * ($strip_height + 1.0 + $slice_height + $slice_gap - $halo) \
    + 4 * ($bank_length + 2 * $halo) * ($bank_depth + 2 * $halo) \
    + 4 * ($bank_length + 2 * $halo) * ($bank_depth + $halo) \
    + ($gain_length + 2 * $halo) * ($gain_depth + 2 * $halo)}]
set core_height [snap [expr {($cell_area / $utilization + $blocked) / $core_width}] $row_height]
set derive [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) eq "derive"}]

# Keep the logic channel tall enough for the pass-through and west pins on the west edge
# Clock gating shrank the top's logic until the channel that its area gives could no longer hold the 284 pins stacked
# there, so the pin stack sets a floor on the core height.
set west_pins 0
foreach term [$block getBTerms] {
    if {![regexp {^(elem|video_|pt_out_)} [$term getName]]} { incr west_pins }
}
set pin_stack [expr {$west_pins * $pin_pitch_side + 16.0}]
set slice_band [expr {$strip_height + [snap [expr {1.0 + $slice_height + $slice_gap}] $row_height]}]
set pin_height [snap [expr {$pin_stack + 2 * ($bank_depth + $halo) + $slice_band + $row_height}] $row_height]
if {$pin_height > $core_height} {
    puts [format "floorplan: the west pins set the core height, %.1f um against %.1f um from the area" $pin_height $core_height]
    set core_height $pin_height
}
set core_x [snap $core_margin $site_width]
set core_y [snap $core_margin $row_height]

# Take the fixed outline unless it is being derived, and refuse one that the slices or the west pins no longer fit
if {!$derive} {
    lassign $die_size die_width die_height
    if {abs($die_width - 2 * $core_x - $core_width) > 0.001} {
        error [format "floorplan: the slice row needs a core %.2f um wide, the outline gives %.2f um" $core_width \
            [expr {$die_width - 2 * $core_x}]]
    }
    set core_height [expr {$die_height - 2 * $core_y}]
    if {$core_height < $pin_height} {
        error [format "floorplan: the west pins need a core %.1f um high, the outline gives %.1f um" $pin_height $core_height]
    }
}
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "floorplan: cells fill %.1f%% of the core left free of slices, banks and halos" \
    [expr {100 * $cell_area / ($core_width * $core_height - $blocked)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um, %.2f mm2, aspect %.3f" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

# Stand the slices in a row on the port strip along the south edge, slice 0 at the west
# The strip's rows lie between the element pins and the slices' south pins, so that each element port's buffer stands
# between the two. Without them the buffer stood in the band, 1.7 mm up, and the element wire crossed its slice twice:
# sign-off missed setup on the element inputs by up to 0.45 ns.
# The strip's top rail runs along the row edge, so the slices stand 1 um above it, clear of their Metal1 abstract.
set slice_y [expr {$core_y + $strip_height + 1.0}]
set x $core_x
foreach inst $slices {
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    set x [expr {$x + $slice_pitch}]
}

# Lay the south bank row above the slices, pins facing north
# Banks 0 to 3 (set A) go west and 4 to 7 (set B) east, two of each set in every row, so each set sits near all four slices.
set south_y [expr {$core_y + [snap [expr {$slice_y - $core_y + $slice_height + $slice_gap}] $row_height]}]
set north_y [expr {$core_y + $core_height - $bank_depth}]
set west_x [snap [expr {$core_x + $halo}] $site_width]
set columns [list $west_x \
    [snap [expr {$west_x + $bank_length + $bank_gap}] $site_width] \
    [snap [expr {$core_x + $core_width - $halo - 2 * $bank_length - $bank_gap}] $site_width] \
    [snap [expr {$core_x + $core_width - $halo - $bank_length}] $site_width]]
set order {0 1 4 5}
foreach column $columns bank $order {
    place_macro -macro_name [[lindex $banks $bank] getName] -location [list $column $south_y] -orientation MX -exact
}

# Lay the north bank row along the north edge, pins facing south
foreach column $columns bank {2 3 6 7} {
    place_macro -macro_name [[lindex $banks $bank] getName] -location [list $column $north_y] -orientation R0 -exact
}

# Put the gain SRAM at the west end of the logic channel, clear of the west pins
# Its east end stands midway between two TopMetal1 straps. The channel's wires crowd north of the SRAM and peak at its
# east end, where a strap's via stacks would cut the tracks that they need.
# It stands midway up the channel, so that the banks below and above it keep rows for the capture registers in front
# of their pins; at the foot of the channel its halo met the halo of the south bank under it, whose read data then
# ran round it and broke the SRAM pins' 64 fF limit at sign-off (89.5 fF). In the middle gap of the north bank row,
# or of the south one, it blocked the wires that cross those rows (12 and 17 overflowing edges in global routing).
set channel_low [expr {$south_y + $bank_depth + $halo}]
set channel_high [expr {$north_y - $halo}]
source flow/sonar_rx/straps.tcl
lassign [fit_straps $block $strap_pitch] strap_pitch strap_offset
puts [format "floorplan: TopMetal1 straps at a pitch of %.3f um from %.3f um" $strap_pitch $strap_offset]
set strap_spacing [expr {$strap_pitch / 2}]
set gain_east [expr {$core_x + 150.0 + $gain_length}]
set strap_x [expr {$core_x + $strap_offset + round(($gain_east - $core_x - $strap_offset) / $strap_spacing) * $strap_spacing}]
set gain_x [expr {floor(($strap_x - $strap_spacing / 2 - $gain_length) / $site_width) * $site_width}]
# One row above the middle, since the strip below also carries bank 0's read data east and overflowed first.
set gain_y [expr {$channel_low + [snap [expr {($channel_high - $channel_low - $gain_depth) / 2}] $row_height] + $row_height}]
place_macro -macro_name [$gain getName] -location [list $gain_x $gain_y] -orientation MX -exact
puts [format "floorplan: logic channel %.1f um high, middle bank gap %.1f um, gain SRAM %.1f um from the core edge" \
    [expr {$channel_high - $channel_low}] $middle_gap [expr {$gain_x - $core_x}]]

# Fix the macros and keep cells off them and their halos
foreach inst [concat $slices $banks [list $gain]] {
    $inst setPlacementStatus FIRM
}
foreach inst [concat $banks [list $gain]] {
    block_placement $inst $halo
}

# Keep cells out of the slice row and its plain channels
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {round($core_x * $dbu)}] [expr {round($slice_y * $dbu)}] \
    [expr {round(($core_x + $core_width) * $dbu)}] [expr {round(($slice_y + $slice_height + $slice_gap - $halo) * $dbu)}]

# Cut the rows around the macros, then lay the port strip's rows again whole
# cut_rows keeps a halo round the slices too, which would take the strip; the slices need none, since their own
# cells stand inside their core margin.
set strip_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y + round($row_height * $dbu) <= round($slice_y * $dbu)} {
        lappend strip_rows [list [$row getName] [$row getSite] $row_x $row_y [$row getOrient] [$row getSiteCount] [$row getSpacing]]
    }
}
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y + round($row_height * $dbu) <= round($slice_y * $dbu)} { odb::dbRow_destroy $row }
}
foreach row $strip_rows {
    lassign $row name site row_x row_y orient count spacing
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $count $spacing
}
puts [format "floorplan: %d rows of the port strip under the slices" [llength $strip_rows]]

# Keep signal wires below TopMetal1 out of the die's margins beside the slice row
# A wire into a slice's south pin that climbs beside the slices on a low layer carries its whole length into the
# slice's input gate while that layer is etched, and no diode can stand near the pin: one element wire ran 1.7 mm up
# the west margin on Metal4 (antenna ratio 1,582 against 200 at sign-off). The margins carry nothing else. The plain
# channels between the slices stay open, since closing them too left the element wires only TopMetal1 over the
# slices, and global routing overflowed along the south edge.
set tech [ord::get_db_tech]
foreach strip [list [list 0.0 $core_x] [list [expr {$core_x + $core_width}] $die_width]] {
    lassign $strip low high
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($low * $dbu)}] [expr {round($core_y * $dbu)}] \
            [expr {round($high * $dbu)}] [expr {round(($slice_y + $slice_height) * $dbu)}]
    }
}
puts "floorplan: the die's margins beside the slice row closed below TopMetal1"

# Hold the two pass-through stages at one third and two thirds of the width
proc fence {name x_center width low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round(($x_center - $width / 2) * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x_center + $width / 2) * $dbu)}] [expr {round($high * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "$name.*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count cells of $name at x = [format %.0f $x_center] um"
}
fence u_pt_stage1 [expr {$die_width / 3}] 60.0 $channel_low $channel_high
fence u_pt_stage2 [expr {2 * $die_width / 3}] 60.0 $channel_low $channel_high
