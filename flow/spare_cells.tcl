# Spare cells

# Collect the areas that take no spares
# The band from the core's south edge to the top of the hardened blocks holds the top's slice row and the port strip
# under it, so it is kept clear as a whole.
set core [$block getCoreArea]
set kept_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] in $memories} {
        lappend kept_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } else {
        lappend kept_out [list [$core xMin] [$core yMin] [$core xMax] [$box yMax]]
    }
}

# Keep clear of the regions, whose registers fill them
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Keep clear of cells that are already fixed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend kept_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_free {x1 y1 x2 y2} {
    foreach box $::kept_out {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} { return 0 }
    }
    return 1
}

# List the cluster's cells with the value that holds each input
# Set and reset inputs are held high, every other input low. Each tie cell takes at most eight inputs, the fanout limit
# of the cells' Liberty.
set tie_loads 8
set members {}
set held {0 {} 1 {}}
foreach {kind master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no cell $master_name" }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list ${kind}_$index $master]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set value [expr {[$mterm getName] in {RESET_B SET_B}}]
            dict lappend held $value [list ${kind}_$index [$mterm getName]]
        }
    }
}
set ties {}
foreach {value cell} {0 sg13g2_tielo 1 sg13g2_tiehi} {
    set pins [dict get $held $value]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_loads} {
        set name [string range $cell 7 end]_[expr {$first / $tie_loads}]
        lappend members [list $name [[ord::get_db] findMaster $cell]]
        lappend ties [list $name [lrange $pins $first [expr {$first + $tie_loads - 1}]]]
    }
}

# Split the cluster into rows of about equal width
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total 0
foreach member $members { incr total [[lindex $member 1] getWidth] }
set cluster_rows {}
set row {}
set width 0
foreach member $members {
    if {$width * $spare_rows >= $total && [llength $cluster_rows] < $spare_rows - 1} {
        lappend cluster_rows $row
        set row {}
        set width 0
    }
    lappend row $member
    incr width [[lindex $member 1] getWidth]
}
lappend cluster_rows $row
set cluster_width [tcl::mathfunc::max {*}[lmap row $cluster_rows {
    tcl::mathop::+ 0 {*}[lmap member $row { [lindex $member 1] getWidth }]
}]]
set cluster_height [expr {[llength $cluster_rows] * $row_height}]

# Find the row that starts at a height and spans a stretch
proc spare_row {y x1 x2} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x1 && $x2 <= [$box xMax]} { return $row }
    }
    return NULL
}

# Find a free place near a point for the cluster's lower left corner
# The search steps out a row at a time, then sideways by a cluster width.
proc spare_place {x y} {
    global core row_height site_width cluster_width cluster_height cluster_rows
    set base_y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
    foreach step_x {0 -1 1 -2 2} {
        foreach step_y {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
            set place_y [expr {$base_y + $step_y * $row_height}]
            set place_x [expr {$x + $step_x * $cluster_width}]
            set first [spare_row $place_y $place_x [expr {$place_x + $cluster_width}]]
            if {$first eq "NULL"} continue
            set row_x [[$first getBBox] xMin]
            set place_x [expr {$row_x + round(double($place_x - $row_x) / $site_width) * $site_width}]
            set x2 [expr {$place_x + $cluster_width}]
            set y2 [expr {$place_y + $cluster_height}]
            if {![spare_free $place_x $place_y $x2 $y2]} continue
            set rows {}
            for {set index 0} {$index < [llength $cluster_rows]} {incr index} {
                lappend rows [spare_row [expr {$place_y + $index * $row_height}] $place_x $x2]
            }
            if {"NULL" in $rows} continue
            return [list $place_x $place_y $rows]
        }
    }
    return {}
}

# Measure the free width of the rows at a height between two points
proc spare_width {y x1 x2} {
    set spans {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] != $y || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
        lappend spans [list [expr {max($x1, [$box xMin])}] [expr {min($x2, [$box xMax])}]]
    }
    foreach box $::kept_out {
        lassign $box bx1 by1 bx2 by2
        if {$by2 <= $y || $by1 >= $y + $::row_height} continue
        set spans [concat {*}[lmap span $spans {
            lassign $span sx1 sx2
            set pieces {}
            if {$bx1 > $sx1} { lappend pieces [list $sx1 [expr {min($sx2, $bx1)}]] }
            if {$bx2 < $sx2} { lappend pieces [list [expr {max($sx1, $bx2)}] $sx2] }
            lmap piece $pieces { if {[lindex $piece 1] <= [lindex $piece 0]} continue; set piece }
        }]]
    }
    tcl::mathop::+ 0 {*}[lmap span $spans { expr {[lindex $span 1] - [lindex $span 0]} }]
}

# Lay the columns over the core, centred, and spread each column's clusters evenly over each stretch where they fit
# A stretch gets one cluster for each pitch by pitch of free area in its column's band, rounded, so that narrow gaps
# between macros take no more than their share.
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {round($pitch_x * $dbu)}]
set pitch_y [expr {round($pitch_y * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch_x))}]
set start_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch_x) / 2 - $cluster_width / 2}]
set row_heights [lsort -integer -unique [lmap row [$block getRows] { [$row getBBox] yMin }]]
set points {}
for {set column 0} {$column < $columns} {incr column} {

    # Find the stretches of the column where a cluster fits, moved sideways by up to two cluster widths where that
    # finds more of them
    set best {}
    set best_height 0
    foreach shift {0 -1 1 -2 2} {
        set x1 [expr {$start_x + $column * $pitch_x + $shift * $cluster_width}]
        set x2 [expr {$x1 + $cluster_width}]
        set stretches {}
        set previous ""
        set height 0
        foreach y $row_heights {
            if {[spare_row $y $x1 $x2] eq "NULL" || ![spare_free $x1 $y $x2 [expr {$y + $row_height}]]} continue
            if {$previous ne "" && $y == $previous + $row_height} {
                lset stretches end 1 [expr {$y + $row_height}]
            } else {
                lappend stretches [list $y [expr {$y + $row_height}]]
            }
            set previous $y
            incr height $row_height
        }
        if {$height > $best_height} {
            set best [list $x1 $stretches]
            set best_height $height
        }
    }
    if {![llength $best]} continue
    lassign $best x1 stretches

    # Give each stretch its share of clusters by the free area of the column's band beside it
    set band_x1 [expr {$start_x + $column * $pitch_x + $cluster_width / 2 - $pitch_x / 2}]
    set band_x2 [expr {$band_x1 + $pitch_x}]
    foreach stretch $stretches {
        lassign $stretch y1 y2
        if {$y2 - $y1 < $cluster_height} continue
        set free 0.0
        for {set y $y1} {$y < $y2} {incr y $row_height} {
            set free [expr {$free + double([spare_width $y $band_x1 $band_x2]) * $row_height}]
        }
        set count [expr {round($free / $pitch_x / $pitch_y)}]
        for {set index 0} {$index < $count} {incr index} {
            lappend points [list $x1 [expr {$y1 + round(($index + 0.5) * ($y2 - $y1) / $count) - $cluster_height / 2}]]
        }
    }
}

# Place the clusters, wire their inputs to their tie cells and keep them from the repairs
# The flops' clock pins are held low by a tie cell like every other input, so the tree builder takes them for no sink,
# and it keeps to them under set_dont_touch as it does to the gates.
set cluster 0
set skipped 0
foreach point $points {
    set place [spare_place {*}$point]
    if {![llength $place]} {
        incr skipped
        continue
    }
    lassign $place place_x place_y rows
    set prefix [format spare_%02d_ $cluster]
    foreach cluster_row $cluster_rows row $rows {
        set x $place_x
        set y [[$row getBBox] yMin]
        foreach member $cluster_row {
            lassign $member name master
            set inst [odb::dbInst_create $block $master $prefix$name]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
        }
    }
    foreach tie $ties {
        lassign $tie name pins
        set tie_inst [$block findInst $prefix$name]
        set net [odb::dbNet_create $block $prefix[string map {tielo low tiehi high} $name]]
        foreach iterm [$tie_inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { $iterm connect $net }
        }
        foreach pin $pins {
            lassign $pin member terminal
            [[$block findInst $prefix$member] findITerm $terminal] connect $net
        }
        set_dont_touch [get_nets [$net getName]]
    }
    foreach member $members { set_dont_touch [get_cells $prefix[lindex $member 0]] }
    lappend kept_out [list $place_x $place_y [expr {$place_x + $cluster_width}] [expr {$place_y + $cluster_height}]]
    incr cluster
}
global_connect
puts [format "spares: %d clusters of %d cells, %.2f x %.2f um, on a %.0f x %.0f um grid, %d places without room" \
    $cluster [llength $members] [expr {double($cluster_width) / $dbu}] [expr {double($cluster_height) / $dbu}] \
    {*}$spare_pitch $skipped]
