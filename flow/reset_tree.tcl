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


# Drive each slice's reset pin from the synchronizer through repeaters of its own
# Synthesis reaches these pins through inverter pairs that the trees above do not follow, and repair then strung two
# dozen small buffers along the route, so that the release reached the slice farthest along 0.44 ns after its recovery
# limit. The repeaters stand at most about 600 um apart, along the channel and then down to the pin, and neither they
# nor their nets are touched by later repair. Each repeater is found by the name that the insertion returns, since
# the name given gets a number appended; looked up by the given name, only the repeater at the pin was chained, and
# repair filled the rest of the route with small buffers (slice 3's release 5.45 ns after its registers' clock).
set synchronizer [$block findInst u_sonar_reset.u_bypass]
if {$synchronizer ne "NULL"} {
    set root [[$synchronizer findITerm X] getNet]
    lassign [$synchronizer getLocation] root_x root_y
    set dbu [$block getDbUnitsPerMicron]
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "channel_slice"} { lappend slices [$inst getName] }
    }
    foreach slice [lsort $slices] {
        set iterm [[$block findInst $slice] findITerm sonar_rst_n]
        $iterm disconnect
        $iterm connect $root
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} { error "reset tree: no place for $slice/sonar_rst_n" }
        set length [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
        set count [expr {max(1, int(ceil($length / 600.0)))}]
        set load [get_pins $slice/sonar_rst_n]
        set along [expr {abs($pin_x - $root_x) / double($dbu)}]
        for {set step $count} {$step >= 1} {incr step -1} {
            set distance [expr {$length * ($step - 0.5) / $count}]
            if {$distance <= $along} {
                set x [expr {($root_x + ($pin_x > $root_x ? 1 : -1) * $distance * $dbu) / double($dbu)}]
                set y [expr {$root_y / double($dbu)}]
            } else {
                set x [expr {$pin_x / double($dbu)}]
                set y [expr {($root_y - ($distance - $along) * $dbu) / double($dbu)}]
            }
            set name ${slice}_reset_repeater_$step
            set buffer [get_full_name [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $load -location [list $x $y] \
                -buffer_name $name -net_name $name]]
            lappend ::reset_tree_buffers $buffer
            set_dont_touch [get_nets [[[[$block findInst $buffer] findITerm X] getNet] getName]]
            set load [get_pins $buffer/A]
        }
        puts [format "place: %s reset pin %.0f um from the synchronizer, %d repeaters" $slice $length $count]
    }
}

# Keep the trees from later repair, once they are built (a buffer under dont_touch takes no new driver)
foreach buffer $::reset_tree_buffers { set_dont_touch $buffer }
