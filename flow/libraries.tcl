# Libraries and views

set level $::env(LEVEL)
set build build/$level
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

source flow/$level/settings.tcl
set_thread_count $::env(THREADS)

# Read the layout views
# The technology and cell LEFs are the open flow's platform copies, which sign-off reads too; their via rules differ from the kit's.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
}
if {$level eq "sonar_rx"} {
    read_lef build/channel_slice/final/channel_slice.lef
}

# Read the timing views of one corner, or of each corner that CORNERS names
# The cells' Liberty is the platform's copy, which sign-off reads. The kit's later revision gives each input a range
# of capacitance whose upper end the timer takes, which made every net a few femtofarads heavier than at sign-off.
set timing_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach view_corner $timing_corners {
    set scene [expr {[llength $timing_corners] > 1 ? [list -corner $view_corner] : {}}]
    read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$cell_corner($view_corner).lib
    foreach memory $memories {
        read_liberty {*}$scene $kit/sg13g2_sram/lib/${memory}_$memory_corner($view_corner).lib
    }
    if {$level eq "sonar_rx"} {
        read_liberty {*}$scene build/channel_slice/final/channel_slice_$view_corner.lib
    }
}
