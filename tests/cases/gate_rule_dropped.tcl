# Routed slice with one net off its wire rule

# Take the rule off the first net that carries it
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne $wire_rule} continue
    puts "case: took $wire_rule off [$net getName]"
    $net setNonDefaultRule NULL
    break
}
