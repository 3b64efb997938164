# Slice budgets against the top

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/slice_budgets"}]
file mkdir $out
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set started [clock seconds]

# Stop a run that cannot be judged
proc give_up {text} {
    puts "slice_budgets: cannot run: $text"
    exit 2
}
if {![info exists cell_corner($corner)]} { give_up "no corner $corner" }

# Pick a file from the environment or its default
proc input_file {variable default} {
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file readable $path]} { give_up "$variable $path is missing" }
    return $path
}
set top_netlist [input_file TOP_NETLIST build/sonar_rx/final/sonar_rx.v]
set top_spef [input_file TOP_SPEF build/sonar_rx/final/sonar_rx_$corner.spef]
set slice_netlist [input_file SLICE_NETLIST build/channel_slice/final/channel_slice.v]
set slice_spef [input_file SLICE_SPEF build/channel_slice/final/channel_slice_$corner.spef]
set slice_sdc [input_file SLICE_SDC constraints/channel_slice_$mode.sdc]
puts "slice_budgets: $mode mode at the $corner corner"

# Read the slice's budgets from its constraints
# The file is run in a safe interpreter in which get_ports returns its patterns and the delay commands record them,
# so that the budgets are those that the slice was closed to.
set budgets {}
set uncertainty {setup 0.0 hold 0.0}
proc record_delay {direction args} {
    set value ""
    set side ""
    foreach word [lrange $args 0 end-1] {
        if {$word in {-max -min}} {
            set side [string range $word 1 end]
        } elseif {$side ne "" && $value eq ""} {
            set value $word
        }
    }
    if {$side eq "" || $value eq ""} { give_up "unread delay: $args" }
    lappend ::budgets [list $direction $side $value [lindex $args end]]
    return
}
proc record_uncertainty {args} {
    foreach side {setup hold} {
        set at [lsearch $args -$side]
        if {$at >= 0} { dict set ::uncertainty $side [lindex $args $at+1] }
    }
    return
}
proc record_clock {args} {
    set at [lsearch $args -period]
    if {$at >= 0} { set ::period [lindex $args $at+1] }
    return [lindex $args end]
}
set reader [interp create -safe]
foreach command {set_case_analysis set_timing_derate set_driving_cell set_load source get_clocks all_inputs all_outputs \
        at_mean_arrival} {
    interp alias $reader $command {} list
}
interp alias $reader get_ports {} list
interp alias $reader create_clock {} record_clock
interp alias $reader set_clock_uncertainty {} record_uncertainty
interp alias $reader set_input_delay {} record_delay input
interp alias $reader set_output_delay {} record_delay output
set handle [open $slice_sdc]
if {[catch {$reader eval [read $handle]} error]} { give_up "$slice_sdc does not read: $error" }
close $handle
interp delete $reader
if {![info exists period] || ![llength $budgets]} { give_up "no clock or no port budget in $slice_sdc" }

# Find a port's budget on one side
# Later commands win, as they do in the timer.
proc budget_of {direction side port} {
    set found ""
    foreach entry $::budgets {
        lassign $entry entry_direction entry_side value patterns
        if {$entry_direction ne $direction || $entry_side ne $side} continue
        foreach pattern [concat {*}$patterns] {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { set found $value }
        }
    }
    return $found
}

# Read one corner's libraries
# The cells' Liberty is the open flow platform's copy, which sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}

# Link both levels, one slice netlist for all four instances
foreach netlist [list $top_netlist $slice_netlist] {
    if {[catch {read_verilog $netlist} error]} { give_up "$netlist does not read: $error" }
}
if {[catch {link_design sonar_rx} linked] || !$linked} { give_up "sonar_rx does not link: $linked" }
foreach slice $slices {
    if {![llength [get_cells -quiet $slice/*]]} { give_up "$slice is not linked to the slice netlist" }
}

# Read both levels' parasitics
proc read_parasitics {} {
    read_spef $::top_spef
    foreach slice $::slices {
        read_spef -path $slice $::slice_spef
    }
}
read_parasitics

# Read the top's constraints of the mode
# The output loads that the constraints set are timed right only once the parasitics are read again.
set ::clock_tree_built 1
read_sdc constraints/sonar_rx_$mode.sdc
set_propagated_clock [all_clocks]
read_parasitics
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "slice_budgets: applying $::env(CASE)"
    source $::env(CASE)
}

# Measure each slice's reference
# The slice's budgets count from the mean clock arrival at its registers, latches included, each taken midway between
# early and late.
set reference [dict create]
foreach slice $slices {
    set times {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $slice/* $name] || [get_property [get_cells -of_objects $pin] is_macro]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e20} continue
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { give_up "no clocked register in $slice" }
    dict set reference $slice [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "slice_budgets: %s reference %.3f ns, mean of %d registers" $slice [dict get $reference $slice] [llength $times]]
}

# Measure the top registers that face each slice
# These launch the slice's inputs or capture its outputs in one cycle; the clock tree plan keeps the slice's registers
# within 0.15 ns of them at every corner.
set arrivals [open $out/clock_${mode}_$corner.tsv w]
puts $arrivals [join {mode corner slice slice_registers_ns facing_registers_ns facing_count difference_ns} \t]
foreach slice $slices {
    set cells [concat \
        [get_fanout -from [get_pins "$slice/out_* $slice/status_*"] -endpoints_only -only_cells -flat] \
        [get_fanin -to [get_pins "$slice/cfg_* $slice/sonar_rst_n"] -startpoints_only -only_cells -flat]]
    set times {}
    foreach cell [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
        if {[string match u_slice* $cell]} continue
        set pin [get_pins -quiet $cell/CLK]
        if {![llength $pin]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e20} continue
        lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { give_up "no top register faces $slice" }
    set facing [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set own [dict get $reference $slice]
    puts $arrivals [join [list $mode $corner $slice [format %.3f $own] [format %.3f $facing] [llength $times] \
        [format %.3f [expr {$own - $facing}]]] \t]
    puts [format "slice_budgets: %s facing registers %.3f ns, mean of %d, slice %+.3f ns from them" $slice $facing \
        [llength $times] [expr {$own - $facing}]]
}
close $arrivals

# Follow the worst sonar_clk path through a slice pin
# The pin itself is no point of the path, so an input is read at the slice's first cell and an output at its last.
# The wire between that cell and the edge then counts against the top, which is safe for the late budgets and
# slightly optimistic for the early ones; the slice's port buffers stand at its pins, so that wire is short.
# Returns {arrival slack} at that cell, or nothing.
proc path_at {pin side direction} {
    set slice [lindex [split $pin /] 0]
    with_output_to_variable text {report_checks -from [get_clocks sonar_clk] -through [get_pins $pin] -path_delay $side \
        -format json}
    if {![regexp {"source_path": \[(.*?)"(?:target_clock_path|data_arrival_time)"} $text -> points]} { return {} }
    if {![regexp {"slack": ([-0-9.e+]+)} $text -> slack]} { return {} }
    set arrival ""
    foreach {-> point time} [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-0-9.e+]+)} $points] {
        set inside [string match $slice/* $point]
        if {$inside} {
            set arrival $time
            if {$direction eq "input"} break
        } elseif {$arrival ne ""} {
            break
        }
    }
    if {$arrival eq ""} { return {} }
    list [expr {$arrival * 1e9}] [expr {$slack * 1e9}]
}

# Name a pin's group
proc group_of {port} {
    set base [regsub {\[.*} $port ""]
    if {[string match scan_* $base] || $base eq "sonar_rst_n"} { return $base }
    return "[lindex [split $base _] 0]_*"
}

# Compare every budgeted pin of each slice
# Inputs: the budget is the latest and earliest arrival after the reference. Outputs: the budget is the time that the
# top may take after the pin, so the top's required time is compared with the period less the budget and the
# uncertainty, and its hold requirement with the reference less the minimum budget plus the hold uncertainty.
set rows [open $out/${mode}_$corner.tsv w]
puts $rows [join {mode corner slice group pin check value_ns budget_ns margin_ns} \t]
set worst [dict create]
set untimed [dict create]
set failures 0
set checked 0
foreach slice $slices {
    set origin [dict get $reference $slice]
    foreach pin [lsort [lmap object [get_pins $slice/*] { get_full_name $object }]] {
        set port [lindex [split $pin /] end]
        set direction [get_property [get_pins $pin] direction]
        set group [group_of $port]
        foreach side {max min} {
            set budget [budget_of $direction $side $port]
            if {$budget eq ""} continue
            set found [path_at $pin $side $direction]
            if {![llength $found]} {
                dict incr untimed [list $slice $group]
                continue
            }
            lassign $found time slack
            if {$direction eq "input"} {
                set value [expr {$time - $origin}]
                set margin [expr {$side eq "max" ? $budget - $value : $value - $budget}]
                set check [expr {$side eq "max" ? "arrival late" : "arrival early"}]
            } elseif {$side eq "max"} {
                set required [expr {$time + $slack}]
                set value [expr {$origin + $::period - [dict get $uncertainty setup] - $required}]
                set margin [expr {$budget - $value}]
                set check "required late"
            } else {
                set required [expr {$time - $slack}]
                set value [expr {$required - $origin - [dict get $uncertainty hold]}]
                set margin [expr {-$budget - $value}]
                set check "required early"
            }
            incr checked
            if {$margin < 0} { incr failures }
            puts $rows [join [list $mode $corner $slice $group $port $check [format %.3f $value] $budget [format %.3f $margin]] \t]
            set key [list $group $slice $side]
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $margin $port]
            }
        }
    }
}
close $rows
if {!$checked} { give_up "no slice pin has a timed path" }

# Print the worst margin by group and slice, and each group that misses
puts [format "slice_budgets: %-12s %-9s %13s %13s" group slice "late margin" "early margin"]
foreach group [lsort -unique [lmap key [dict keys $worst] { lindex $key 0 }]] {
    foreach slice $slices {
        set cells {}
        foreach side {max min} {
            set key [list $group $slice $side]
            lappend cells [expr {[dict exists $worst $key] ? [format %.3f [lindex [dict get $worst $key] 0]] : "-"}]
        }
        puts [format "slice_budgets: %-12s %-9s %13s %13s" $group $slice {*}$cells]
    }
}
# Read listed misses, keyed slice_budgets.MODE.CORNER.SLICE.GROUP.SIDE
set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(slice_budgets\.\S+)\s+(.*)$} $line -> key reason]} { lappend pending $key }
    }
    close $handle
}
set failures 0
dict for {key found} $worst {
    lassign $key group slice side
    lassign $found margin port
    if {$margin >= 0} continue
    set label [expr {$side eq "max" ? "late" : "early"}]
    set state FAIL
    foreach pattern $pending {
        if {[string match $pattern "slice_budgets.$mode.$corner.$slice.$group.$label"]} { set state OPEN }
    }
    if {$state eq "FAIL"} { incr failures }
    puts [format "slice_budgets: %s %s %s %s %s %s at %s, margin %.3f ns" $state $mode $corner $slice $group \
        $label $port $margin]
}
dict for {key count} $untimed {
    puts "slice_budgets: note [lindex $key 1] of [lindex $key 0]: $count budgets with no sonar_clk path through the pin"
}
puts "slice_budgets: $mode $corner $checked budgets compared, $failures groups missed and not listed, [expr {[clock seconds] - $started}] s"
exit [expr {$failures ? 1 : 0}]
