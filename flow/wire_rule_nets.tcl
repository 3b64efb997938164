# Nets under the wire rule

# Tell the cells that end a clock tree: registers, latches and memories
# Clock gates are sequential too, but pass the clock on at GCLK.
proc clock_sink {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    expr {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"}
}

# List the clock nets above the leaf level
# The tree is followed from each clock's source through every cell that is no sink. A net that reaches a register,
# latch or memory is a leaf net; a net into a hardened block is not, since the block's own tree lies below its pin.
proc clock_tree_nets {block} {
    set queue {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend queue [$port getNet] }
        }
    }
    set seen {}
    set upper {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[clock_sink $inst]} {
                if {[[$inst getMaster] getName] in $::memories || ![[$inst getMaster] isBlock]} { set leaf 1 }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        if {!$leaf} { lappend upper $net }
    }
    return $upper
}

# List the nets from each reset source through its buffers, inverters and delay cells to the named pins
# Each pin's net is followed back through such cells to the first other driver. Chains that start at a tie
# cell are constant and are left out.
proc reset_nets {block pins} {
    set verdicts {}
    foreach inst [$block getInsts] {
        foreach name $pins {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
            set chain {}
            set net [$iterm getNet]
            while 1 {
                if {[dict exists $verdicts $net]} {
                    set verdict [dict get $verdicts $net]
                    break
                }
                lappend chain $net
                set driver [$net getFirstOutput]
                set verdict reset
                if {$driver eq "NULL"} break
                set master [[[$driver getInst] getMaster] getName]
                if {[string match sg13g2_tie* $master]} {
                    set verdict constant
                    break
                }
                if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} break
                set net [[[$driver getInst] findITerm A] getNet]
            }
            foreach net $chain { dict set verdicts $net $verdict }
        }
    }
    set found {}
    dict for {net verdict} $verdicts {
        if {$verdict eq "reset"} { lappend found $net }
    }
    return $found
}

# Sum the routed length of a list of nets, in um
proc routed_length {block nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { incr length [$wire getLength] }
    }
    expr {double($length) / [$block getDbUnitsPerMicron]}
}
