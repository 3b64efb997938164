# Wire rule of clock trees and resets

source flow/wire_rule_nets.tcl
set block [ord::get_db_block]

# Keep the upper clock nets on the layers that have room for the rule
set_routing_layers -signal $min_layer-$max_layer -clock $wire_rule_clock_layers

# Create the rule, unless an earlier stage left it in the database
if {[$block findNonDefaultRule $wire_rule] eq "NULL"} {
    create_ndr -name $wire_rule -spacing $wire_rule_spacing -width $wire_rule_width
}

# Put the rule on the clock nets above the leaves and on the reset nets
# The tree builder's own rule on upper clock nets gives way to this one. A net that takes the rule after it was routed
# loses its wire, so that the next routes follow the rule.
set clock_nets [clock_tree_nets $block]
set reset_nets [reset_nets $block $wire_rule_reset_pins]
set ruled 0
set rerouted 0
foreach net [concat $clock_nets $reset_nets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $wire_rule} continue
    assign_ndr -ndr $wire_rule -net [$net getName]
    incr ruled
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "wire rules: $wire_rule on [llength $clock_nets] clock nets and [llength $reset_nets] reset nets,\
    $ruled newly ruled, $rerouted of them to route again"
