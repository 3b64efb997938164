# Routed slice with a cut wire and a floating supply pin

# Destroy the wire of the first routed signal net
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    puts "case: destroyed the wire of [$net getName]"
    odb::dbWire_destroy [$net getWire]
    break
}

# Disconnect the ground pin of the first cell that has one
foreach inst [$block getInsts] {
    set iterm [$inst findITerm VSS]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    puts "case: disconnected [$inst getName]/VSS"
    $iterm disconnect
    break
}
