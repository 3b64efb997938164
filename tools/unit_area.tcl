# Synthesis of one level with its units kept, for area by unit

# Read the arguments
lassign $argv top out_dir file_list blackboxes threads
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram $kit/sg13g2_sram

set_thread_count $threads

# Read the slow corner and the wires, as the flow's synthesis does
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${memory}_slow_1p08V_125C.lib
}
set box_options {}
foreach box $blackboxes {
    lappend box_options -blackbox $box
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar the same cells and keep the registers
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep every module, so that each unit's cells stay in it
set_keep_hierarchy -all

set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
read_rtl -top $top {*}$box_options {*}$files
read_sdc -read_dir /opt/signoff constraints/${top}_func.sdc

synthesize -effort high
report_results
file mkdir $out_dir
write_netlist $out_dir/$top.v
