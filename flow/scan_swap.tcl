# Scan flop swap

# Replace every flop by the mux-D scan flop, pin for pin, with its shift enable on scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dfrbpq_1"} continue
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK RESET_B Q} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_flop $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: swapped $swapped flops for sg13g2_sdfrbpq_1"
