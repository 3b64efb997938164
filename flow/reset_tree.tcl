# Reset trees
# Each reset synchronizer's output reaches thousands of clear pins. Repair buffers such a net for slew along its
# route, which strung 25 small buffers from the synchronizer at the channel's west end to bank 4, and the release
# missed recovery by 0.130 ns at sign-off. Here each of these nets gets a tree instead: its loads are split by place,
# east-west and north-south in turn, into groups of at most eight (Liberty's fanout limit), each group gets a buffer
# at its centre, and the buffers are grouped the same way until eight or fewer remain at the synchronizer.
# The tree's buffers are kept from later repair, which otherwise shrank them and strung the leaves in series again
# (25 stages to a clock gate's enable, -0.057 ns at sign-off).

# Split a list of {x y item} entries by place into groups of at most size
proc split_by_place {entries size {axis 0}} {
    if {[llength $entries] <= $size} { return [list $entries] }
    set sorted [lsort -real -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    set next [expr {1 - $axis}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $next] \
        [split_by_place [lrange $sorted $half end] $size $next]
}

# Give the net a tree of buffers; returns the number of buffers
proc build_reset_tree {net cell label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set level 0
    while 1 {
        set entries {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_antennanp"} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            lappend entries [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        if {[llength $entries] <= 8} break
        set index 0
        foreach group [split_by_place $entries 8] {
            set x 0.0
            set y 0.0
            foreach entry $group {
                set x [expr {$x + [lindex $entry 0] / [llength $group]}]
                set y [expr {$y + [lindex $entry 1] / [llength $group]}]
            }
            set pins [get_pins [lmap entry $group { lindex $entry 2 }]]
            set name ${label}_${level}_$index
            lappend ::reset_tree_buffers [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                -buffer_name $name -net_name $name]
            incr index
            incr added
        }
        incr level
    }
    puts "place: reset tree on [$net getName], $added buffers in $level levels"
    return $added
}

# Find the buffers that synthesis put on a net, and on their outputs in turn
proc net_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
        lappend found [$inst getName]
        set found [concat $found [net_buffers [[$inst findITerm X] getNet]]]
    }
    return $found
}

set ::reset_tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match "*reset.u_bypass" [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set buffers [net_buffers $net]
    if {[llength $buffers]} {
        # remove_buffers with no instance would take out every buffer, the clock tree's too
        set cells [lmap name $buffers { get_cells $name }]
        if {[llength [lsearch -all -exact $cells {}]] || [llength $cells] != [llength $buffers]} {
            error "reset tree: not every buffer of [$net getName] was found"
        }
        remove_buffers {*}$cells
        set net [[$inst findITerm X] getNet]
    }
    set label [string map {. _} [string range [$inst getName] 0 end-9]]_tree
    puts "place: [llength $buffers] buffers of synthesis taken off [$net getName]"
    build_reset_tree $net sg13g2_buf_8 $label
}


# Drive the slices' reset pins through one balanced branch along the port strip
# The pins stand on the slices' south edges, beside their clock pins. A repeater chain of its own to each pin, along
# the channel and down over its slice, put slice 3's pin 4.4 mm from the synchronizer and its release 4.25 ns after its
# registers' clock. Here repeaters at most 600 um apart take the release from the synchronizer to the top of the
# plain channel in the middle of the slice row; one wire drops down that channel to a trunk buffer in the port strip,
# which feeds a buffer midway between each pair of slices and one beside each pin, as the slice clock branches do.
# Neither the buffers nor their nets are touched by later repair.
proc insert_repeater {load x y name} {
    set block [ord::get_db_block]
    set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location [list $x $y] \
        -buffer_name $name -net_name $name]]
    lappend ::reset_tree_buffers $buffer
    set_dont_touch [get_nets [[[[$block findInst $buffer] findITerm X] getNet] getName]]
    return $buffer
}
proc reset_pin_x {inst} {
    lassign [[$inst findITerm sonar_rst_n] getAvgXY] found x y
    if {!$found} { error "reset tree: no place for [$inst getName]/sonar_rst_n" }
    expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set synchronizer [$block findInst u_sonar_reset.u_bypass]
if {$synchronizer ne "NULL"} {
    set root [[$synchronizer findITerm X] getNet]
    set dbu [$block getDbUnitsPerMicron]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "channel_slice"} { lappend slices $inst }
    }
    set slices [lsort -command {apply {{a b} { expr {[reset_pin_x $a] > [reset_pin_x $b] ? 1 : -1} }}} $slices]
    if {[llength $slices] != 4} { error "reset tree: expected four slices, found [llength $slices]" }
    set strip_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]
    set band_y [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu) + 12.0}]

    # Put a buffer beside each pin, one midway between each pair and the trunk midway between the pairs
    set drivers {}
    foreach inst $slices {
        set iterm [$inst findITerm sonar_rst_n]
        $iterm disconnect
        $iterm connect $root
        lappend drivers [insert_repeater [get_pins [$inst getName]/sonar_rst_n] [reset_pin_x $inst] $strip_y \
            [$inst getName]_reset]
    }
    set pairs {}
    foreach {west east} $drivers side {west east} {
        set x [expr {([lindex [[$block findInst $west] getLocation] 0] + [lindex [[$block findInst $east] getLocation] 0]) / 2.0 / $dbu}]
        lappend pairs [insert_repeater [get_pins "$west/A $east/A"] $x $strip_y slice_reset_$side]
    }
    set trunk_x [expr {([lindex [[$block findInst [lindex $pairs 0]] getLocation] 0] + \
        [lindex [[$block findInst [lindex $pairs 1]] getLocation] 0]) / 2.0 / $dbu}]
    set load [get_pins "[lindex $pairs 0]/A [lindex $pairs 1]/A"]
    set load [get_pins [insert_repeater $load $trunk_x $strip_y slice_reset_trunk]/A]
    set load [get_pins [insert_repeater $load $trunk_x $band_y slice_reset_drop]/A]

    # Repeat the release from the synchronizer to the top of the middle channel
    lassign [$synchronizer getLocation] root_x root_y
    set root_x [expr {double($root_x) / $dbu}]
    set root_y [expr {double($root_y) / $dbu}]
    set along [expr {abs($trunk_x - $root_x)}]
    set length [expr {$along + abs($root_y - $band_y)}]
    set count [expr {int(ceil($length / 600.0)) - 1}]
    for {set step $count} {$step >= 1} {incr step -1} {
        set distance [expr {$length * $step / ($count + 1)}]
        if {$distance <= $along} {
            set x [expr {$root_x + ($trunk_x > $root_x ? 1 : -1) * $distance}]
            set y $root_y
        } else {
            set x $trunk_x
            set y [expr {$root_y + ($band_y > $root_y ? 1 : -1) * ($distance - $along)}]
        }
        set load [get_pins [insert_repeater $load $x $y slice_reset_repeater]/A]
    }
    puts [format "place: slice reset branch %.0f um from the synchronizer to the middle channel, %d repeaters, then %.0f um down to the strip" \
        $length $count [expr {$band_y - $strip_y}]]
}

# Keep the trees from later repair, once they are built (a buffer under dont_touch takes no new driver)
foreach buffer $::reset_tree_buffers { set_dont_touch $buffer }
