# Synthesis of one level

# Read the arguments
lassign $argv top out_dir sdc file_list blackboxes threads gating
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram

set_thread_count $threads

# Read the slow corner, cells first
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${memory}_slow_1p08V_125C.lib
}

# Read the views of hardened blocks that exist yet
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
    set view build/$box/final/${box}_slow.lib
    if {[file exists $view]} {
        puts "synth: timing $box by its routed view $view"
        read_liberty $view
    } else {
        puts "synth: $box is a black box without timing"
    }
}

# Read the wires of the process
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar cells that the layout must add or that have no scan twin
# Every flop is mapped to sg13g2_dfrbpq_1, since the layout swaps each one for sg13g2_sdfrbpq_1 pin for pin.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Keep registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Gate the clocks of registers with enables
# The gates take the scan clock gate, whose test enable the layout ties to scan_en.
if {$gating eq "gating"} {
    set_clock_gating -cells sg13g2_slgcp_1
}

# Read the design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
read_rtl -top $top {*}$box_options {*}$files

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
report_results
report_estimate -path_count 3
report_cell_usage
report_checks -path_count 5

file mkdir $out_dir
write_netlist $out_dir/$top.v
write_hints $out_dir/hints
