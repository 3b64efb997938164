# Static drop of a placed or routed level

source flow/libraries.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
read_db $build/$stage.odb
read_sdc constraints/${level}_func.sdc
set block [ord::get_db_block]
puts "drop: $level at $stage, $corner corner"

# Take the instance powers of a sign-off run when POWER names its table
# The table gives each hardened block zero, so a block takes the power of its own sign-off from runs/signoff.csv.
if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
    set block_mw [dict create]
    set handle [open runs/signoff.csv]
    foreach line [lrange [split [read $handle] \n] 1 end] {
        lassign [split $line ,] name figure value
        if {$figure eq "power_mw"} { dict set block_mw $name $value }
    }
    close $handle

    set watts [dict create]
    set handle [open $::env(POWER)]
    foreach line [lrange [split [read $handle] \n] 1 end] {
        set fields [split $line \t]
        if {[llength $fields] >= 6} { dict set watts [lindex $fields 0] [lindex $fields 5] }
    }
    close $handle

    set found 0
    set missing 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $block_mw $master]} {
            set power [expr {[dict get $block_mw $master] / 1000.0}]
        } elseif {[dict exists $watts $name]} {
            set power [expr {max(0.0, [dict get $watts $name])}]
        } else {
            incr missing
            continue
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        incr found
    }
    puts "drop: powers of $found instances from $::env(POWER), $missing left to the timer"
}

# Feed the supplies at their pins
set volts [expr {[info exists ::env(VOLTS)] ? $::env(VOLTS) : 1.2}]
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Solve each supply and report its worst instance pin
file mkdir $build/reports
foreach net {VDD VSS} {
    set csv $build/reports/drop_${stage}_$net.csv
    analyze_power_grid -net $net -voltage_file $csv
    set worst ""
    set handle [open $csv]
    foreach line [lrange [split [read $handle] \n] 1 end] {
        lassign [split $line ,] inst terminal layer x y voltage
        if {$voltage eq ""} continue
        set drop [expr {$net eq "VSS" ? $voltage : $volts - $voltage}]
        if {$worst eq "" || $drop > [lindex $worst 0]} { set worst [list $drop $inst $x $y] }
    }
    close $handle
    lassign $worst drop inst x y
    puts [format "drop: %s %.2f mV, %.3f %% of %.2f V, at %s (%.1f, %.1f)" \
        $net [expr {$drop * 1000}] [expr {100 * $drop / $volts}] $volts $inst $x $y]
}
