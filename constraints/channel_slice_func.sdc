# Channel slice, functional mode

# Clock
create_clock -name sonar_clk -period 7.692 [get_ports sonar_clk]
set_clock_uncertainty -setup 0.2308 [get_clocks sonar_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sonar_clk]

# Mode
# Hold both test inputs low so that shift paths and the reset bypass drop out of functional timing.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival sonar_clk]

# Element stream from the top's south pins
set element_inputs [get_ports {elem_valid elem_data[*]}]
set_input_delay {*}$outside -max 4.0 $element_inputs
set_input_delay {*}$outside -min 0.0 $element_inputs

# Configuration bus and reset from the top's registers
set top_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_commit sonar_rst_n}]
set_input_delay {*}$outside -max 3.5 $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs

# Outputs and status to the top's registers
set top_outputs [get_ports {out_* status_*}]
set_output_delay {*}$outside -max 3.5 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Scan chains
set_input_delay {*}$outside -max 3.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
