# Sonar receive top, functional mode

# Data path clock
create_clock -name sonar_clk -period 7.692 [get_ports sonar_clk]
set_clock_uncertainty -setup 0.2308 [get_clocks sonar_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sonar_clk]

# Bus clock
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Mode
# Hold both test inputs low so that shift paths and the reset bypasses drop out of functional timing.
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
set sonar [at_mean_arrival sonar_clk]
set fabric [at_mean_arrival fabric_clk]

# Element streams
set element_inputs [get_ports {elem*_valid elem*_data[*]}]
set_input_delay {*}$sonar -max 3.5 $element_inputs
set_input_delay {*}$sonar -min 0.0 $element_inputs

# Video
set_input_delay {*}$sonar -max 4.2 [get_ports video_tready]
set_input_delay {*}$sonar -min 0.0 [get_ports video_tready]
set video_outputs [get_ports {video_tdata[*] video_tvalid video_tlast video_tuser[*]}]
set_output_delay {*}$sonar -max 4.2 $video_outputs
set_output_delay {*}$sonar -min 0.0 $video_outputs

# Pass-through
set pass_inputs [get_ports {pt_in_*}]
set_input_delay {*}$sonar -max 3.85 $pass_inputs
set_input_delay {*}$sonar -min 0.0 $pass_inputs
set pass_outputs [get_ports {pt_out_*}]
set_output_delay {*}$sonar -max 3.85 $pass_outputs
set_output_delay {*}$sonar -min 0.0 $pass_outputs

# AHB-Lite
# ahb_hresetn is released synchronously to fabric_clk, so it is timed like the other bus inputs.
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 8.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set bus_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp fabric_irq}]
set_output_delay {*}$fabric -max 8.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# Scan chains
# Chain outputs are not observed in functional mode; they keep the pass-through budget so that the ports stay timed.
# Chain 19 holds the fabric_clk registers, the others sonar_clk registers.
set sonar_scan_in {}
set sonar_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend sonar_scan_in "scan_in\[$chain\]"
    lappend sonar_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$sonar -max 3.85 [get_ports $sonar_scan_in]
set_input_delay {*}$sonar -min 0.0 [get_ports $sonar_scan_in]
set_output_delay {*}$sonar -max 3.85 [get_ports $sonar_scan_out]
set_output_delay {*}$sonar -min 0.0 [get_ports $sonar_scan_out]
set_input_delay {*}$fabric -max 8.0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 8.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]

# Asynchronous reset
# sonar_rst_n asserts without a clock and is released through the synchronizer, so only its spread is bounded.
# The assertion runs from the synchronizer's clear through the whole reset tree into the slices' reset stages, and
# must reach every register within one sonar_clk period; the minimum reset length of 120 ns (interface document,
# section Minimum reset lengths) covers more than 15 periods.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports sonar_rst_n]
# Removal at the synchronizer is resolved by its second stage, so the port has no hold check.
set_false_path -hold -from [get_ports sonar_rst_n]

# Register file reads
# The bridge copies the request word one cycle before it raises the access, and the register file loads its read
# data from the address decode and read selection only at an access, so the read data sees the address for two
# cycles. The bridge holds the word while it is busy, which it is from the copy until the access ends. The register
# file's assertion steady_request checks in every bench run that the address is unchanged since the cycle before each
# access.
set request_address [get_cells {u_bridge.sonar_addr*}]
set read_data [get_cells {u_regs.rdata*}]
set_multicycle_path 2 -setup -from $request_address -to $read_data
set_multicycle_path 1 -hold -from $request_address -to $read_data

# Clock crossings
# The bridge moves one word at a time behind a two-stage handshake, so its data only needs to settle within one sonar_clk period.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks sonar_clk] -to [get_clocks fabric_clk]
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks sonar_clk]
# ahb_hresetn reaches the sonar domain only through its synchronizer and arrives 8 ns after the fabric_clk edge, so its bound starts there.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_clocks sonar_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks sonar_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks sonar_clk]
