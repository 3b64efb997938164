# Capture registers beside their SRAM pins
# Each SRAM read-data pin feeds one capture register with no logic between (specification, section Memories and their timing), and the
# read leaves that register little of the period. Global placement drew some of them hundreds of microns along the
# bank's edge, towards the logic that reads them, and those long read-data nets then needed buffers or broke the
# SRAM pin's load limit. Each register is therefore put in the first row off its pin and held there while placement
# spreads the rest; a pin whose place falls on another macro or its halo is left to the placer.
source flow/macro_pins.tcl

set captures {}
set skipped 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ni $memories} continue
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load getIoType] eq "INPUT"} { lappend loads $load }
        }
        if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} continue
        set flop [$loads getInst]
        set master [$flop getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        lassign [beside_pin $sram $iterm [expr {$halo + 0.5}] [expr {double([$master getHeight]) / $dbu}]] x y
        set x [expr {$x - $width / 2}]
        if {[on_macro $x $y [expr {$halo - 0.5}]] || [on_macro [expr {$x + $width}] $y [expr {$halo - 0.5}]]} {
            incr skipped
            continue
        }
        $flop setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $flop setPlacementStatus FIRM
        lappend captures $flop
    }
}
puts "place: [llength $captures] capture registers put beside their SRAM pins, $skipped left to the placer"
