# Layout picture

set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {$level eq "sonar_rx"} {
    read_lef build/channel_slice/final/channel_slice.lef
}
read_def $::env(DEF)

# Draw cells, macros and the grid, without the power nets
set width 1000
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}
save_image -width $width -display_option {Nets/Power false} $::env(PICTURE)
puts "picture: written $::env(PICTURE)"
