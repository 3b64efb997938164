# Configuration inputs at 7.5 ns

# Let every configuration input arrive 7.5 ns after the slice's clock, past what its registers can take
set_input_delay {*}[at_mean_arrival sonar_clk] -max 7.5 [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_commit}]
puts "slice_derived: cfg_* inputs at 7.5 ns"
