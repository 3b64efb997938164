# Sonar receive top, scan shift

# Data path clock
create_clock -name sonar_clk -period 40.0 [get_ports sonar_clk]
set_clock_uncertainty -setup 1.2 [get_clocks sonar_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sonar_clk]

# Bus clock
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 1.2 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Mode
# Hold shift and scan mode high; scan_mode bypasses the reset synchronizers, so sonar_rst_n reaches the clear pins directly.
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
set sonar [at_mean_arrival sonar_clk]
set fabric [at_mean_arrival fabric_clk]

# Ports on sonar_clk
# Chain 19 holds the fabric_clk registers, the others sonar_clk registers.
set sonar_scan_in {}
set sonar_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend sonar_scan_in "scan_in\[$chain\]"
    lappend sonar_scan_out "scan_out\[$chain\]"
}
set sonar_inputs [get_ports [concat {elem*_valid elem*_data[*] video_tready pt_in_*} $sonar_scan_in]]
set_input_delay {*}$sonar -max 10.0 $sonar_inputs
set_input_delay {*}$sonar -min 0.0 $sonar_inputs
set sonar_outputs [get_ports [concat {video_tdata[*] video_tvalid video_tlast video_tuser[*] pt_out_*} $sonar_scan_out]]
set_output_delay {*}$sonar -max 10.0 $sonar_outputs
set_output_delay {*}$sonar -min 0.0 $sonar_outputs

# Ports on fabric_clk
set fabric_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[19]}]
set_input_delay {*}$fabric -max 10.0 $fabric_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp fabric_irq scan_out[19]}]
set_output_delay {*}$fabric -max 10.0 $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs

# Asynchronous reset
# sonar_rst_n reaches every clear pin through the bypass; it is held inactive during shift, so only its spread is bounded.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports sonar_rst_n]
# The tester releases the reset long before the first shift edge, so the port has no hold check.
set_false_path -hold -from [get_ports sonar_rst_n]

# Clock crossings
# No chain mixes the clocks, so only the bridge's handshake crosses; its data needs to settle within half a shift period.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks sonar_clk] -to [get_clocks fabric_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sonar_clk]
# The shift clocks are not aligned by the tester, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks sonar_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sonar_clk]
