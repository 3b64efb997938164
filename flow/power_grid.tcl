# Power grid stage

source flow/libraries.tcl
read_db $build/1_floorplan.odb

# Join the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/$level/grid.tcl
pdngen

# Add the level's own shapes to the built grid
set grid_additions flow/$level/grid_additions.tcl
if {[file exists $grid_additions]} {
    source $grid_additions
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_grid.odb
write_def $build/2_grid.def
puts "grid: written $build/2_grid.odb"
