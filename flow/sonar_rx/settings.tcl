# Sonar receive top settings

# Floorplan
# The outline is the one fixed at RTL freeze, so a change of cell area moves the utilization and never the outline.
# The starting utilization derives it again when OUTLINE=derive is set (scripts/derive_outline.sh).
set die_size {3311.04 2101.68}
set utilization 0.56
set core_margin 3.78
# At 5 um the banks' read data and their capture registers overflowed global routing along the south row's pins.
set halo 10.0
set slice_channel 20.0
# The slices' north pins leave along the band between the slices and the south bank row, which overflowed in global
# routing at 10 um.
set slice_gap 20.0
set bank_gap 20.0
# Rows under the slices for the element ports' buffers
set port_rows 2

# Power grid
# The TopMetal1 straps of each supply stand wide apart, so that the slice ports can cross the south bank row between them.
# The pitch is fitted to the slice row near this figure (flow/sonar_rx/straps.tcl).
set strap_pitch 98.4

# Routing
# TopMetal2 carries power only.
set min_layer Metal2
set max_layer TopMetal1
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
# The west and east pins alternate between Metal3 and Metal5, one track apart, so that each layer keeps every second
# track free and the 284 west pins take half the height that one layer needs.
set pin_layers_side {Metal3 Metal5}
set pin_pitch_side 0.42

# Global route
# Metal3 keeps back less than in the slice, since the pass-through bus takes every second track of it across the
# channel with long straight wires that need no room for detailed routing. TopMetal1 keeps nothing back, since its
# few wires are slice ports and long nets on a wide pitch. The strips beside the gain SRAM lose two of every eighteen
# Metal3 and Metal5 tracks to the TopMetal1 via stacks, which stand on every second rail; with 0.15 kept back on Metal3
# and 0.1 on Metal5 they overflowed by one track at the straps, where the detailed router found room on every run.
set layer_adjustments {Metal2 0.15 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}

# Slice boundary
# The top's repairs hold each share of a slice boundary path 0.1 ns inside the slice's budget. Held to the budget
# itself, the layout with lane clock gates kept 0.009 ns on slice 3's out_valid and 0.004 ns early on slice 2's
# cfg_data, since a slice's registers may run up to 0.15 ns after the registers that face them.
set budget_margin 0.1

# Placement
# The tile banks' read-data capture registers stand in the first row off their pins.
set capture_beside_pins 1
# The reset synchronizers' outputs get buffer trees of their own before repair.
set reset_trees 1

# Repair at placement aims 0.3 ns past zero. Without it the gain multipliers' operand registers (small scan flops
# that drive 500 to 800 um of operand wiring) reached the routed repair with too little slack, and a rebuild after new
# slice views ended the repair's rounds up to 0.29 ns short.
set place_setup_margin 0.3

# The coefficient words' latches keep a site free on each side. With their clears on the latch cells' reset pins the
# reset and gated clock nets under the wire rule reach every bit, and without the padding the routed repair's
# rerouting left 2,174 router violations in the array.
set padded_cells {u_regs.g_coef* 1}

# Scan
set chain_count 3
set chain_base 16
set fabric_chain 19

# Spares
# Clusters for metal-only changes stand on columns of this pitch (x and y, um) over the logic area.
set spare_pitch {260.0 130.0}
set spare_rows 2
set spare_cells {
    dff sg13g2_sdfrbpq_1 1 dffr sg13g2_sdfbbp_1 1 mux2 sg13g2_mux2_1 1 aoi21 sg13g2_a21oi_1 1 oai21 sg13g2_o21ai_1 1
    nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_2 2 buf sg13g2_buf_2 2
}

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too.
set cts_cluster_size 8
set cts_max_skew 0.15
# The bank under the gain SRAM sends its read data round that SRAM, so the top's SRAMs run earlier than the slice's.
set sram_clock_advance 0.7
# The slice branches are three stages of one strong buffer, since their trunk wires run 830 um along the port strip.
set slice_clock_cell sg13g2_buf_16
set hold_margin 0.1
# Repair after the tree changes only failing paths. With area recovery it took the repeaters off slice 3's scan chain
# outputs, which cross the die to the west ports, on estimates that met by 1.8 ns; the routed wire behind one buf_2
# then took 2.29 ns, against 1.63 ns with the repeaters kept.
set cts_failing_paths_only 1

# Detailed routing
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Metal-only patch
# A patch routes on Metal2 to Metal4 alone, so that Metal5 and the top metals stay as released.
set patch_max_layer Metal4
# The patch is routed in a window round its cells, with the other nets' wires in it held as obstructions.
set patch_route_margin 40.0

# Wire rule of the upper clock nets and the asynchronous resets
# Twice each layer's spacing keeps the next track on each side free. The width stays the layer's own: the router took
# twice the width on every layer, but the wider clock wires added capacitance that the tree was not sized for, and the
# registers' clock arrived later than with spacing alone. The upper clock nets keep to Metal4 and above, where the
# clock wire estimates put them, since their spare tracks on the lower layers overflowed global routing in the latch
# arrays.
set wire_rule double_space
set wire_rule_spacing *2
set wire_rule_width *1
set wire_rule_clock_layers Metal4-TopMetal1
# The slices' reset pins end reset nets too.
set wire_rule_reset_pins {RESET_B SET_B sonar_rst_n}

# ECO
# Routed repair aims past zero, since sign-off extracts its own wires and scales their capacitance by 1.12 at the
# slow corner, which the top's long wires feel most. At 0.25 the rounds after it did not settle on the layout with
# the wire rule and the slices' budget paths.
set eco_setup_margin 0.4
set eco_design_margin 15
# Setup margin of the rounds on the slow corner's scaled capacitance after the routed repair, which flat timing on the
# flow's extraction reads too. The rounds' repair times the nets that it reroutes on estimates, and on the gain
# multipliers' operand nets (500 to 800 um from one small scan flop) the extraction then read up to 0.14 ns worse: at
# 0.05 a rebuild after new slice views, with or without the wire rule, ended its third round 0.07 to 0.09 ns short.
# At 0.2 each round's repair moved so many nets that the next extraction undid it (-0.40, -0.08, -0.28 ns); at 0.1
# and up to five rounds it settles in the fourth.
set eco_scaled_setup_margin 0.1
# Scale on the slow corner's capacitance for the rounds' load and slew check, for the gap between the flow's extraction
# and sign-off's. On the top of commit 74a5c6f a buf_1 driving a 1.6 mm scan net read 294.3 fF in the rounds and
# 306.8 fF in sign-off's electrical check, against the 300 fF of its Liberty.
set eco_load_scale 1.06
# Sign-off allows 150 ps at register clock pins at the typical corner, about 195 ps at the slow corner that routed
# repair times. The repair aims at 150 ps there, since the routing after it moved one latch word's branch from under
# 180 ps to 270 ps.
set clock_pin_slew 0.12
# Sign-off's routing check marked a 10 nm spacing notch at a Metal5 patch of this net over the gain SRAM on the layout
# of commit 614fee9, which the router's own checker passed; its wires are taken up and routed again.
set eco_reroute_nets {u_gain_ctrl.lookup_entry[11]}
