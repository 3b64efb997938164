# Stitched netlist and chain table

set level $::env(LEVEL)
set database [expr {[info exists ::env(DATABASE)] && $::env(DATABASE) ne "" ? $::env(DATABASE) : "build/$level/3_place.odb"}]
set output $::env(OUTPUT)
file mkdir $output

# Read the placed or routed database, which holds its own views
puts "netlist: reading $database"
read_db $database
set block [ord::get_db_block]

# Apply a broken case when one is given
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "netlist: applying $::env(CASE)"
    source $::env(CASE)
}

# Read the slice's chains, which the top's chains 0 to 15 pass through
set slice_chains [dict create]
if {$level eq "sonar_rx"} {
    set handle [open $::env(SLICE_CHAINS)]
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions (\d+) ok$} $line -> index length inversions]} {
            dict set slice_chains $index [list $length $inversions]
        }
    }
    close $handle
    puts "netlist: [dict size $slice_chains] good slice chains read from $::env(SLICE_CHAINS)"
}

# Find the driver of a net
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { return $pin }
    }
    return ""
}

# Follow one chain back from its output port to its input port
# Each step goes from a net to its driver, so a cut link shows as an undriven net or a stray driver.
proc trace_chain {index} {
    global block slice_chains on_chain
    set length 0
    set inversions 0
    set slice_flops 0
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set where "scan_out\[$index\]"
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {$net eq "NULL"} { return [list $length $inversions $slice_flops "open at $where, no net"] }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT"} continue
            if {[$port getName] eq "scan_in\[$index\]"} { return [list $length $inversions $slice_flops ok] }
            return [list $length $inversions $slice_flops "reaches [$port getName] at $where"]
        }
        set pin [driver_of $net]
        if {$pin eq ""} { return [list $length $inversions $slice_flops "open at $where, undriven net [$net getName]"] }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        set where "[$inst getName] ($master)"
        if {[regexp {^sg13g2_sdf} $master]} {
            if {[dict exists $on_chain $inst]} { return [list $length $inversions $slice_flops "loop at $where"] }
            dict set on_chain $inst $index
            incr length
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set inversions [expr {$inversions ^ 1}]
            set net [[$inst findITerm A] getNet]
        } elseif {$master eq "channel_slice" && [regexp {^scan_out\[(\d+)\]$} [[$pin getMTerm] getName] -> inner]} {
            if {![dict exists $slice_chains $inner]} { return [list $length $inversions $slice_flops "slice chain $inner unknown at $where"] }
            lassign [dict get $slice_chains $inner] inner_length inner_inversions
            incr length $inner_length
            incr slice_flops $inner_length
            set inversions [expr {$inversions ^ $inner_inversions}]
            set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
        } else {
            return [list $length $inversions $slice_flops "open at $where, a driver outside the chain"]
        }
    }
    return [list $length $inversions $slice_flops "no end after $steps steps"]
}

# Trace every chain of the level
set on_chain [dict create]
set chains [expr {$level eq "sonar_rx" ? 20 : 4}]
set table [open $output/chains.txt w]
set broken 0
for {set index 0} {$index < $chains} {incr index} {
    lassign [trace_chain $index] length inversions slice_flops status
    puts $table "chain $index length $length inversions $inversions $status"
    puts "netlist: chain $index, $length flops ($slice_flops in a slice), $inversions inversions, $status"
    if {$status ne "ok"} { incr broken }
}

# Count the scan flops that no chain reaches, with the spares apart
source scripts/spares.tcl
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} continue
    if {[spare_cell $inst]} {
        incr spares
    } else {
        incr flops
    }
}
set stray [expr {$flops - [dict size $on_chain]}]
puts $table "flops $flops stray $stray"
close $table
puts "netlist: $flops scan flops in the level, $stray on no chain, $broken chains broken, $spares spare flops apart"

# Write the netlist for the simulator
write_verilog $output/$level.v
puts "netlist: written $output/$level.v"
