# Channel slice, scan shift

# Clock
create_clock -name sonar_clk -period 40.0 [get_ports sonar_clk]
set_clock_uncertainty -setup 1.2 [get_clocks sonar_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sonar_clk]

# Mode
# Hold shift and scan mode high; scan_mode bypasses the reset stage, so sonar_rst_n reaches the clear pins directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Every data port
set data_inputs [get_ports {elem_valid elem_data[*] cfg_* sonar_rst_n scan_in[*]}]
set_input_delay {*}$outside -max 13.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set data_outputs [get_ports {out_* status_* scan_out[*]}]
set_output_delay {*}$outside -max 13.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
