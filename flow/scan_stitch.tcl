# Scan chain stitching

set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back to its port through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Sort the flops of each clock
set flops {}
set domain {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
    set clock [clock_port [$inst findITerm CLK]]
    dict set domain $inst $clock
    dict lappend flops $clock $inst
}
dict for {clock members} $flops { puts "scan: [llength $members] flops on $clock" }

# Find the first stages of synchronizers, which must not end a chain
source flow/first_stages.tcl
set first_stages {}
foreach inst [dict keys $domain] {
    if {[first_stage $inst {apply {{flop} { clock_port [$flop findITerm CLK] }}}]} { lappend first_stages $inst }
}
puts "scan: [llength $first_stages] synchronizer first stages"

# Order flops along rows of 40 um, east and west in turn
proc snake_order {members} {
    set keyed {}
    foreach inst $members {
        lassign [$inst getLocation] x y
        set row [expr {int($y / 40000)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    # Sort by position, then by row, as lsort keeps the order of equal keys
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Connect a port to a net, removing a tie cell that held it
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc drive_port {name net} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        set loads 0
        foreach pin [$old getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} { set tie [$pin getInst] } else { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            if {[info exists tie] && [string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $old
        }
    }
    $port connect $net
}

# Stitch one chain from its input port to its output port
proc stitch {index members first_stages} {
    set last [lindex $members end]
    if {$last in $first_stages} {
        set members [linsert [lrange $members 0 end-1] 0 $last]
    }
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan: chain $index holds [llength $members] flops"
}

# Share the clock's flops out over its chains
proc stitch_chains {members first index count} {
    set ordered [snake_order $members]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * $total / $count}]
        set to [expr {($k + 1) * $total / $count - 1}]
        stitch [expr {$index + $k}] [lrange $ordered $from $to] $first
    }
}

if {$level eq "channel_slice"} {
    stitch_chains [dict get $flops sonar_clk] $first_stages $chain_base $chain_count
} else {
    stitch_chains [dict get $flops sonar_clk] $first_stages $chain_base $chain_count
    stitch_chains [dict get $flops fabric_clk] $first_stages $fabric_chain 1
}
foreach clock [dict keys $flops] {
    if {$clock ni {sonar_clk fabric_clk}} { error "scan: [llength [dict get $flops $clock]] flops on an unknown clock '$clock'" }
}
