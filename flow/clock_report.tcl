# Clock tree reports

# Find the SRAMs
proc memory_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::memories} { lappend found $inst }
    }
    return $found
}

# Tell a hardened partition from an SRAM, since both are blocks
proc is_partition {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] && [$master getName] ni $::memories}
}

# Read the rising arrival at a pin, midway between early and late
proc rise_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(sonar_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

# Find the worst hold slack at a set of pins, in ns
proc worst_hold {pins scene} {
    with_output_to_variable text [list report_checks -path_delay min -to $pins -scenes $scene \
        -group_path_count 1 -format json]
    json_worst $text
}

# Find the worst slack of a JSON path report, in ns
proc json_worst {text} {
    set worst ""
    foreach {-> slack} [regexp -all -inline {"slack": ([-0-9.e+]+)} $text] {
        set slack [expr {$slack * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# List the clock pins of the registers that an SRAM's read data goes into
proc capture_clock_pins {sram} {
    set name [$sram getName]
    set pins {}
    foreach cell [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { lappend pins $pin }
    }
    return $pins
}

# Report the SRAM clock advance and the hold slack at the SRAM inputs
proc report_memory_timing {srams scenes} {
    puts "SRAM clock advance (ns): arrival at the SRAM clock pin against the mean of the registers"
    puts [format "%-20s %-6s %9s %9s %9s %9s %9s" memory corner sram registers captures advance capture_gap]
    foreach scene $scenes {
        set mean [mean_clock_arrival sonar_clk $scene]
        foreach sram $srams {
            set name [$sram getName]
            set arrival [rise_arrival [get_pins $name/A_CLK] $scene]
            set captures [lmap pin [capture_clock_pins $sram] { rise_arrival $pin $scene }]
            set capture_mean [expr {[tcl::mathop::+ {*}$captures] / max(1, [llength $captures])}]
            puts [format "%-20s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f" $name $scene $arrival $mean $capture_mean \
                [expr {$mean - $arrival}] [expr {$capture_mean - $arrival}]]
        }
    }
    puts ""
    puts "Worst hold slack at the SRAM inputs (ns)"
    puts [format "%-20s %-8s %9s %9s" memory pins {*}$scenes]
    foreach sram $srams {
        set name [$sram getName]
        foreach {group pattern} {data A_DIN* mask A_BM* address A_ADDR* control {A_MEN A_WEN A_REN}} {
            set pins [get_pins [lmap bus $pattern { string cat $name/ $bus }]]
            puts [format "%-20s %-8s %9s %9s" $name $group {*}[lmap scene $scenes {
                set slack [worst_hold $pins $scene]
                expr {$slack eq "" ? "constant" : [format %.3f $slack]}
            }]]
        }
    }
}

# Report how far the registers at the ports lie from the mean arrival
proc report_port_registers {scenes} {
    set inputs [lsearch -all -inline -not [lmap port [all_inputs] { get_full_name $port }] sonar_clk]
    set registers {}
    foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat] {
        dict set registers [get_full_name $inst] 1
    }
    foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
        dict set registers [get_full_name $inst] 1
    }
    set clock_pins {}
    foreach name [dict keys $registers] {
        set clock [get_pins -quiet $name/CLK]
        if {[llength $clock]} { lappend clock_pins $clock }
    }
    puts "Registers at the ports against the mean arrival (ns)"
    puts [format "%-6s %9s %9s %9s %9s %6s" corner mean earliest latest worst_gap count]
    foreach scene $scenes {
        set mean [mean_clock_arrival sonar_clk $scene]
        set arrivals [lsearch -all -inline -not [lmap pin $clock_pins { rise_arrival $pin $scene }] {}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts [format "%-6s %9.3f %9.3f %9.3f %9.3f %6d" $scene $mean $earliest $latest \
            [expr {max($mean - $earliest, $latest - $mean)}] [llength $arrivals]]
    }
}

# Read a hardened block's mean register latency behind its clock pin, in ns
# The block's finish stage writes it for each corner; the timing view gives only the earliest and latest register.
proc partition_latency {master scene} {
    set file [open build/$master/final/${master}_$scene.latency]
    set latency [string trim [read $file]]
    close $file
    if {![string is double -strict $latency]} { error "no latency of $master at $scene" }
    return $latency
}

# List the clock pins of the registers that face a hardened block
proc facing_clock_pins {inst} {
    set name [$inst getName]
    set inputs [get_pins -quiet $name/* -filter "direction == input"]
    set outputs [get_pins -quiet $name/* -filter "direction == output"]
    set facing {}
    foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin]} { dict set facing [get_full_name $pin] $pin }
    }
    dict values $facing
}

# Measure a hardened block's clock at one corner against the registers that face it
# A block's registers see the clock at its pin plus their mean latency behind it.
# The result is the pin's arrival, the mean latency behind it, the mean of the facing registers and their count.
proc partition_clock {inst facing scene} {
    set clock [get_pins [$inst getName]/sonar_clk]
    set arrival [rise_arrival $clock $scene]
    set insertion [partition_latency [[$inst getMaster] getName] $scene]
    set arrivals [lsearch -all -inline -not [lmap pin $facing { rise_arrival $pin $scene }] {}]
    list $arrival $insertion [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}] [llength $arrivals]
}

# Report each hardened block's clock against the registers that face it
proc report_block_clocks {scenes} {
    puts "Hardened block clocks (ns): registers behind the clock pin against the registers that face the block"
    puts [format "%-10s %-6s %9s %9s %9s %9s %9s %6s" block corner pin latency registers facing gap count]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_partition $inst]} continue
        set facing [facing_clock_pins $inst]
        foreach scene $scenes {
            lassign [partition_clock $inst $facing $scene] arrival insertion mean count
            puts [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f %9.3f %6d" [$inst getName] $scene $arrival $insertion \
                [expr {$arrival + $insertion}] $mean [expr {$arrival + $insertion - $mean}] $count]
        }
    }
}

# Write the slack, path, clock and SRAM reports of a stage
proc write_stage_reports {stage srams} {
    global build timing_corners
    file mkdir $build/reports
    report_design_area
    report_clock_latency -digits 3 > $build/reports/${stage}_latency.rpt
    report_clock_skew -digits 3 >> $build/reports/${stage}_latency.rpt
    with_output_to_variable memory_report [list report_memory_timing $srams $timing_corners]
    with_output_to_variable port_report [list report_port_registers $timing_corners]
    with_output_to_variable block_report [list report_block_clocks $timing_corners]
    set summary [open $build/reports/${stage}_clocks.rpt w]
    puts $summary "$memory_report\n$port_report\n$block_report"
    close $summary
    puts "$memory_report\n$port_report\n$block_report"
    foreach scene $timing_corners {
        report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 3 > $build/reports/${stage}_paths_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 3 > $build/reports/${stage}_hold_$scene.rpt
        with_output_to_variable setup [list report_checks -path_delay max -scenes $scene -group_path_count 1 -format json]
        with_output_to_variable hold [list report_checks -path_delay min -scenes $scene -group_path_count 1 -format json]
        puts [format "%s: %s worst setup %.3f ns, worst hold %.3f ns" $stage $scene [json_worst $setup] [json_worst $hold]]
    }
    report_worst_slack -max -digits 3 > $build/reports/${stage}_slack.rpt
    report_tns -digits 3 >> $build/reports/${stage}_slack.rpt
    report_worst_slack -min -digits 3 >> $build/reports/${stage}_slack.rpt
    report_tns -min -digits 3 >> $build/reports/${stage}_slack.rpt
    report_design_area >> $build/reports/${stage}_slack.rpt
}
