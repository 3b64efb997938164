# Sonar receive top pins

# Put each element pin straight below the slice pin that it feeds
foreach inst $slices index {0 1 2 3} {
    lassign [$inst getLocation] slice_x slice_y
    foreach pin [concat elem_valid [bits elem_data 16]] {
        set box [[[$inst getMaster] findMTerm $pin] getBBox]
        set x [expr {(double($slice_x) + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
        place_pin -pin_name [string map [list elem_ elem${index}_] $pin] -layer $pin_layer_vertical \
            -location [list $x 0] -force_to_die_boundary
    }
}

# Put the video port in the middle of the north edge, over the gap between the middle banks
set video [concat [bits video_tdata 64] video_tvalid video_tlast [bits video_tuser 16] video_tready]
set pitch 1.92
place_pin_row $video $pin_layer_vertical north [snap [expr {$die_width / 2 - [llength $video] * $pitch / 2}] 0.48] $pitch

# Run the pass-through straight across the logic channel, each bit at one height on both edges
set pass_in [concat pt_in_valid [bits pt_in_side 16] [bits pt_in_data 128]]
set pass_out [concat pt_out_valid [bits pt_out_side 16] [bits pt_out_data 128]]
set pass_low [snap [expr {$channel_high - 10.0 - [llength $pass_in] * $pin_pitch_side}] 0.42]
place_pin_row $pass_in $pin_layers_side west $pass_low $pin_pitch_side
place_pin_row $pass_out $pin_layers_side east $pass_low $pin_pitch_side

# Put clocks, resets, the AHB-Lite port and scan on the west edge, below the pass-through
set west [concat sonar_clk fabric_clk sonar_rst_n ahb_hresetn \
    ahb_hsel [bits ahb_haddr 12] [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] [bits ahb_hburst 3] \
    [bits ahb_hprot 4] [bits ahb_hwdata 32] ahb_hready ahb_hreadyout [bits ahb_hrdata 32] ahb_hresp fabric_irq \
    scan_en scan_mode [bits scan_in 20] [bits scan_out 20]]
set west_high [expr {$pass_low - 6.0}]
set west_low [snap [expr {$west_high - [llength $west] * $pin_pitch_side}] 0.42]
if {$west_low < $channel_low} {
    error [format "pins: the west pins need %.0f um below the pass-through, the channel leaves %.0f um" \
        [expr {$west_high - $west_low}] [expr {$west_high - $channel_low}]]
}
place_pin_row $west $pin_layers_side west $west_low $pin_pitch_side
