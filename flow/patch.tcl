# Metal-only patch of the routed top

source flow/libraries.tcl
source flow/clock_report.tcl
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source flow/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch $::env(PATCH_DIR)

# Record each net's pins, to find the nets that the patch touches
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            lappend members [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}
set before [net_pins $block]
set cells_before [llength [$block getInsts]]
set places_before {}
foreach inst [$block getInsts] { dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]] }

# Join each pin of the plan to its net, creating the patch's own nets
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "patch: no instance $name" }
    return $inst
}
proc join_pin {inst pin net_name} {
    set block [ord::get_db_block]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "patch: [$inst getName] has no pin $pin" }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match patch_* $net_name]} { error "patch: no net $net_name for [$inst getName]/$pin" }
        set net [odb::dbNet_create $block $net_name]
    }
    # The spares and their tie nets are held from repair: lift the hold for the edit and put it back after
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
}
set new_flops {}
set handle [open $patch/plan.tsv]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] action name pin net
    switch $action {
        connect { join_pin [find_inst $name] $pin $net }
        register { lappend new_flops [list [find_inst $name] $pin] }
        default { error "patch: unread plan line: $line" }
    }
}
close $handle
puts "patch: plan of $patch/plan.tsv applied, [llength $new_flops] new registers"

# Place of an instance's origin in um
proc place_of {inst} {
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
set fanout_limit 8

# Follow a clock net back to its port; a clock gate on the way makes it gated
proc clock_root {net} {
    set gated 0
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} { return [list [[lindex [$net getBTerms] 0] getName] $gated] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list "" $gated] }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} { return [list "" $gated] }
        set master_name [$master getName]
        if {[string match *gcp* $master_name]} { set gated 1; set input [[$driver getInst] findITerm CLK] } \
        elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} { set input [[$driver getInst] findITerm A] } \
        else { return [list "" $gated] }
        set net [$input getNet]
        if {$net eq "NULL"} { return [list "" $gated] }
    }
    return [list "" $gated]
}

# Scan flops of the layout, leaving out the spares
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}} { lappend scan_flops $inst }
}

# Join each new register's clock to the nearest ungated leaf of sonar_clk with room for one more sink
foreach entry $new_flops {
    lassign $entry flop register
    set here [place_of $flop]
    set best ""
    foreach inst $scan_flops {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [input_count $net] >= $fanout_limit} continue
        set gap [distance $here [place_of $inst]]
        if {$best ne "" && $gap >= [lindex $best 1]} continue
        lassign [clock_root $net] root gated
        if {$root ne "sonar_clk" || $gated} continue
        set best [list $net $gap]
    }
    if {$best eq ""} { error "patch: no ungated sonar_clk leaf with room near [$flop getName]" }
    join_pin $flop CLK [[lindex $best 0] getName]
    puts [format "patch: %s (%s) clocked from %s, %.1f um away, now %d sinks" [$flop getName] $register \
        [[lindex $best 0] getName] [lindex $best 1] [input_count [lindex $best 0]]]
}

# Join each new register's shift enable to the nearest scan_en net with room
foreach entry $new_flops {
    lassign $entry flop register
    set here [place_of $flop]
    set best ""
    foreach inst $scan_flops {
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [input_count $net] >= $fanout_limit} continue
        set gap [distance $here [place_of $inst]]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $net $gap] }
    }
    if {$best eq ""} { error "patch: no scan_en net with room near [$flop getName]" }
    join_pin $flop SCE [[lindex $best 0] getName]
    puts [format "patch: %s shift enable from %s, %.1f um away" [$flop getName] [[lindex $best 0] getName] [lindex $best 1]]
}

# Stitch the new registers into the nearest link of a sonar_clk chain
# A link runs from one flop's Q to the next flop's SCD. Its head must be no synchronizer's first stage, whose output
# must drive nothing but its second stage.
set centre {0 0}
foreach entry $new_flops {
    lassign [place_of [lindex $entry 0]] x y
    set centre [list [expr {[lindex $centre 0] + $x / [llength $new_flops]}] [expr {[lindex $centre 1] + $y / [llength $new_flops]}]]
}
set best ""
foreach inst $scan_flops {
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set head [$net getFirstOutput]
    if {$head eq "NULL" || [[$head getMTerm] getName] ne "Q"} continue
    set head_inst [$head getInst]
    if {[string match spare_* [$head_inst getName]] || [regexp {\.(meta|stage1)\$} [$head_inst getName]]} continue
    lassign [clock_root [[$inst findITerm CLK] getNet]] root gated
    lassign [clock_root [[$head_inst findITerm CLK] getNet]] head_root head_gated
    if {$root ne "sonar_clk" || $head_root ne "sonar_clk"} continue
    set gap [expr {[distance $centre [place_of $inst]] + [distance $centre [place_of $head_inst]]}]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $inst $gap] }
}
if {$best eq ""} { error "patch: no sonar_clk chain link to stitch into" }
set tail [lindex $best 0]
set link [[$tail findITerm SCD] getNet]
set head_inst [[$link getFirstOutput] getInst]

# Order the new registers from the link's head to its tail, nearest first
set order {}
set left $new_flops
set from [place_of $head_inst]
while {[llength $left]} {
    set next [lindex [lsort -real -index 1 [lmap entry $left { list $entry [distance $from [place_of [lindex $entry 0]]] }]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set from [place_of [lindex $next 0]]
}
set feed $link
foreach entry $order {
    set flop [lindex $entry 0]
    join_pin $flop SCD [$feed getName]
    set feed [[$flop findITerm Q] getNet]
}
join_pin $tail SCD [$feed getName]
puts "patch: chain link [$head_inst getName] -> [$tail getName] now runs through [join [lmap entry $order { [lindex $entry 0] getName }] { -> }]"
set chain_file [open $build/reports/patch_chain.txt w]
puts $chain_file "head [$head_inst getName]"
foreach entry $order { puts $chain_file "new [[lindex $entry 0] getName] [lindex $entry 1]" }
puts $chain_file "tail [$tail getName]"
close $chain_file

# Refuse a patch that adds, removes, moves or resizes a cell, or that leaves a net over the fanout limit
if {[llength [$block getInsts]] != $cells_before} { error "patch: the cell count changed" }
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        error "patch: $name was added or moved"
    }
}
set after [net_pins $block]
set touched {}
dict for {name members} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    lappend touched $name
    set net [$block findNet $name]
    if {[$net getFirstOutput] ne "NULL" && [input_count $net] > $fanout_limit} {
        error "patch: $name drives [input_count $net] loads"
    }
}
dict for {name members} $before {
    if {![dict exists $after $name]} { error "patch: net $name was removed" }
}
puts "patch: [expr {[dict size $after] - [dict size $before]}] nets added, [llength $touched] nets touched"
# Take the wires off the touched nets; the next stage routes them anew on the patch's layers
set touched_file [open $build/reports/patch_nets.txt w]
foreach name [lsort $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $touched_file $name
}
close $touched_file
write_db $build/8_patch_open.odb
write_def $build/8_patch_open.def
puts "patch: written $build/8_patch_open.odb"
