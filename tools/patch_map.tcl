# Patch logic on the spare cells' kinds

# Read the arguments: the patch module, the mapped netlist and the cells that the spares offer
lassign $argv patch out
set offered [lrange $argv 2 end]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Bar every cell that no spare offers
set barred {}
foreach cell [get_lib_cells */*] {
    if {[lsearch -exact $offered [get_name $cell]] < 0} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# Map for area, since the patch has no timing of its own
read_rtl -top sonar_rx_patch $patch
synthesize -effort high
report_cell_usage
write_netlist $out
