# Slice clock branches
# Every slice pin is reached through the same three stages of one cell over wires of the same length: a trunk driver
# midway along the port strip feeds a driver between each pair of slices, and each of these feeds a driver beside
# both its slices' pins. Left to the tree builder, slice 2 got a leaf beside its pin while the others got a 420 um
# wire and a delay cell, so slice 2 ran 0.24 ns early at the slow corner and level at the fast one.
# The trunk is then fed from the tap of the built tree that puts the slices' registers nearest the top registers
# that face them, judged at every corner at once.
# partitions holds the slice instances, which the tree was built without.

set root [[$block findBTerm sonar_clk] getNet]
set core [$block getCoreArea]
set strip_y [expr {[$core yMin] / double($dbu) + 1.0}]

# Read each corner's mean register latency behind the slice's clock pin
array set internal {}
foreach scene $timing_corners {
    set internal($scene) [partition_latency channel_slice $scene]
}

# Order the slices from west to east by their clock pins
proc pin_x {inst} {
    lassign [[$inst findITerm sonar_clk] getAvgXY] found x y
    if {!$found} { error "slice clock: no place for [$inst getName]/sonar_clk" }
    return $x
}
set slices [lsort -command {apply {{a b} { expr {[pin_x $a] - [pin_x $b]} }}} $partitions]
if {[llength $slices] != 4} { error "slice clock: expected four slices, found [llength $slices]" }

# Take the builder's branches off the slice pins, with the tree cells that then drive nothing
foreach inst $slices {
    set pin [$inst findITerm sonar_clk]
    $pin disconnect
    $pin connect $root
}
set removed 0
while 1 {
    set idle {}
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
        set net [$output getNet]
        if {$net eq "NULL" || ![string match clknet* [$net getName]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} { incr loads }
        }
        if {!$loads && ![llength [$net getBTerms]]} { lappend idle $inst }
    }
    if {![llength $idle]} break
    foreach inst $idle {
        set net [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "cts: $removed tree cells left idle by the slice pins taken out"

# Put a driver beside each slice's pin
set drivers {}
foreach inst $slices {
    set name [$inst getName]
    set x [expr {double([pin_x $inst]) / $dbu}]
    lappend drivers [get_full_name [insert_buffer -buffer_cell $slice_clock_cell -load_pins [get_pins $name/sonar_clk] \
        -location [list $x $strip_y] -buffer_name ${name}_clock -net_name ${name}_clock]]
}

# Put a driver midway between each pair of slices, then the trunk midway between the pairs
proc midway {names} {
    set block [ord::get_db_block]
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [lindex [[$block findInst $name] getLocation] 0]}]
    }
    expr {$sum / [llength $names] / [$block getDbUnitsPerMicron]}
}
set pairs {}
foreach {west east} $drivers side {west east} {
    lappend pairs [get_full_name [insert_buffer -buffer_cell $slice_clock_cell -load_pins [get_pins "$west/A $east/A"] \
        -location [list [midway [list $west $east]] $strip_y] -buffer_name slice_clock_$side -net_name slice_clock_$side]]
}
set trunk [get_full_name [insert_buffer -buffer_cell $slice_clock_cell \
    -load_pins [get_pins "[lindex $pairs 0]/A [lindex $pairs 1]/A"] \
    -location [list [midway $pairs] $strip_y] -buffer_name slice_clock_trunk -net_name slice_clock_trunk]]
set branch_cells [concat [list $trunk] $pairs $drivers]
puts "cts: slice clock branch [join $branch_cells { }]"

# Measure the registers that face the slices, and the branch's own delay from the trunk's input
set facing {}
foreach inst $slices {
    set facing [concat $facing [facing_clock_pins $inst]]
}
proc mean_of {values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc slice_gaps {slices facing} {
    lmap scene $::timing_corners {
        set registers [mean_of [lmap inst $slices { rise_arrival [get_pins [$inst getName]/sonar_clk] $scene }]]
        set facing_mean [mean_of [lmap pin $facing { rise_arrival $pin $scene }]]
        if {$registers eq "" || $facing_mean eq ""} { return "" }
        expr {$registers + $::internal($scene) - $facing_mean}
    }
}
estimate_parasitics -placement
set trunk_input [[$block findInst $trunk] findITerm A]
array set branch_delay {}
foreach scene $timing_corners {
    set branch_delay($scene) [expr {[mean_of [lmap inst $slices { rise_arrival [get_pins [$inst getName]/sonar_clk] $scene }]] \
        - [rise_arrival [get_pins $trunk/A] $scene]}]
    puts [format "cts: slice branch %s %.3f ns, slice registers %.3f ns behind the pin" $scene $branch_delay($scene) $internal($scene)]
}

# Rank the taps by the gap that they would give, worst corner first
set facing_mean {}
foreach scene $timing_corners {
    lappend facing_mean [mean_of [lmap pin $facing { rise_arrival $pin $scene }]]
}
set ranked {}
foreach tap [tree_taps $root [lindex $timing_corners 0]] {
    lassign $tap net
    if {$net eq $root || [llength [$net getITerms]] > 8} continue
    if {[string match slice_clock* [$net getName]] || [string match u_slice*_clock* [$net getName]]} continue
    set driver [$net getFirstOutput]
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set worst 0.0
    foreach scene $timing_corners mean $facing_mean {
        set arrival [rise_arrival $output $scene]
        if {$arrival eq ""} { set worst 1e9; break }
        set worst [expr {max($worst, abs($arrival + $branch_delay($scene) + $internal($scene) - $mean))}]
    }
    lappend ranked [list $worst $net]
}
set candidates [lmap entry [lrange [lsort -real -index 0 $ranked] 0 7] { lindex $entry 1 }]
if {![llength $candidates]} { error "slice clock: no tap on the tree" }

# Measure the best candidates and keep the one whose worst corner lies nearest
set best ""
foreach tap $candidates {
    $trunk_input disconnect
    $trunk_input connect $tap
    estimate_parasitics -placement
    set gaps [slice_gaps $slices $facing]
    if {$gaps eq ""} continue
    set worst [tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]]
    if {$best eq "" || $worst < [lindex $best 1]} { set best [list $tap $worst $gaps] }
}
lassign $best tap worst gaps
$trunk_input disconnect
$trunk_input connect $tap
puts [format "cts: slice trunk on %s, slice registers %s ns from the facing registers (%s)" [$tap getName] \
    [join [lmap gap $gaps { format %+.3f $gap }] { / }] [join $timing_corners { / }]]

# Keep the branch from repair and from later sizing
foreach cell $branch_cells {
    set_dont_touch $cell
}
