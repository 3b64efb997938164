# Flat timing of both levels

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat_timing"}]
file mkdir $out
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Stop a run that cannot be judged
proc give_up {text} {
    puts "flat_timing: cannot run: $text"
    exit 2
}
if {![info exists cell_corner($corner)]} { give_up "no corner $corner" }

# Print a report file
proc show {path} {
    set handle [open $path]
    puts [read $handle]
    close $handle
}

# Pick a file from the environment or its default
# A path may name the corner as {corner}, for parasitics extracted at each corner.
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    set path [string map [list "{corner}" $::cell_corner($::corner)] $path]
    if {![file readable $path]} { give_up "$variable $path is missing" }
    return $path
}

# Write the top's netlist and estimated wires from a routed database
# This serves until the top has extracted parasitics, and the session ends after the estimate.
if {[info exists ::env(ESTIMATE_FROM)]} {
    set ::env(LEVEL) sonar_rx
    source flow/libraries.tcl
    read_db [input_file ESTIMATE_FROM ""]
    read_sdc constraints/sonar_rx_func.sdc
    source flow/wires.tcl
    estimate_parasitics -global_routing -spef_file $out/sonar_rx_estimated.spef
    write_verilog $out/sonar_rx_estimated.v
    puts "flat_timing: wrote $out/sonar_rx_estimated.v and $out/sonar_rx_estimated.spef"
    exit 0
}

# Find both levels' netlists and parasitics
set top_netlist [input_file TOP_NETLIST build/sonar_rx/final/sonar_rx.v]
set top_spef [input_file TOP_SPEF build/sonar_rx/final/sonar_rx_$corner.spef]
set slice_netlist [input_file SLICE_NETLIST build/channel_slice/final/channel_slice.v]
set slice_spef [input_file SLICE_SPEF build/channel_slice/final/channel_slice_$corner.spef]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Name the items by the parasitics read
# Items on the flow's own extraction carry the word flow, so that a miss listed for them leaves sign-off's wires judged.
set variant [expr {[info exists ::env(TOP_SPEF)] ? "" : "flow."}]
set stem $out/${mode}_$corner
set started [clock seconds]
puts "flat_timing: $mode mode at the $corner corner"

# Read one corner's libraries
# Each session times one corner, because a session with several mixes their clock latencies.
# The cells' Liberty is the one that sign-off reads, the open flow platform's copy. The kit's later revision gives
# input capacitance as a range, and the timer's use of its upper end cost a slice path 0.19 ns against sign-off.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}

# Link both levels
# One slice netlist serves all four instances.
foreach netlist [list $top_netlist $slice_netlist] {
    if {[catch {read_verilog $netlist} error]} { give_up "$netlist does not read: $error" }
}
if {[catch {link_design sonar_rx} linked] || !$linked} { give_up "sonar_rx does not link: $linked" }
foreach slice $slices {
    set inside [llength [get_cells -quiet $slice/*]]
    if {!$inside} { give_up "$slice is not linked to the slice netlist" }
    puts "flat_timing: $slice holds $inside cells of [get_property [get_cells $slice] ref_name]"
}

# Read both levels' parasitics
proc read_parasitics {} {
    read_spef $::top_spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_spef
    }
}
read_parasitics

# Read the mode's constraints
# The port budgets take their reference register from the extracted clock tree, and the output loads
# that the constraints set are timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/sonar_rx_$mode.sdc
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "flat_timing: applying $::env(CASE)"
    source $::env(CASE)
}
set_propagated_clock [all_clocks]
read_parasitics

# Find whether a driver has loads
proc has_loads {name} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] > 0}
}

# Count unannotated loaded nets
# A driver with no load, such as an unused SRAM output, has no wire and is left out.
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
set handle [open $stem.annotation.rpt]
set annotation [read $handle]
close $handle
if {![regexp {Found \d+} $annotation]} { give_up "no parasitic annotation report" }
set unannotated 0
set unloaded 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    if {[has_loads $driver]} {
        incr unannotated
        if {$unannotated <= 10} { puts "flat_timing: no parasitics on the net of $driver" }
    } else {
        incr unloaded
    }
}
puts "flat_timing: $unannotated loaded nets lack parasitics, $unloaded unloaded drivers left out"

# Read listed misses
# Keys with a colon belong to the sign-off command and are skipped.
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {![regexp {^\s*(\S+)\s*(.*)$} $line -> key reason] || [string match "#*" $key]} continue
        if {[string match "flat_timing.*" $key] && [string first : $key] < 0} {
            dict set pending $key [string trim $reason]
        }
    }
    close $handle
}

# Judge one item
# A miss that signoff/pending lists, by name or pattern, is held open rather than failed.
set failures 0
set open_items 0
proc verdict {key ok text} {
    set listed ""
    foreach pattern [dict keys $::pending] {
        if {[string match $pattern $key]} { set listed $pattern }
    }
    if {$ok} {
        set state PASS
    } elseif {$listed ne ""} {
        set state OPEN
        incr ::open_items
        set text "$text (pending: [dict get $::pending $listed])"
    } else {
        set state FAIL
        incr ::failures
    }
    puts [format "flat_timing: %-4s %-34s %s" $state $key $text]
}

# Format a slack
proc ns {value} {
    if {$value eq "" || abs($value) > 1e20} { return "none" }
    format %.3f $value
}

# Find a selection's worst slack
proc worst_of {path_delay args} {
    with_output_to_variable text [list report_checks -path_delay $path_delay {*}$args -group_path_count 1 -format json]
    set worst ""
    foreach {-> slack} [regexp -all -inline {"slack": ([-0-9.e+]+)} $text] {
        set slack [expr {$slack * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Check clock periods
array set periods {func {sonar_clk 7.692 fabric_clk 20.0} scan {sonar_clk 40.0 fabric_clk 40.0}}
foreach {clock target} $periods($mode) {
    set period [get_property [get_clocks $clock] period]
    verdict flat_timing.$variant$mode.period.$clock [expr {$period <= $target + 1e-6}] "period [format %.3f $period] ns, target $target ns"
}

# Write path reports
puts "flat_timing: timing the design"
report_checks -path_delay max -group_path_count 20 -digits 3 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 > $stem.hold.rpt

# Report each timing target
# Each target lists its selections of paths, and its slack is the worst of them.
set targets(func) {
    "sonar_clk, 130 MHz"          {{-path_group sonar_clk}}
    "fabric_clk, 50 MHz"          {{-path_group fabric_clk}}
    "elements in, 3.5 ns"         {{-from {elem*_valid elem*_data[*]}}}
    "video_tready in, 4.2 ns"     {{-from video_tready}}
    "video out, 4.2 ns"           {{-to {video_tdata[*] video_tvalid video_tlast video_tuser[*]}}}
    "pass-through in, 3.85 ns"    {{-from pt_in_*}}
    "pass-through out, 3.85 ns"   {{-to pt_out_*}}
    "AHB-Lite in, 8 ns"           {{-from ahb_*}}
    "AHB-Lite out, 8 ns"          {{-to {ahb_hreadyout ahb_hrdata[*] ahb_hresp fabric_irq}}}
    "scan ports in func"          {{-from scan_in*} {-to scan_out*}}
}
set targets(scan) {
    "sonar_clk, 25 MHz shift"     {{-path_group sonar_clk}}
    "fabric_clk, 25 MHz shift"    {{-path_group fabric_clk}}
    "inputs, 10 ns"               {{-from {elem* video_tready pt_in_* ahb_* scan_in*}}}
    "outputs, 10 ns"              {{-to {video_tdata[*] video_tvalid video_tlast video_tuser[*] pt_out_* ahb_hreadyout ahb_hrdata[*] ahb_hresp fabric_irq scan_out*}}}
}
set report [open $stem.targets.rpt w]
puts $report [format "%-30s %10s %10s" target setup_ns hold_ns]
foreach {name selections} $targets($mode) {
    set setup {}
    set hold {}
    foreach selection $selections {
        lassign $selection option pattern
        set objects [expr {$option eq "-path_group" ? $pattern : [get_ports $pattern]}]
        lappend setup [worst_of max $option $objects]
        lappend hold [worst_of min $option $objects]
    }
    set setup [lsearch -all -inline -not $setup ""]
    set hold [lsearch -all -inline -not $hold ""]
    puts $report [format "%-30s %10s %10s" $name \
        [ns [expr {[llength $setup] ? [tcl::mathfunc::min {*}$setup] : ""}]] \
        [ns [expr {[llength $hold] ? [tcl::mathfunc::min {*}$hold] : ""}]]]
}
close $report
show $stem.targets.rpt

# Judge setup and hold
set setup_worst [worst_slack -max]
set setup_total [total_negative_slack -max]
set hold_worst [worst_slack -min]
set hold_total [total_negative_slack -min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
verdict flat_timing.$variant$mode.$corner.setup [expr {$setup_worst >= 0}] \
    "WNS [ns $setup_worst] ns, TNS [ns $setup_total] ns, $setup_violations violating endpoints"
verdict flat_timing.$variant$mode.$corner.hold [expr {$hold_worst >= 0}] \
    "worst [ns $hold_worst] ns, total [ns $hold_total] ns, $hold_violations violating endpoints"
verdict flat_timing.$variant$mode.$corner.parasitics [expr {$unannotated == 0}] "$unannotated unannotated nets"

# Find an instance's level
proc level_of {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::slices ? $head : "top"}
}

# Read a pin's clock arrival
# It is taken midway between early and late, as the port budgets take it.
proc arrival_at {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e20} { return "" }
    expr {($early + $late) / 2}
}

# Read every register's arrival
puts "flat_timing: reading the clock arrival at every register"
set arrivals [dict create]
set register_arrival [dict create]
set listing [open $stem.arrivals.txt w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set time [arrival_at $pin]
    if {$time eq ""} continue
    set name [get_full_name $cell]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    dict lappend arrivals [list [level_of $name] $clock] $time
    dict set register_arrival $name $time
    puts $listing [format "%-8s %-10s %8.3f %s" [level_of $name] $clock $time $name]
}
close $listing

# Summarize insertion delay and skew
set report [open $stem.clocks.rpt w]
puts $report "Clock arrival at the registers (ns), midway between early and late"
puts $report [format "%-9s %-11s %8s %9s %9s %9s %9s" level clock registers earliest mean latest skew]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 1 }]] {
    set everything {}
    foreach level [concat top $slices] {
        if {![dict exists $arrivals [list $level $clock]]} continue
        set times [dict get $arrivals [list $level $clock]]
        lappend everything {*}$times
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        puts $report [format "%-9s %-11s %8d %9.3f %9.3f %9.3f %9.3f" $level $clock [llength $times] $earliest \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest [expr {$latest - $earliest}]]
    }
    set earliest [tcl::mathfunc::min {*}$everything]
    set latest [tcl::mathfunc::max {*}$everything]
    puts $report [format "%-9s %-11s %8d %9.3f %9.3f %9.3f %9.3f" "all" $clock [llength $everything] $earliest \
        [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}] $latest [expr {$latest - $earliest}]]
}

# Compare link and port registers
# The slice budgets keep 0.3 ns for skew between the top's tree and the slice's.
set link_skew 0.3
set notes {}
puts $report ""
puts $report "Link registers of the top against the port registers of each slice (ns)"
puts $report [format "%-9s %6s %9s %6s %9s %9s %9s" slice links mean ports mean gap spread]
foreach slice $slices {
    set index [string index $slice end]
    set links {}
    dict for {name time} $register_arrival {
        if {[string match "u_link$index.*" $name]} { lappend links $time }
    }
    set inputs [get_pins -quiet [list $slice/cfg_*]]
    set outputs [get_pins -quiet [list $slice/out_* $slice/status_*]]
    set names {}
    foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] { lappend names [get_full_name $cell] }
    foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] { lappend names [get_full_name $cell] }
    set ports {}
    foreach name [lsort -unique $names] {
        if {[dict exists $register_arrival $name] && [string match "$slice/*" $name]} { lappend ports [dict get $register_arrival $name] }
    }
    if {![llength $links] || ![llength $ports]} {
        puts $report [format "%-9s %6d %9s %6d %9s" $slice [llength $links] - [llength $ports] -]
        continue
    }
    set link_mean [expr {[tcl::mathop::+ {*}$links] / [llength $links]}]
    set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
    set both [concat $links $ports]
    set gap [expr {$port_mean - $link_mean}]
    puts $report [format "%-9s %6d %9.3f %6d %9.3f %9.3f %9.3f" $slice [llength $links] $link_mean [llength $ports] \
        $port_mean $gap [expr {[tcl::mathfunc::max {*}$both] - [tcl::mathfunc::min {*}$both]}]]

    # Note a gap beyond the skew that the slice budgets allow between the two trees
    if {abs($gap) > $link_skew} {
        lappend notes [format "%s port registers are %.3f ns from the top's link registers, over the %.1f ns that the budgets allow" \
            $slice $gap $link_skew]
    }
}

# Report SRAM clock advance
# The advance counts from the mean of the SRAM's own level, and the capture gap from the registers on its read data.
puts $report ""
puts $report "SRAM clock advance (ns)"
puts $report [format "%-36s %9s %9s %9s %9s %9s" memory sram level_mean advance captures capture_gap]
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    set time [arrival_at $clock_pin]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set key [list [level_of $name] $clock]
    if {$time eq "" || ![dict exists $arrivals $key]} {
        puts $report [format "%-36s %9s" $name "no clock"]
        continue
    }
    set level_times [dict get $arrivals $key]
    set level_mean [expr {[tcl::mathop::+ {*}$level_times] / [llength $level_times]}]

    # Find the capture registers, and count the read data pins that reach them through other cells
    set captures {}
    set indirect 0
    foreach data [get_pins $name/A_DOUT*] {
        set net [get_nets -quiet -of_objects $data]
        if {![llength $net]} continue
        set direct 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![dict exists $register_arrival [get_full_name [get_cells -of_objects $load]]]} { set direct 0 }
        }
        if {!$direct} { incr indirect }
        foreach cell [get_fanout -from $data -endpoints_only -only_cells -flat] {
            set owner [get_full_name $cell]
            if {[dict exists $register_arrival $owner]} { lappend captures [dict get $register_arrival $owner] }
        }
    }
    if {$indirect} {
        lappend notes "$name reaches its capture registers through another cell on $indirect read data pins"
    }
    if {[llength $captures]} {
        set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
        set capture_text [format "%9.3f %9.3f" $capture_mean [expr {$capture_mean - $time}]]
    } else {
        set capture_text [format "%9s %9s" - -]
    }
    puts $report [format "%-36s %9.3f %9.3f %9.3f %s" $name $time $level_mean [expr {$level_mean - $time}] $capture_text]
}
close $report
show $stem.clocks.rpt

# Print the summary
foreach note $notes {
    puts "flat_timing: note $note"
}
puts [format "flat_timing: %s %s WNS %s ns, TNS %s ns, worst hold %s ns, violating endpoints %d setup %d hold" \
    $mode $corner [ns $setup_worst] [ns $setup_total] [ns $hold_worst] $setup_violations $hold_violations]
puts "flat_timing: $failures failed, $open_items open, [expr {[clock seconds] - $started}] s"
exit [expr {$failures ? 1 : 0}]
