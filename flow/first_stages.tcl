# Synchronizer first stages
# A first stage samples a register of another clock, directly or through combinational cells such as the reset
# synchronizer's scan bypass multiplexer, or a constant behind an asynchronous clear. The search walks back from the
# register's data pin through cells that are neither registers nor macros, and stops after a few dozen cells, since a
# synchronizer's input cone is a cell or two.
# clock_of is a command that gives a register's clock port.
proc first_stage {inst clock_of} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { return 0 }
    set own [{*}$clock_of $inst]
    set nets [list $data]
    set seen {}
    while {[llength $nets] && [dict size $seen] < 48} {
        set nets [lassign $nets net]
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} continue
            set source [$pin getInst]
            if {[dict exists $seen $source]} continue
            dict set seen $source 1
            set master [$source getMaster]
            if {[string match "sg13g2_tie*" [$master getName]]} {
                if {$net eq $data} { return 1 }
                continue
            }
            if {[$master isBlock]} continue
            if {[$source findITerm CLK] ne "NULL" && [$source findITerm Q] ne "NULL"} {
                if {[{*}$clock_of $source] ne $own} { return 1 }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
                set feed [$input getNet]
                if {$feed ne "NULL"} { lappend nets $feed }
            }
        }
    }
    return 0
}
