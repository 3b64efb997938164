# Routing of a patch beside the held wires

source flow/libraries.tcl
read_db $build/8_patch_open.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Read the nets that the patch touched
set handle [open $build/reports/patch_nets.txt]
set touched [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} { error "patch route: no net $name" }
}

# Hold every other signal net: its shapes in the window become obstructions, cut at the window's edge, and the net
# turns special, so that the routers leave it alone
proc obstruct {layer a b c d} {
    global block x1 y1 x2 y2
    if {$c <= $x1 || $a >= $x2 || $d <= $y1 || $b >= $y2} { return 0 }
    odb::dbObstruction_create $block $layer [expr {max($a, $x1)}] [expr {max($b, $y1)}] [expr {min($c, $x2)}] [expr {min($d, $y2)}]
    return 1
}
# A net whose pins span a box that misses the window, with room for detours, has no wire in it
set reach [expr {round(20.0 * $dbu)}]
proc outside_window {net} {
    global x1 y1 x2 y2 reach
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    if {![llength $boxes]} { return 0 }
    set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    expr {$right < $x1 - $reach || $left > $x2 + $reach || $top < $y1 - $reach || $bottom > $y2 + $reach}
}
# Frame the work: the touched nets' cells and ports, with a margin
set margin [expr {round($patch_route_margin * $dbu)}]
set window {}
foreach name $touched {
    set net [$block findNet $name]
    set boxes [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }]
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach box $boxes {
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$window eq ""} { set window $edges; continue }
        lassign $window x1 y1 x2 y2
        set window [list [expr {min($x1, [lindex $edges 0])}] [expr {min($y1, [lindex $edges 1])}] \
            [expr {max($x2, [lindex $edges 2])}] [expr {max($y2, [lindex $edges 3])}]]
    }
}
lassign [list [$block getDieArea]] die
lassign $window x1 y1 x2 y2
set x1 [expr {max([$die xMin], $x1 - $margin)}]
set y1 [expr {max([$die yMin], $y1 - $margin)}]
set x2 [expr {min([$die xMax], $x2 + $margin)}]
set y2 [expr {min([$die yMax], $y2 + $margin)}]
puts [format "patch route: window %.1f %.1f %.1f %.1f um" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]

set held 0
set obstructions 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $touched [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [outside_window $net]} {
        odb::dbWire_destroy $wire
    } elseif {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set boxes [[$shape getTechVia] getBoxes]
                set left [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
                set bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
                set x [expr {[$shape xMin] - $left}]
                set y [expr {[$shape yMin] - $bottom}]
                foreach box $boxes {
                    incr obstructions [obstruct [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                incr obstructions [obstruct [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "patch route: $held nets held, $obstructions obstructions in the window"

# Close every routing layer outside the window, short of the die's edge, where the ports' pins lie
set inset [expr {round(5.0 * $dbu)}]
set left [expr {[$die xMin] + $inset}]
set bottom [expr {[$die yMin] + $inset}]
set right [expr {[$die xMax] - $inset}]
set top [expr {[$die yMax] - $inset}]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    foreach box [list [list $left $bottom $x1 $top] [list $x2 $bottom $right $top] \
            [list [expr {max($x1, $left)}] $bottom [expr {min($x2, $right)}] $y1] \
            [list [expr {max($x1, $left)}] $y2 [expr {min($x2, $right)}] $top]] {
        lassign $box a b c d
        if {$c > $a && $d > $b} { odb::dbObstruction_create $block $layer $a $b $c $d }
    }
}

# Route the touched nets on the patch's layers
# The router's own antenna cure adds diodes, which a metal-only patch cannot take, so it is left out and the check
# below judges the new wires.
set_routing_layers -signal $min_layer-$patch_max_layer
set_global_routing_layer_adjustment $min_layer-$patch_max_layer 0.1
global_route -congestion_report_file $build/reports/patch_congestion.rpt
detailed_route -output_drc $build/reports/patch_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $patch_max_layer \
    -droute_end_iter $route_iterations -skip_antennas -verbose 1
check_antennas -report_file $build/reports/patch_antennas.rpt

# Cure antenna violations with metal bridges on the patch's layers alone, since a metal-only patch takes no diode
if {[file exists $build/reports/patch_antennas.rpt] && [string match *VIOLATED* [read [set handle [open $build/reports/patch_antennas.rpt]]][close $handle]]} {
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
    detailed_route -output_drc $build/reports/patch_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $patch_max_layer \
        -droute_end_iter $route_iterations -skip_antennas -verbose 1
    check_antennas -report_file $build/reports/patch_antennas.rpt
}
if {[file exists $build/reports/patch_drc.rpt] && [file size $build/reports/patch_drc.rpt] > 0} {
    error "patch route: violations left after $route_iterations iterations, listed in $build/reports/patch_drc.rpt"
}
write_def $build/8_patch_routes.def
puts "patch route: written $build/8_patch_routes.def"
