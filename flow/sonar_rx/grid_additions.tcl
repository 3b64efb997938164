# Port strip rail ties

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal1 [$tech findLayer Metal1]
set metal4 [$tech findLayer Metal4]

# Find the slices and the lower edge of their row
set slices {}
set slice_bottom ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "channel_slice"} continue
    lappend slices $inst
    set bottom [[$inst getBBox] yMin]
    if {$slice_bottom eq "" || $bottom < $slice_bottom} { set slice_bottom $bottom }
}
if {$slice_bottom eq ""} { error "grid: no slice found" }

# Mark the columns of the element wires
# Ties keep 10 um clear of every signal pin on a slice's lower edge and on the die's lower edge, so that the wires
# between them and the port buffers keep Metal2 to Metal4 to themselves.
set clearance [expr {round(10.0 * $dbu)}]
set columns {}
foreach inst $slices {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box yMin] == $slice_bottom} { lappend columns [list [$box xMin] [$box xMax]] }
    }
}
set die_bottom [[$block getDieArea] yMin]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    if {[$box yMin] == $die_bottom} { lappend columns [list [$box xMin] [$box xMax]] }
}

# Collect the strip's rails and the vias on them
# A rail lies wholly below the slices, and a via belongs to the rail that holds its origin.
set rails {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set boxes {}
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] > $slice_bottom} continue
            if {[$box isVia]} {
                if {[$box getBlockVia] ne "NULL"} { lappend vias $box }
            } elseif {[$box getTechLayer] eq $metal1} {
                lappend boxes $box
            }
        }
    }
    foreach box $boxes {
        set on_rail {}
        foreach via $vias {
            lassign [$via getViaXY] x y
            if {$y >= [$box yMin] && $y <= [$box yMax] && $x >= [$box xMin] && $x <= [$box xMax]} { lappend on_rail $via }
        }
        lappend rails [list [$box yMin] $net_name $box $on_rail]
    }
}
set rails [lsort -integer -index 0 $rails]
if {[llength $rails] < 2} { error "grid: found [llength $rails] Metal1 rails under the slices" }

# Tie the rail along the slices to the next rail of its net below it
# The slices obstruct Metal1 to TopMetal1 and stand 1 um above this rail. TopMetal1 straps keep their spacing from
# the slices and end about 3.3 um short of it, so without ties it is fed only where a strap comes down a channel
# between slices. The lower three vias of each stack that a strap drops onto the lower rail are copied onto the upper
# rail, and a Metal4 bar joins the two stacks, so the upper rail shares the lower rail's feeds from TopMetal2. Metal2
# and Metal3 stay free for the pins of the cells under the bar.
set top_y [lindex $rails end 0]
set top_net [lindex $rails end 1]
set upper {}
set lower {}
foreach rail $rails {
    lassign $rail y net_name
    if {$net_name ne $top_net} continue
    if {$y == $top_y} {
        lappend upper $rail
    } elseif {$lower eq "" || $y > [lindex $lower 0 0]} {
        set lower [list $rail]
    } elseif {$y == [lindex $lower 0 0]} {
        lappend lower $rail
    }
}
if {$lower eq ""} {
    error "grid: the port strip needs two rows or more, since its upper $top_net rail has no rail of its net below it"
}
set ties 0
foreach rail $lower {
    set lower_box [lindex $rail 2]
    set lower_vias [lindex $rail 3]

    # Group the lower rail's vias into stacks by their origin
    set stacks [dict create]
    foreach via $lower_vias {
        lassign [$via getViaXY] x y
        dict set stacks $x [[[$via getBlockVia] getBottomLayer] getName] $via
    }
    dict for {x stack} $stacks {
        if {![dict exists $stack Metal1] || ![dict exists $stack Metal2] || ![dict exists $stack Metal3]} continue
        set pad [dict get $stack Metal3]

        # Keep clear of the element wires
        set clear 1
        foreach column $columns {
            lassign $column low high
            if {[$pad xMin] < $high + $clearance && [$pad xMax] > $low - $clearance} { set clear 0 }
        }
        if {!$clear} continue

        # Find the upper rail above the stack, unless a strap feeds it there already
        set target ""
        foreach upper_rail $upper {
            set box [lindex $upper_rail 2]
            set vias [lindex $upper_rail 3]
            if {$x < [$box xMin] || $x > [$box xMax]} continue
            set target $box
            foreach via $vias {
                if {[$via xMax] > [$pad xMin] && [$via xMin] < [$pad xMax]} { set target "" }
            }
        }
        if {$target eq ""} continue

        set rise [expr {([$target yMin] + [$target yMax]) / 2 - ([$lower_box yMin] + [$lower_box yMax]) / 2}]
        set swire [$target getSWire]
        foreach layer {Metal1 Metal2 Metal3} {
            set via [dict get $stack $layer]
            lassign [$via getViaXY] via_x via_y
            odb::dbSBox_create $swire [$via getBlockVia] $via_x [expr {$via_y + $rise}] STRIPE
        }
        odb::dbSBox_create $swire $metal4 [$pad xMin] [$pad yMin] [$pad xMax] [expr {[$pad yMax] + $rise}] STRIPE
        incr ties
    }
}
puts "grid: $ties ties from the strip's upper $top_net rail to the one below"

# Report the longest stretch of each strip rail without a via
# A stretch at the end of a rail counts whole, since the rail is fed from one side only there.
foreach rail $rails {
    lassign $rail y net_name box
    set feeds {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach via [$swire getWires] {
            if {![$via isVia] || [$via getBlockVia] eq "NULL"} continue
            if {[[[$via getBlockVia] getBottomLayer] getName] ne "Metal1"} continue
            lassign [$via getViaXY] via_x via_y
            if {$via_y >= [$box yMin] && $via_y <= [$box yMax] && $via_x >= [$box xMin] && $via_x <= [$box xMax]} {
                lappend feeds $via_x
            }
        }
    }
    set longest 0
    set previous [$box xMin]
    foreach x [concat [lsort -integer $feeds] [list [$box xMax]]] {
        set longest [expr {max($longest, $x - $previous)}]
        set previous $x
    }
    puts [format "grid: strip rail %s at y = %.2f um, %d vias, longest stretch without one %.1f um" \
        $net_name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [llength $feeds] [expr {double($longest) / $dbu}]]
}
