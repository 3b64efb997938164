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

# Find the flop nearest to a port among those not yet taken
proc nearest_flop {port_name members taken} {
    set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach inst $members {
        if {[dict exists $taken $inst]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# Share the clock's flops out over its chains
# The chains take slabs of the snake, so most of them would start and end far from their ports, and a chain end's
# functional output would cross the block to its port. Each chain therefore starts with the flop nearest to its
# scan_in port and ends with the flop nearest to its scan_out port, a synchronizer's first stage excepted; the shift
# path into that last flop is the chain's only long hop, and shift runs at 25 MHz.
proc stitch_chains {members first index count} {
    set taken {}
    set heads {}
    set tails {}
    set eligible [lsearch -all -inline -not -exact [lmap inst $members { expr {$inst in $first ? "" : $inst} }] ""]
    for {set k 0} {$k < $count} {incr k} {
        set head [nearest_flop "scan_in\[[expr {$index + $k}]\]" $eligible $taken]
        dict set taken $head 1
        set tail [nearest_flop "scan_out\[[expr {$index + $k}]\]" $eligible $taken]
        dict set taken $tail 1
        lappend heads $head
        lappend tails $tail
    }
    set ordered [lmap inst [snake_order $members] { expr {[dict exists $taken $inst] ? "" : $inst} }]
    set ordered [lsearch -all -inline -not -exact $ordered ""]
    set total [llength $ordered]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * $total / $count}]
        set to [expr {($k + 1) * $total / $count - 1}]
        set chain [concat [list [lindex $heads $k]] [lrange $ordered $from $to] [list [lindex $tails $k]]]
        stitch [expr {$index + $k}] $chain $first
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
