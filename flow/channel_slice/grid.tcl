# Channel slice grid

# Rails, Metal5 straps and TopMetal1 straps, with the supply pins on TopMetal1
# Metal1 and Metal5 both run east to west, so the rails join TopMetal1 by stacked vias.
# The Metal5 straps sit midway between rails, as a strap over a rail would block its via stack.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 45.36 -spacing 21.08 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 65.6 -offset 16.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Reach the turned SRAMs
# Their Metal4 supply bars now run east to west beside the Metal5 straps, so TopMetal1 joins them by stacked vias.
define_pdn_grid -name history -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid history -layers {Metal4 TopMetal1}
