# Setup margins behind latch borrowing

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "channel_slice"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/setup_margins"}]
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set run ${level}_${mode}_$corner
set started [clock seconds]

# Stop a run that cannot be judged
proc give_up {text} {
    puts "setup_margins: cannot run: $text"
    exit 2
}
if {![info exists cell_corner($corner)]} { give_up "no corner $corner" }
if {$level ni {channel_slice sonar_rx flat}} { give_up "no level $level" }
if {$mode ni {func scan}} { give_up "no mode $mode" }
set reports $out/$run
file delete -force $reports
file mkdir $reports
set table [open $out/$run.txt w]

# Print a line and keep it in the run's table
proc say {text} {
    set text [string trimright $text]
    puts "setup_margins: $text"
    puts $::table $text
    flush stdout
}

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
set slice_view [input_file SLICE_LIBERTY build/channel_slice/final/channel_slice_$corner.lib]
set sdc [input_file SDC constraints/[expr {$level eq "channel_slice" ? "channel_slice" : "sonar_rx"}]_$mode.sdc]
say "$level, $mode mode at the $corner corner"

# Read the latch stores that sign-off allows
# The flat run takes the slice's stores under each instance and the top's own.
proc latch_patterns {toml} {
    if {![file readable $toml]} { give_up "$toml is missing" }
    set handle [open $toml]
    set text [read $handle]
    close $handle
    set patterns {}
    foreach block [lrange [split [string map {"\[\[" \x01} $text] \x01] 1 end] {
        if {![string match {allow]]*} $block] || ![regexp {\nwhat\s*=\s*"latch"} $block]} continue
        if {![regexp {\nnames\s*=\s*\[([^\]]*)\]} $block -> names]} { give_up "$toml: a latch entry without names" }
        foreach {-> name} [regexp -all -inline {"([^"]+)"} $names] { lappend patterns $name }
    }
    if {![llength $patterns]} { give_up "$toml allows no latch" }
    return $patterns
}
switch $level {
    channel_slice { set stores [latch_patterns signoff/channel_slice.toml] }
    sonar_rx { set stores [latch_patterns signoff/sonar_rx.toml] }
    flat {
        set stores {}
        set slice_stores [latch_patterns signoff/channel_slice.toml]
        foreach slice $slices {
            foreach pattern $slice_stores { lappend stores $slice/$pattern }
        }
        lappend stores {*}[latch_patterns signoff/sonar_rx.toml]
    }
}

# Read one corner's libraries
# The cells' Liberty is the open flow platform's copy, which sign-off reads.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner($corner).lib
}
if {$level eq "sonar_rx"} {
    read_liberty $slice_view
}

# Link the level, or both levels with one slice netlist for all four instances
set netlists [dict get {channel_slice slice sonar_rx top flat {top slice}} $level]
foreach netlist $netlists {
    set path [set ${netlist}_netlist]
    if {[catch {read_verilog $path} error]} { give_up "$path does not read: $error" }
}
set design [expr {$level eq "channel_slice" ? "channel_slice" : "sonar_rx"}]
if {[catch {link_design $design} linked] || !$linked} { give_up "$design does not link: $linked" }
if {$level eq "flat"} {
    foreach slice $slices {
        if {![llength [get_cells -quiet $slice/*]]} { give_up "$slice is not linked to the slice netlist" }
    }
}

# Read the parasitics
proc read_parasitics {} {
    switch $::level {
        channel_slice { read_spef $::slice_spef }
        sonar_rx { read_spef $::top_spef }
        flat {
            read_spef $::top_spef
            foreach slice $::slices {
                read_spef -path $slice $::slice_spef
            }
        }
    }
}
if {[catch read_parasitics error]} { give_up "parasitics do not read: $error" }

# Read the mode's constraints
# The port budgets take their reference register from the extracted clock tree, and the output loads that the
# constraints set are timed right only once the parasitics are read again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} error]} { give_up "$sdc does not read: $error" }
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    say "applying $::env(CASE)"
    source $::env(CASE)
}
set_propagated_clock [all_clocks]
read_parasitics

# Format a time
proc ns {value} {
    if {$value eq ""} { return "-" }
    format %.3f $value
}

# Read the paths of a full report
# Every line must be one that a path report holds, and a path that borrows must give its borrowing figures.
# Returns one dictionary a path.
proc read_paths {path} {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set paths {}
    set current {}
    set borrowing 0
    foreach line $lines {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            if {[dict size $current]} { lappend paths $current }
            set current [dict create start $name borrow 0.0]
            set borrowing 0
        } elseif {[regexp {^Endpoint: (\S+)(.*)$} $line -> name kind]} {
            dict set current end $name
            dict set current kind [string trim $kind]
        } elseif {[dict exists $current kind] && [dict get $current kind] eq "" && [regexp {^\s+\((.*)\)$} $line -> kind]} {
            dict set current kind $kind
        } elseif {[regexp {^Path Group: (.+)$} $line -> group]} {
            dict set current group $group
        } elseif {[regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\(\S+\)$} $line -> pin]} {
            if {![dict exists $current pin]} { dict set current last $pin }
        } elseif {[regexp {^\s+-?[0-9.]+\s+data arrival time$} $line]} {
            if {![dict exists $current pin] && [dict exists $current last]} { dict set current pin [dict get $current last] }
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set current slack $slack
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+time borrowed from endpoint$} $line -> borrowed]} {
            dict set current borrowed $borrowed
        } elseif {$line eq "Time Borrowing Information"} {
            set borrowing 1
        } elseif {$borrowing && [regexp {^(max time borrow|actual time borrow)\s+(-?[0-9.]+)$} $line -> name value]} {
            dict set current [expr {$name eq "max time borrow" ? "window" : "borrow"}] $value
        } elseif {$borrowing && [regexp {^[A-Za-z].*\S\s+-?[0-9.]+$} $line]} {
        } elseif {[regexp {^\s+-?[0-9.]+(\s+-?[0-9.]+)?\s+\S} $line]} {
        } elseif {[regexp {^(|-+|\s+\(.*\)|Path Type: max|\s+Delay\s+Time\s+Description|No paths found\.)$} $line]} {
        } else {
            give_up "unparsed line in $path: $line"
        }
    }
    if {[dict size $current]} { lappend paths $current }
    foreach found $paths {
        foreach key {end pin group slack} {
            if {![dict exists $found $key]} { give_up "a path in $path has no $key" }
        }
        if {[dict exists $found borrowed] && ![dict exists $found window]} {
            give_up "a path in $path borrows [dict get $found borrowed] ns with no borrowing figures"
        }
    }
    return $paths
}

# Find the worst path to or from a set of objects
# Returns the path's dictionary, or nothing when no path is found.
set report_count 0
proc worst_path {name option objects} {
    if {![llength $objects]} { return {} }
    set path $::reports/[incr ::report_count]_$name.rpt
    report_checks -path_delay max $option $objects -group_path_count 1 -endpoint_path_count 1 -format full -digits 3 > $path
    set worst {}
    foreach found [read_paths $path] {
        if {![llength $worst] || [dict get $found slack] < [dict get $worst slack]} { set worst $found }
    }
    return $worst
}

# Judge a slack
set failures 0
proc judge {slack} {
    if {$slack < 0} {
        incr ::failures
        return "FAIL"
    }
    return ""
}

# Sort the registers
# Latches are the stores' words, edge-triggered cells are flops, SRAMs or, at the top alone, the slices' views.
set latch_cells [dict create]
foreach cell [all_registers -level_sensitive -cells] {
    dict set latch_cells [get_full_name $cell] 1
}
set flop_cells [dict create]
set sram_cells [dict create]
set view_cells [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set reference [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $reference]} {
        dict set sram_cells [get_full_name $cell] 1
    } elseif {$reference eq "channel_slice"} {
        dict set view_cells [get_full_name $cell] 1
    } else {
        dict set flop_cells [get_full_name $cell] 1
    }
}

# Sort the register pins by owner
set pin_sets [dict create flop {} sram {} view {}]
set seen [dict create]
foreach pin [concat [all_registers -edge_triggered -data_pins] [all_registers -edge_triggered -async_pins]] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set owner [string range $name 0 [string last / $name]-1]
    foreach {class cells} [list flop $flop_cells sram $sram_cells view $view_cells] {
        if {[dict exists $cells $owner]} { dict lappend pin_sets $class $pin }
    }
}

# Collect the clock gate pins
# The word gates are library cells with a setup check on their enable. Where synthesis folds a word's reset into its
# gate, the plain cell that does it gets a clock gating check, which the timer groups apart, so the worst of that group
# is added.
set gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
dict set pin_sets gate [get_pins -quiet -of_objects $gates -filter "direction == input && lib_pin_name != CLK"]
foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_gated_clock]} { dict lappend pin_sets gate [$end pin] }
}
dict set pin_sets port [all_outputs]

# Collect the latch clear pins
# Words with a clear take it on the latch cell's reset pin, whose recovery check against the closing gate edge
# falls outside the store reports below. The other words tie that pin high, so a level without a cleared word
# finds no path here and is not counted as unjudged for it.
dict set pin_sets clear [all_registers -level_sensitive -async_pins]

# Report the worst endpoint of each class
set classes {flop "flops" sram "SRAMs" gate "clock gates" clear "latch clears" port "output ports"}
if {$level eq "sonar_rx"} { lappend classes view "slice views" }
set unjudged 0
say [format "%-14s %7s %10s  %-14s %s" endpoints pins "slack_ns" group endpoint]
set worst {}
foreach {class label} $classes {
    set pins [dict get $pin_sets $class]
    set found [worst_path $class -to $pins]
    if {![llength $found]} {
        say [format "%-14s %7d %10s  %-14s %s" $label [llength $pins] - - "no path found"]
        if {$class ne "clear"} { incr unjudged }
        continue
    }
    set slack [dict get $found slack]
    say [format "%-14s %7d %10s  %-14s %s %s" $label [llength $pins] [ns $slack] [dict get $found group] \
        [dict get $found pin] [judge $slack]]
    if {![llength $worst] || $slack < [dict get $worst slack]} { set worst $found }
}
if {[llength $worst]} {
    say [format "%-14s %7s %10s  %-14s %s" "worst" "" [ns [dict get $worst slack]] [dict get $worst group] \
        [dict get $worst pin]]
}

# Find each store's words
set stored [dict create]
set store_cells [dict create]
foreach pattern $stores {
    set cells [dict create]
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $latch_cells $name]} {
            dict set cells $name $cell
            dict set stored $name 1
        }
    }
    dict set store_cells $pattern $cells
}
set strays [expr {[dict size $latch_cells] - [dict size $stored]}]
if {$strays} {
    say "$strays latches belong to no store"
    incr unjudged
}

# Name a path's end, and say when it is another store's word
proc end_of {found} {
    set text "[dict get $found pin] ([dict get $found group])"
    if {[string match "*level-sensitive latch*" [dict get $found kind]]} { append text ", a word that borrows in turn" }
    return $text
}

# Report each store's borrowing and the worst path out of its words
# A store borrows heavily when one word takes more than half the time that it could borrow. The paths into and out of
# that word are written with nets and loads for a look at the cause.
say [format "%-44s %6s %6s %9s %9s %6s %9s %9s  %s" store words borrow "borrow_ns" "window_ns" share "word_out" \
    "store_out" "worst path out of the store"]
set heavy {}
set largest {}
set worst_out {}
set index 0
dict for {pattern cells} $store_cells {
    incr index
    if {![dict size $cells]} {
        say [format "%-44s %6d  no word found" $pattern 0]
        incr unjudged
        continue
    }
    set data [get_pins -of_objects [dict values $cells] -filter "lib_pin_name == D"]
    set path $reports/store${index}_in.rpt
    report_checks -path_delay max -to $data -group_path_count [expr {[llength $data] + 1}] -endpoint_path_count 1 \
        -format full -digits 3 > $path
    set paths [read_paths $path]
    if {[llength $paths] != [llength $data]} {
        say [format "%-44s %6d  %d of %d data pins have a path" $pattern [dict size $cells] [llength $paths] [llength $data]]
        incr unjudged
        continue
    }

    # Find the word that borrows most and any word that misses
    set borrowers 0
    set most {}
    set verdict ""
    foreach found $paths {
        if {[dict get $found borrow] > 0} { incr borrowers }
        if {![llength $most] || [dict get $found borrow] > [dict get $most borrow]} { set most $found }
        if {[dict get $found slack] < 0} { set verdict [judge [dict get $found slack]] }
    }
    set word [dict get $most end]
    if {![dict exists $cells $word]} { give_up "$word borrows most in $pattern but is none of its words" }
    set window [expr {[dict exists $most window] ? [dict get $most window] : ""}]
    set share [expr {$window ne "" && $window > 0 ? [dict get $most borrow] / $window : 0.0}]

    # Follow the worst paths out of that word and out of the whole store
    set word_out [worst_path store${index}_word_out -from [dict get $cells $word]]
    set store_out [worst_path store${index}_out -from [dict values $cells]]
    if {![llength $word_out] || ![llength $store_out]} {
        say [format "%-44s %6d  no path out" $pattern [dict size $cells]]
        incr unjudged
        continue
    }
    foreach found [list $word_out $store_out] {
        if {[dict get $found slack] < 0} { set verdict [judge [dict get $found slack]] }
    }
    say [format "%-44s %6d %6d %9s %9s %5.0f%% %9s %9s  %s %s" $pattern [dict size $cells] $borrowers \
        [ns [dict get $most borrow]] [ns $window] [expr {100 * $share}] [ns [dict get $word_out slack]] \
        [ns [dict get $store_out slack]] [end_of $store_out] $verdict]
    if {![llength $largest] || [dict get $most borrow] > [lindex $largest 1]} {
        set largest [list $pattern [dict get $most borrow] $window]
    }
    set into_word [string match "*level-sensitive latch*" [dict get $store_out kind]]
    if {!$into_word && (![llength $worst_out] || [dict get $store_out slack] < [lindex $worst_out 1])} {
        set worst_out [list $pattern [dict get $store_out slack]]
    }
    if {$share > 0.5} {
        lappend heavy [list $pattern $word [dict get $most borrow] $window [dict get $most start] [end_of $word_out]]
        set fields {-fields {input_pin net fanout cap slew} -format full_clock_expanded -digits 3}
        set cell [dict get $cells $word]
        report_checks -path_delay max -to [get_pins -of_objects $cell -filter "lib_pin_name == D"] {*}$fields \
            > $reports/store${index}_heavy.rpt
        report_checks -path_delay max -from $cell {*}$fields >> $reports/store${index}_heavy.rpt
    }
}

# Note the heavy borrowers
foreach entry $heavy {
    lassign $entry pattern word borrow window start end
    say [format "heavy: %s borrows %.3f of %.3f ns at %s, from %s; worst path out to %s" $pattern $borrow $window \
        $word $start $end]
}

# Print the summary
set worst_text [expr {[llength $worst] ?
    "worst [ns [dict get $worst slack]] ns at [dict get $worst pin] ([dict get $worst group])" : "no endpoint timed"}]
set borrow_text [expr {[llength $largest] ?
    [format "largest borrow %.3f of %.3f ns in %s" [lindex $largest 1] [lindex $largest 2] [lindex $largest 0]] : "no borrow read"}]
set out_text [expr {[llength $worst_out] ?
    "worst path out of a store to a flop or port [ns [lindex $worst_out 1]] ns in [lindex $worst_out 0]" : "no path out read"}]
say "$level $mode $corner: $worst_text, $borrow_text, $out_text, stores over half their window: [llength $heavy];\
    $failures failed, $unjudged not judged, [expr {[clock seconds] - $started}] s"
close $table

# Hold a miss open where signoff/pending lists this run as setup_margins.LEVEL.MODE
if {$failures && !$unjudged && [file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*(\S+)\s+(.*)$} $line -> key reason] && $key eq "setup_margins.$level.$mode"} {
            puts "setup_margins: OPEN setup_margins.$level.$mode: $failures failed (pending: [string trim $reason])"
            exit 0
        }
    }
    close $handle
}
exit [expr {$unjudged ? 2 : ($failures ? 1 : 0)}]
