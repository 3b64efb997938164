# Clock tree stage

source flow/libraries.tcl
source flow/clock_report.tcl
source flow/macro_pins.tcl
read_db $build/4_groute.odb
read_sdc constraints/${level}_func.sdc
source flow/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar clock gates, scan flops and three-state cells from repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $min_layer-$max_layer

# Take the SRAM clock pins off the clock net
# The tree builder would otherwise balance them with the registers, and they must run early.
set srams [memory_instances]
set clock_net [[$block findBTerm sonar_clk] getNet]
foreach sram $srams {
    [$sram findITerm A_CLK] disconnect
}

# Build the register trees
# The slices stay on the clock net, so that the builder sets the top's latency by the clock tree path of their timing
# views. Their branches are then built again alike (flow/slice_clock.tcl).
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_latency -digits 3

# List the ungated nets of the tree with their arrival and driver place
# Inverting stages are followed, and only nets of the clock's own sense are kept.
proc tree_taps {root scene} {
    set taps [list [list $root 0.0 {}]]
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
            set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            set parity [expr {[string match *inv* $master] ? !$inverted : $inverted}]
            lappend queue [list $next $parity]
            if {$parity} continue
            set arrival [rise_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $scene]
            if {$arrival eq ""} continue
            lappend taps [list $next $arrival [$inst getLocation]]
        }
    }
    return $taps
}

# Rank the taps by how near their arrival plus the branch's own delay comes to the aim
# A tap that already drives eight loads is passed over, since Liberty's fanout limit binds the tree.
proc rank_taps {taps aim branch_delay pin_x pin_y} {
    set ranked {}
    foreach tap $taps {
        lassign $tap net arrival location
        if {[llength [$net getITerms]] > 8} continue
        set distance 0.0
        if {[llength $location]} {
            lassign $location x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
        }
        lappend ranked [list [expr {abs($arrival + $branch_delay - $aim) + 0.0002 * $distance}] $net]
    }
    lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }
}

# Give each SRAM clock pin its own buffer beside the pin, fed from an earlier tap of the tree
# The buffer stands clear of the halo on the pin's side, and the legalizer settles it. The best of
# the few nearest taps is kept by its measured arrival, since the wire to a far tap is not foreseen.
# The aim is taken from the registers that capture the SRAM's read data, or from all registers where none is found.
set mean_arrival [mean_clock_arrival sonar_clk slow]
puts [format "cts: mean register arrival %.3f ns" $mean_arrival]
set taps [tree_taps $clock_net slow]
puts "cts: [llength $taps] taps on the tree"
foreach sram $srams {
    set name [$sram getName]
    set captures [lsearch -all -inline -not [lmap pin [capture_clock_pins $sram] { rise_arrival $pin slow }] {}]
    set capture_mean [expr {[llength $captures] ? [tcl::mathop::+ {*}$captures] / [llength $captures] : $mean_arrival}]
    set aim [expr {$capture_mean - $sram_clock_advance}]
    set pin [$sram findITerm A_CLK]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set candidates [lrange [rank_taps $taps $aim 0.15 $pin_x $pin_y] 0 7]
    $pin connect [lindex $candidates 0]
    set label [string map {. _} $name]_clock
    set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/A_CLK] \
        -location [beside_pin $sram $pin [expr {$halo + 2.0}] 5.0] -buffer_name $label -net_name $label]]
    set input [[$block findInst $buffer] findITerm A]

    # Measure each candidate and keep the nearest to the aim
    set best ""
    foreach tap $candidates {
        $input disconnect
        $input connect $tap
        estimate_parasitics -placement
        set arrival [rise_arrival [get_pins $name/A_CLK] slow]
        if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 1] - $aim)} { set best [list $tap $arrival] }
    }
    lassign $best tap arrival
    $input disconnect
    $input connect $tap
    puts [format "cts: %s clock on %s, arrival %.3f ns, %.3f ns ahead of its capture registers" \
        $name [$tap getName] $arrival [expr {$capture_mean - $arrival}]]
    set_dont_touch $buffer
}
set partitions {}
foreach inst [$block getInsts] {
    if {[is_partition $inst]} { lappend partitions $inst }
}
if {[llength $partitions]} { source flow/slice_clock.tcl }
detailed_placement

# Buffer each port that meets logic directly
# Sign-off wants a cell between every switching port and the logic, and repair keeps no buffer that it did not add.
# An output gets its buffer in front of the port alone, since its net may also feed the logic inside.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_buffers 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set net [$port getNet]
    if {$name in $clock_ports || $net eq "NULL"} continue
    set direction [$port getIoType]
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master eq "sg13g2_antennanp" || [regexp {^sg13g2_(buf_|dlygate|tie)} $master]} continue
        if {$direction eq "INPUT" || [$iterm getIoType] eq "OUTPUT"} { set logic 1 }
    }
    if {!$logic} continue
    set label port_[regsub -all {\W} $name _]
    if {$direction eq "OUTPUT"} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_ports $name] -buffer_name $label -net_name $label]
    } else {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -buffer_name $label -net_name $label]
    }
    set_dont_touch [get_full_name $buffer]
    incr port_buffers
}
puts "cts: $port_buffers port buffers"

# Time the port budgets against the built tree, then repair
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
if {$level eq "sonar_rx"} { source $::env(BUDGET_PATHS) }
estimate_parasitics -placement
repair_design
set failing_only [expr {[info exists cts_failing_paths_only] && $cts_failing_paths_only ? $::env(REPAIR_FAILING_ONLY) : {}}]
repair_timing -setup -skip_pin_swap {*}$failing_only
detailed_placement

# Put one delay cell on each SRAM data and mask pin
# The cells stand beside their pins and are kept from later repair, which would take them out as idle buffers.
# Pins that a tie cell holds have no timing path and get none.
set delay_cells 0
foreach sram $srams {
    set name [$sram getName]
    foreach iterm [$sram getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![regexp {^A_(DIN|BM)\[} $pin_name]} continue
        set net [$iterm getNet]
        set constant 0
        foreach driver [$net getITerms] {
            if {[$driver getIoType] eq "OUTPUT" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
                set constant 1
            }
        }
        if {$constant} continue
        set label [string map {. _} $name]_delay
        set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins "$name/$pin_name"] \
            -location [beside_pin $sram $iterm [expr {$halo + 4.0}] 0.0] -buffer_name $label -net_name $label]
        set_dont_touch [get_full_name $cell]
        incr delay_cells
    }
}
puts "cts: $delay_cells delay cells on SRAM data and mask pins"
detailed_placement
estimate_parasitics -placement

# Repair hold at every corner with scan_en free
# The functional constraints hold scan_en low, which would hide the shift paths from hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Put an antenna cell beside each input of a hardened block and each gate that one drives
# The block's abstract carries no antenna areas, so the router cannot see the gates behind its pins.
set antenna [[ord::get_db] findMaster sg13g2_antennanp]
set antenna_cells 0
foreach inst [$block getInsts] {
    if {![is_partition $inst]} continue
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$pin getIoType] eq "INPUT"} {
            set gates [list $pin]
        } else {
            set gates [lmap load [$net getITerms] {
                if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
                set load
            }]
        }
        foreach gate $gates {
            set cell [odb::dbInst_create $block $antenna antenna_$antenna_cells]
            set kept [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$cell findITerm A] connect $net
            $net setDoNotTouch $kept
            set box [$gate getBBox]
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
            incr antenna_cells
        }
    }
}
puts "cts: $antenna_cells antenna cells beside hardened blocks"
global_connect
detailed_placement
check_placement

write_db $build/5_cts.odb
write_def $build/5_cts.def
puts "cts: written $build/5_cts.odb"

# Report timing after the tree
estimate_parasitics -placement
write_stage_reports cts $srams
