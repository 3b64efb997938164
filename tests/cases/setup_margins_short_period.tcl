# Slice clock cut to 7 ns

# Redefine sonar_clk at 7 ns with its setup uncertainty, which the slice's worst flop path cannot meet
create_clock -name sonar_clk -period 7.0 [get_ports sonar_clk]
set_clock_uncertainty -setup 0.2308 [get_clocks sonar_clk]
set_clock_uncertainty -hold 0.05 [get_clocks sonar_clk]
puts "setup_margins: sonar_clk redefined at 7.0 ns"
