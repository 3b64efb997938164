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

# Tie the test enable of every clock gate to scan_en
# Synthesis ties the test enable of the gates that it infers low, which would leave their registers unclocked in shift.
set tied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set enable [$inst findITerm SCE]
    set old [$enable getNet]
    if {$old eq $scan_enable} continue
    $enable disconnect
    $enable connect $scan_enable
    incr tied

    # Remove a tie cell that now drives nothing
    if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set tie [[lindex [$old getITerms] 0] getInst]
        if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
        }
    }
}
puts "scan: tied the test enable of $tied clock gates to scan_en"
