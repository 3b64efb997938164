# Floorplan and scan check

source flow/libraries.tcl
source flow/first_stages.tcl
source scripts/spares.tcl
read_db $build/3_place.odb
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set open_items 0

# Read the known misses of this level
# A row is a key and its reason. Keys with a colon belong to the sign-off command and are skipped.
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(\S+)\s*(.*)$} $line -> key reason] || [string match "#*" $key]} continue
        if {[string match "check_floorplan.$level.*" $key] && [string first : $key] < 0} {
            dict set pending $key [string trim $reason]
        }
    }
    close $handle
}
puts "check: [dict size $pending] items of check_floorplan.$level.* listed in signoff/pending"

# Report one item, holding a listed miss open
proc verdict {name ok text} {
    set key check_floorplan.$::level.[string trim [regsub -all {[^a-z0-9]+} [string tolower $name] _] _]
    if {$ok} {
        set state PASS
        if {[dict exists $::pending $key]} { puts "check: note $key passes but is listed in signoff/pending" }
    } elseif {[dict exists $::pending $key]} {
        set state OPEN
        incr ::open_items
        set text "$text (pending: [dict get $::pending $key])"
    } else {
        set state FAIL
        incr ::failures
    }
    puts [format "check: %-4s %-48s %s" $state $key $text]
}

proc microns {value} { expr {double($value) / $::dbu} }

# Area of a union of boxes {x1 y1 x2 y2}, by compressed coordinates
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Sort the instances
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}

# Measure utilization over the core left after macros, partitions and halos
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set kept_out {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getName] eq "channel_slice" ? 0.0 : $halo}]
    lappend kept_out [list [expr {max([microns [$box xMin]] - $margin, [microns [$core xMin]])}] \
        [expr {max([microns [$box yMin]] - $margin, [microns [$core yMin]])}] \
        [expr {min([microns [$box xMax]] + $margin, [microns [$core xMax]])}] \
        [expr {min([microns [$box yMax]] + $margin, [microns [$core yMax]])}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend kept_out [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set free_area [expr {$core_area - [union_area $kept_out]}]
set used [expr {$cell_area / $free_area}]
verdict utilization [expr {$used <= $utilization + 0.10}] \
    [format "%.1f%% placed inside the fixed outline (%.0f um2 of cells over %.0f um2 free), start %.0f%%, at most %.0f%%" \
        [expr {100 * $used}] $cell_area $free_area [expr {100 * $utilization}] [expr {100 * ($utilization + 0.10)}]]

# Hold the die to the outline fixed at RTL freeze
lassign $die_size fixed_width fixed_height
verdict outline [expr {abs($die_width - $fixed_width) < 0.001 && abs($die_height - $fixed_height) < 0.001}] \
    [format "die %.2f x %.2f um, fixed %.2f x %.2f um" $die_width $die_height $fixed_width $fixed_height]

# Keep cells out of macro halos
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getName] eq "channel_slice" ? 0 : round($halo * $dbu) - 1}]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        set other [$cell getBBox]
        if {[$other xMax] > $x1 && [$other xMin] < $x2 && [$other yMax] > $y1 && [$other yMin] < $y2} { incr intruders }
    }
}
verdict halos [expr {$intruders == 0}] "$intruders cells inside a macro or its ${halo} um halo"

# Find the edge of a port
proc port_edge {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { return missing }
    set box [$port getBBox]
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= [$::die yMax]} { return north }
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= [$::die xMax]} { return east }
    return inside
}

proc port_center {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc check_edge {edge patterns} {
    set wrong {}
    foreach port [$::block getBTerms] {
        set name [$port getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [port_edge $name] ne $edge} { lappend wrong $name }
        }
    }
    verdict "pins $edge" [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? "off the $edge edge: [lrange $wrong 0 4]" : "all on the $edge edge"}]
}

proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc orientation_of {pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Check the chains from each scan input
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

# Follow a net through repair buffers to the scan inputs that it feeds
proc scan_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set name [[$pin getMTerm] getName]
        if {$name eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            lappend loads {*}[scan_loads [$output getNet]]
        }
    }
    return $loads
}

proc check_chains {first last} {
    set chains 0
    set mixed 0
    set ends 0
    set stitched 0
    for {set index $first} {$index <= $last} {incr index} {
        set port [$::block findBTerm "scan_in\[$index\]"]
        if {$port eq "NULL"} continue
        set loads [scan_loads [$port getNet]]
        if {[llength $loads] != 1} continue
        set flop [lindex $loads 0]
        set clocks {}
        set previous ""
        while {$flop ne ""} {
            incr stitched
            lappend clocks [clock_port [$flop findITerm CLK]]
            set previous $flop
            set next [scan_loads [[$flop findITerm Q] getNet]]
            set flop [expr {[llength $next] == 1 ? [lindex $next 0] : ""}]
        }
        incr chains
        if {[llength [lsort -unique $clocks]] > 1} { incr mixed }
        if {[first_stage $previous {apply {{flop} { clock_port [$flop findITerm CLK] }}}]} { incr ends }
    }
    list $chains $mixed $ends $stitched
}

# Count the scan flops, with the spares apart
# A cell named as a spare but wired into the design counts as a design cell, and fails the spares item below.
set flop_count 0
set spares {}
set false_spares {}
foreach inst $cells {
    if {[string match spare_* [$inst getName]]} {
        if {[spare_cell $inst] && [regexp {^spare_\d+_} [$inst getName]]} {
            lappend spares $inst
            continue
        }
        lappend false_spares [$inst getName]
    }
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { incr flop_count }
}
set spare_flops [llength [lmap inst $spares { if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue; set inst }]]
set plain_flops 0
foreach inst $cells {
    if {[string match "sg13g2_dfrbp*" [[$inst getMaster] getName]]} { incr plain_flops }
}

# Read the limits of the level
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $text -> limit_supply_layer

if {$level eq "channel_slice"} {

    # Pin sides
    check_edge south {sonar_clk sonar_rst_n elem_*}
    check_edge north {cfg_* out_* status_* scan_*}

    # History SRAM orientation, pins facing inward
    set strips [orientation_of RM_IHPSG13_1P_512x64_c2_bm_bist]
    set wrong 0
    foreach inst $strips {
        set center [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set expected [expr {$center < [$die xMax] / 2 ? "R90" : "R270"}]
        if {[$inst getOrient] ne $expected} { incr wrong }
    }
    verdict orientation [expr {[llength $strips] == 2 && $wrong == 0}] "[llength $strips] history SRAMs, $wrong not facing inward"

    # Chains
    lassign [check_chains 0 3] chains mixed ends stitched
    verdict chains [expr {$chains == $chain_count && $mixed == 0 && $ends == 0 && $stitched == $flop_count && $plain_flops == 0}] \
        "$chains chains, $stitched of $flop_count scan flops stitched, $plain_flops plain flops, $mixed mixing clocks, $ends ending on a first stage, $spare_flops spare flops apart"

} else {

    # Outline
    set aspect [expr {$die_width / $die_height}]
    set area [expr {$die_width * $die_height / 1e6}]
    verdict aspect [expr {$aspect >= 1.3 && $aspect <= 1.6}] [format "%.3f (%.1f x %.1f um)" $aspect $die_width $die_height]
    verdict "die area" [expr {$area <= 7.0}] [format "%.2f mm2, at most 7" $area]

    # Pin sides
    check_edge south {elem*}
    check_edge north {video_*}
    check_edge west {pt_in_* ahb_* fabric_irq sonar_clk fabric_clk sonar_rst_n scan_*}
    check_edge east {pt_out_*}

    # Pass-through order and heights
    set wrong 0
    set previous -1
    foreach in [concat pt_in_valid [bits pt_in_side 16] [bits pt_in_data 128]] \
            out [concat pt_out_valid [bits pt_out_side 16] [bits pt_out_data 128]] {
        set y [lindex [port_center $in] 1]
        if {$y <= $previous || $y != [lindex [port_center $out] 1]} { incr wrong }
        set previous $y
    }
    verdict "pass-through order" [expr {$wrong == 0}] "$wrong of 145 bits out of order or at unlike heights"

    # Slices in a row, R0, slice order, plain channels, on the port strip along the south edge
    set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [orientation_of channel_slice]]
    set strip [expr {[info exists port_rows] ? round(($port_rows * 3.78 + 1.0) * $dbu) : 0}]
    set wrong 0
    set widest 0.0
    set previous ""
    foreach inst $slices {
        if {[$inst getOrient] ne "R0" || [[$inst getBBox] yMin] != [$core yMin] + $strip} { incr wrong }
        if {$previous ne ""} {
            set gap [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
            if {$gap < 0} { incr wrong }
            set widest [expr {max($widest, $gap)}]
        }
        set previous $inst
    }
    verdict slices [expr {[llength $slices] == 4 && $wrong == 0}] "[llength $slices] slices, $wrong out of row, order or R0"
    verdict channels [expr {$widest <= 25.0}] [format "widest channel between slices %.2f um, at most 25" $widest]

    # Element pins straight below their slice's pins
    set wrong 0
    foreach inst $slices index {0 1 2 3} {
        set origin [lindex [$inst getLocation] 0]
        foreach pin [concat elem_valid [bits elem_data 16]] {
            set box [[[$inst getMaster] findMTerm $pin] getBBox]
            set x [expr {$origin + ([$box xMin] + [$box xMax]) / 2}]
            if {abs([lindex [port_center [string map [list elem_ elem${index}_] $pin]] 0] - $x) > $dbu} { incr wrong }
        }
    }
    verdict "element pins" [expr {$wrong == 0}] "$wrong of 68 not below their slice pin"

    # Tile banks facing the logic channel
    set banks [orientation_of RM_IHPSG13_1P_512x64_c2_bm_bist]
    set middle 0.0
    foreach inst $banks {
        set middle [expr {$middle + ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0 / [llength $banks]}]
    }
    set wrong 0
    set south_row 0
    foreach inst $banks {
        set box [$inst getBBox]
        if {([$box yMin] + [$box yMax]) / 2 < $middle} {
            incr south_row
            if {[$inst getOrient] ne "MX"} { incr wrong }
        } elseif {[$inst getOrient] ne "R0"} { incr wrong }
    }
    verdict orientation [expr {[llength $banks] == 8 && $south_row == 4 && $wrong == 0}] \
        "[llength $banks] banks, $south_row in the south row, $wrong not facing the channel"

    # Chains of the top's own registers
    lassign [check_chains 16 19] chains mixed ends stitched
    verdict chains [expr {$chains == $chain_count + 1 && $mixed == 0 && $ends == 0 && $stitched == $flop_count && $plain_flops == 0}] \
        "$chains chains, $stitched of $flop_count scan flops stitched, $plain_flops plain flops, $mixed mixing clocks, $ends ending on a first stage, $spare_flops spare flops apart"
}

# Spares in whole clusters, clear of the hardened blocks and the strip under them
set clusters [dict create]
foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { dict incr clusters $cluster }
}
set cluster_size [tcl::mathop::+ 0 {*}[lmap {kind cell count} $spare_cells { set count }]]
set incomplete [llength [lmap {cluster size} $clusters { if {$size == $cluster_size} continue; set cluster }]]
set band 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ni $memories} { set band [expr {max($band, [[$inst getBBox] yMax])}] }
}
set low [llength [lmap inst $spares { if {[[$inst getBBox] yMin] >= $band} continue; set inst }]]
verdict spares [expr {[dict size $clusters] > 0 && $incomplete == 0 && [llength $false_spares] == 0 && $low == 0}] \
    "[llength $spares] cells in [dict size $clusters] clusters of $cluster_size and their tie cells, $incomplete incomplete,\
 $low below the top of the hardened blocks, [llength $false_spares] named spare but wired into the design\
 [lrange $false_spares 0 4]"

# Follow scan_en through buffers to the clock gates
proc enable_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        set inst [$pin getInst]
        set type [[$inst getMaster] getName]
        if {$type eq "sg13g2_slgcp_1" && [[$pin getMTerm] getName] eq "SCE"} {
            lappend loads $inst
        } elseif {[string match "sg13g2_buf_*" $type]} {
            lappend loads {*}[enable_loads [[$inst findITerm X] getNet]]
        }
    }
    return $loads
}

set gates 0
foreach inst $cells {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { incr gates }
}
set reached [llength [lsort -unique [enable_loads [[$block findBTerm scan_en] getNet]]]]
verdict "clock gates" [expr {$reached == $gates}] "scan_en reaches the test enable of $reached of $gates clock gates"

# Routing layers against the limits
verdict "routing layers" [expr {$max_layer eq $limit_layer}] "signals up to $max_layer, limit $limit_layer"
set supply_layers {}
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {$supply_layers eq [list $limit_supply_layer]}] "on $supply_layers, limit $limit_supply_layer"

puts "check: $failures failed, $open_items open"
exit [expr {$failures ? 1 : 0}]
