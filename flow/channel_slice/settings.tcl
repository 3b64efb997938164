# Channel slice settings

# Floorplan
# The outline is the one fixed at RTL freeze, so a change of cell area moves the utilization and never the outline.
# The starting utilization and core width derive it again when OUTLINE=derive is set (scripts/derive_outline.sh).
set die_size {810.72 1398.60}
set utilization 0.63
# The width puts the die's aspect near 1.5 once the slices' height follows their area.
set core_width 800.0
set core_margin 5.0
# The SRAMs' pins face the lanes, whose capture registers stand in the first row off them.
set halo 5.0

# Routing
set min_layer Metal1
set max_layer Metal5
set pin_layer Metal4

# Global route
# Metal1 keeps half its tracks for the cells' own pins and the rails. Metal4 keeps a tenth: at 0.15 the narrower
# slice overflowed by one or two edges in the lanes, and Metal2 below 0.3 left the detailed router a spacing fault.
set layer_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.15}

# Scan
set chain_count 4
set chain_base 0

# Spares
# Clusters for metal-only changes stand on columns of this pitch (x and y, um) over the logic area.
set spare_pitch {180.0 160.0}
set spare_rows 2
set spare_cells {
    dff sg13g2_sdfrbpq_1 1 dffr sg13g2_sdfbbp_1 1 mux2 sg13g2_mux2_1 1 aoi21 sg13g2_a21oi_1 1 oai21 sg13g2_o21ai_1 1
    nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_2 2 buf sg13g2_buf_2 2
}

# Clock tree
# Liberty's fanout limit of 8 binds the tree's leaves too.
# No buffer distance is given: 200 um made the tree 17 levels deep and 0.45 ns later than the builder's own spacing.
set cts_cluster_size 8
set cts_max_skew 0.15
set sram_clock_advance 0.6
set hold_margin 0.1

# Detailed routing
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64

# Wire rule of the upper clock nets and the asynchronous resets
# Twice each layer's spacing keeps the next track on each side free. The width stays the layer's own: the router took
# twice the width on every layer, but the wider clock wires added capacitance that the tree was not sized for, and the
# registers' clock arrived later than with spacing alone. The upper clock nets keep to Metal4 and Metal5, where the
# clock wire estimates put them, since their spare tracks on the lower layers overflowed global routing in the latch
# arrays.
set wire_rule double_space
set wire_rule_spacing *2
set wire_rule_width *1
set wire_rule_clock_layers Metal4-Metal5
set wire_rule_reset_pins {RESET_B SET_B}

# ECO
# Routed setup repair aims past zero, since sign-off extracts its own wires and scales their capacitance by 1.12 at the
# slow corner. At 0.1 the FIR control's dump store reads met with nothing to spare in the flow and missed by 0.165 ns at
# sign-off.
set eco_setup_margin 0.3
# Repair keeps 15% of each slew and load limit in hand. The setup repair reads the dump store's read paths as met
# through the latches' borrowing, and with no margin a small NAND4 in the read multiplexer was left driving its load
# with a 1.34 ns edge; flat timing, whose longer clock path carries more variation, then missed setup by 0.068 ns there.
set eco_design_margin 15
# Repair holds every edge in the slice to 1 ns at the routed repair. The setup repair left a NAND4 of the dump store's
# read multiplexer driving 116 fF with a 2.07 ns edge (1.74 ns of delay), and sign-off missed setup into the FIR
# control's newest tap by 0.010 ns; flat timing, with the top's longer clock path, by 0.127 ns.
set eco_max_slew 1.0
