# Clock periods cut in half

# Redefine each clock on its port at half the period of the mode
foreach name {sonar_clk fabric_clk} {
    set period [get_property [get_clocks $name] period]
    create_clock -name $name -period [expr {$period / 2}] [get_ports $name]
    puts "flat_timing: $name redefined at [expr {$period / 2}] ns"
}
