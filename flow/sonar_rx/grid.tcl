# Sonar receive top grid

# Rails, TopMetal1 straps and TopMetal2 straps, with the supply pins on TopMetal2
source flow/sonar_rx/straps.tcl
lassign [fit_straps [ord::get_db_block] $strap_pitch] strap_pitch strap_offset
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 13.78
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the banks' Metal4 supply bars with Metal5 straps
define_pdn_grid -name banks -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.2 -pitch 30.24 -offset 7.56
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Join the slices' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name slices -macro -cells channel_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
