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
# Mark the nets that a file lists, and draw only an area (x1 y1 x2 y2 in um) where one is given
if {[info exists ::env(NETS)]} {
    set handle [open $::env(NETS)]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    foreach name $names {
        select -type Net -name $name -highlight 0
    }
    puts "picture: [llength $names] nets marked"
}
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}
# Draw no other signal wires where nets are marked
if {[info exists ::env(NETS)]} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [lsearch -exact $names [$net getName]] >= 0 || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width $width {*}$area -display_option {Nets/Power false} $::env(PICTURE)
puts "picture: written $::env(PICTURE)"
