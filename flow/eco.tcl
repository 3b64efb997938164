# Routed timing repair

source flow/libraries.tcl
source flow/clock_report.tcl
read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
# Hold the top's share of each slice boundary path to the slice's budgets
if {$level eq "sonar_rx"} { source $::env(BUDGET_PATHS) }
source flow/wires.tcl
read_spef $build/6_route.spef
set block [ord::get_db_block]

# Give the slow corner the capacitance that sign-off scales
# The repair below then reads the routed wires as the rounds after it and sign-off do, so the rounds only mend what
# the new routes change.
source flow/parasitics.tcl
set slow_corner [lindex $timing_corners 0]
write_corner_spef $build/6_route.spef $build/6_route_$slow_corner.spef $slow_corner
read_spef -corner $slow_corner $build/6_route_$slow_corner.spef

# Bar clock gates, other scan flops and three-state cells from repair
# The scan flop may grow to its double drive here, once its chain is stitched: a small scan flop left driving a
# gain multiplier's operand wiring (145 fF, about 1 ns) held the top's routed repair 0.29 ns short.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_sdfbbp_* sg13g2_sdfrbp_* sg13g2_sdfrbpq_1 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
set_routing_layers -signal $min_layer-$max_layer

# Record each net's pins with their cells and places
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set before [net_pins $block]

# Open an incremental global route without the fill
remove_fillers
global_route -start_incremental

# Measure the slices' clock gaps to their facing registers at each corner
proc partition_gaps {partitions} {
    set gaps {}
    foreach inst $partitions {
        set facing [facing_clock_pins $inst]
        foreach scene $::timing_corners {
            lassign [partition_clock $inst $facing $scene] arrival insertion mean
            lappend gaps [expr {$arrival + $insertion - $mean}]
        }
    }
    return $gaps
}

# Delay the slices' common clock trunk while that brings their registers nearer the registers that face them
# The tree was balanced on estimated wires, and the extracted tree runs later than the branch to the slices. Cells go
# in front of the trunk, so that the four branches stay alike. Each round tries every delay cell and keeps the one that
# most lowers the largest gap over slices and corners, and the rounds end when none lowers it.
proc largest_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}
set partitions {}
foreach inst [$block getInsts] {
    if {[is_partition $inst]} { lappend partitions $inst }
}
set last ""
foreach inst [$block getInsts] {
    if {[string match slice_clock_trunk* [$inst getName]]} { set last $inst }
}
if {[llength $partitions] && $last ne ""} {
    set kept {}
    set gaps [partition_gaps $partitions]
    puts "eco: slice registers [join [lmap gap $gaps { format %+.3f $gap }] { / }] ns against the facing registers"
    while 1 {
        set best ""
        foreach master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1} {
            set input [$last findITerm A]
            set feed [$input getNet]
            unset_dont_touch [$last getName]
            set cell [$block findInst [get_full_name [insert_buffer -buffer_cell $master -load_pins [get_pins [$last getName]/A] \
                -buffer_name slice_clock_delay -net_name slice_clock_delay]]]
            set trial [partition_gaps $partitions]
            set branch [$input getNet]
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $branch
            set_dont_touch [$last getName]
            if {[largest_gap $trial] < [largest_gap $gaps] - 0.005 && ($best eq "" || [largest_gap $trial] < [lindex $best 1])} {
                set best [list $master [largest_gap $trial]]
            }
        }
        if {$best eq ""} break
        unset_dont_touch [$last getName]
        set cell [$block findInst [get_full_name [insert_buffer -buffer_cell [lindex $best 0] \
            -load_pins [get_pins [$last getName]/A] -buffer_name slice_clock_delay -net_name slice_clock_delay]]]
        set_dont_touch [$last getName]
        lappend kept [$cell getName]
        set last $cell
        set gaps [partition_gaps $partitions]
        puts "eco: slice registers [join [lmap gap $gaps { format %+.3f $gap }] { / }] ns after [$cell getName]"
    }
    foreach cell $kept { set_dont_touch $cell }
}

# Sharpen the clock edges that the tree left soft
# Gated branches whose registers spread along the channel can leave their clock pins over the slew that sign-off
# allows. Each round takes the tree cell that drives such a pin one size up, or the cell in front of it once it is at
# the largest size, until every pin is under the level's limit (taken at the slowest corner loaded). This comes
# ahead of the repair of loads, since the larger cells load the nets in front of them.
if {[info exists clock_pin_slew]} {
    set sizes {1 2 4 8 16}
    for {set round 1} {$round <= 4} {incr round} {
        set drivers {}
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max_rise]
            if {$slew eq "" || $slew <= $clock_pin_slew} continue
            set driver [[[[$block findITerm [get_full_name $pin]] getNet] getFirstOutput] getInst]
            if {[lsearch -exact $drivers $driver] < 0} { lappend drivers $driver }
        }
        if {![llength $drivers]} break
        set resized 0
        foreach driver $drivers {
            for {set step 0} {$step < 3 && $driver ne "NULL"} {incr step} {
                set master [[$driver getMaster] getName]
                if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} $master -> family size]} break
                set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
                if {$next ne ""} {
                    replace_cell [$driver getName] ${family}_$next
                    incr resized
                    break
                }
                set input [[lindex [lsearch -all -inline -not [lmap iterm [$driver getITerms] {
                    expr {[$iterm isInputSignal] ? $iterm : "NULL"}}] NULL] 0] getNet]
                set driver [expr {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ? "NULL" : [[$input getFirstOutput] getInst]}]
            }
        }
        puts "eco: clock edges, round $round: [llength $drivers] soft branches, $resized cells resized"
        if {!$resized} break
    }
}

# Repair slew, load and fanout, then setup, then hold with scan_en free
# The estimates before routing put the wires' resistance about four times under the extraction, so long nets can
# break the Liberty limits only now.
if {[info exists eco_max_slew]} { set_max_transition $eco_max_slew [current_design] }
repair_design -slew_margin $eco_design_margin -cap_margin $eco_design_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement

# Destroy the wires of each net whose pins changed or moved, and of each net that the level names
# Their global routes then follow the new pins, and detailed routing redoes them alone.
set after [net_pins $block]
set touched 0
set reroute [expr {[info exists eco_reroute_nets] ? $eco_reroute_nets : {}}]
foreach name $reroute {
    if {[$block findNet $name] eq "NULL"} { error "eco: no net $name to route again" }
}
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members && [lsearch -exact $reroute $name] < 0} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: [expr {[dict size $after] - [dict size $before]}] nets added, $touched nets rerouted"
source flow/wire_rules.tcl
global_route -end_incremental

# Refill the rows and route the touched nets in detail
filler_placement $fill_cells
global_connect
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -droute_end_iter $route_iterations -verbose 1

# Route in detail once more where markers are left
# The router can stop early with markers where the nets outnumber the tracks. A second pass from the routed state
# cleared all 73 that a routed-repair round had left beside the north bank row on the top of commit fe9b499.
if {[file exists $build/reports/eco_drc.rpt] && [file size $build/reports/eco_drc.rpt] > 0} {
    puts "eco: markers left, routing in detail once more"
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -droute_end_iter $route_iterations -verbose 1
}
check_antennas -report_file $build/reports/eco_antennas.rpt
check_placement

# Refuse a route with violations left
# The router stops after its last iteration, and the layout is kept apart for the picture and the markers.
if {[file exists $build/reports/eco_drc.rpt] && [file size $build/reports/eco_drc.rpt] > 0} {
    write_def $build/7_eco_failed.def
    error "eco: violations left after $route_iterations iterations, listed in $build/reports/eco_drc.rpt"
}

# Mend the routed layout on the slow corner's capacitance
# The repair above times the routed wires as extracted, and the wires that it adds on estimates; sign-off scales the
# capacitance by 1.12 at the slow corner. On the top's layout of commit 9b5ce46 two buffers that the repair had added
# beside the gain SRAM drove 317 and 310 fF against the 300 fF of their Liberty there, since their routes grew round
# the SRAM, and flat timing on the scaled extraction missed setup by 0.009 ns in slice 0's gain multiplier. Each round
# extracts the routed wires and gives the slow corner their scaled capacitance, the fast corner the unscaled one. It
# takes every driver over its load limit, and the driver of every pin over its slew limit, one drive strength up in
# its place and, where the slow corner's setup is negative on these wires, repairs setup again with the level's margin.
# Cells that neither step touched stay where they are, and the nets whose pins moved are routed again. The slew limits
# came in after a buf_2 drove a tile bank SRAM's A_MEN over 340 um of wire with a 0.63 ns edge against the SRAM's
# 0.595 ns, which sign-off's electrical check refused on the top of commit 3d4a6fa.
source flow/parasitics.tcl
proc load_violators {report} {
    set drivers {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![string match {*VIOLATED*} $line]} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            close $file
            error "eco: unread line in $report: $line"
        }
        # Take a load pin or an output port over its slew limit back to the driver of its net
        set block [ord::get_db_block]
        if {[regexp {^(.+)/([^/]+)$} $name -> inst pin]} {
            set iterm [[$block findInst $inst] findITerm $pin]
            set net [expr {[$iterm getIoType] eq "INPUT" ? [$iterm getNet] : "NULL"}]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} { error "eco: no driver for $name in $report" }
            set inst [[$driver getInst] getName]
        }
        if {[lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
    close $file
    return $drivers
}
proc size_up {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_(\d+)$} $master -> family size]} { error "eco: no drive strengths for $name ($master)" }
    foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster ${family}_$next] ne "NULL"} {
            replace_cell $name ${family}_$next
            puts "eco: $name $master -> ${family}_$next"
            return
        }
    }
    error "eco: $name ($master) has no larger drive strength"
}
proc scale_spef_unit {file scale} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {\*C_UNIT ([0-9.]+) PF} $text -> unit]} { error "eco: no *C_UNIT line in $file" }
    regsub {\*C_UNIT [0-9.]+ PF} $text "*C_UNIT [expr {$unit * $scale}] PF" text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}
set slow_corner [lindex $timing_corners 0]
set scaled_setup_margin [expr {[info exists eco_scaled_setup_margin] ? $eco_scaled_setup_margin : 0.0}]
for {set round 1} {$round <= 5} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/7_eco_round.spef
    write_corner_spef $build/7_eco_round.spef $build/7_eco_round_$slow_corner.spef $slow_corner
    if {[llength $timing_corners] > 1} {
        read_spef $build/7_eco_round.spef
        read_spef -corner $slow_corner $build/7_eco_round_$slow_corner.spef
    } else {
        read_spef $build/7_eco_round_$slow_corner.spef
    }
    set report $build/reports/eco_loads_$round.rpt
    if {[info exists eco_load_scale]} {
        # Check loads and slews on the slow corner's capacitance scaled up once more, for the level's margin
        set check_spef $build/7_eco_round_loads.spef
        write_corner_spef $build/7_eco_round.spef $check_spef $slow_corner
        scale_spef_unit $check_spef $eco_load_scale
        read_spef {*}[expr {[llength $timing_corners] > 1 ? [list -corner $slow_corner] : {}}] $check_spef
        report_check_types -max_capacitance -max_slew -violators -digits 4 > $report
        read_spef {*}[expr {[llength $timing_corners] > 1 ? [list -corner $slow_corner] : {}}] \
            $build/7_eco_round_$slow_corner.spef
    } else {
        report_check_types -max_capacitance -max_slew -violators -digits 4 > $report
    }
    set drivers [load_violators $report]
    with_output_to_variable paths [list report_checks -path_delay max -scenes $slow_corner -group_path_count 1 -format json]
    set setup [json_worst $paths]
    puts [format "eco: round %d on the %s corner's capacitance: %d drivers over their load or slew limit, worst setup %.3f ns" \
        $round $slow_corner [llength $drivers] $setup]
    # A latch whose borrowing takes up its input path reads zero slack only to within the timer's rounding.
    if {![llength $drivers] && $setup >= -0.0005} break
    if {$round == 5} { error "eco: loads or setup still short after four rounds, loads listed in $report" }

    remove_fillers
    global_route -start_incremental
    set before [net_pins $block]
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    foreach name $drivers { size_up $name }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $scaled_setup_margin -skip_pin_swap
    }
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement
    set after [net_pins $block]
    set touched 0
    dict for {name members} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: round $round: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets routed again"
    source flow/wire_rules.tcl
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -droute_end_iter $route_iterations -verbose 1
    if {[file exists $build/reports/eco_drc.rpt] && [file size $build/reports/eco_drc.rpt] > 0} {
        puts "eco: round $round: markers left, routing in detail once more"
        detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer $min_layer \
            -top_routing_layer $max_layer -droute_end_iter $route_iterations -verbose 1
    }
    check_antennas -report_file $build/reports/eco_antennas.rpt
    check_placement
    if {[file exists $build/reports/eco_drc.rpt] && [file size $build/reports/eco_drc.rpt] > 0} {
        write_def $build/7_eco_failed.def
        error "eco: violations left after round $round, listed in $build/reports/eco_drc.rpt"
    }
}

write_db $build/7_eco.odb
write_def $build/7_eco.def
puts "eco: written $build/7_eco.odb"

# Report timing on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
write_stage_reports eco [memory_instances]
