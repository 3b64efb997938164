# Spare cell test

# Tell a spare from a design cell
# A spare is named spare_, every input it has is held by a tie cell, and its outputs reach nothing but other spares.
proc spare_cell {inst} {
    if {![string match spare_* [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT"} {
            if {$net eq "NULL"} { return 0 }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { return 0 }
            if {![string match spare_* [[$driver getInst] getName]]} { return 0 }
        } elseif {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} { return 0 }
            foreach load [$net getITerms] {
                if {![string match spare_* [[$load getInst] getName]]} { return 0 }
            }
        }
    }
    return 1
}
