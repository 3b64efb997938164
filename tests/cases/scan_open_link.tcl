# Scan chain with an open link

set block [ord::get_db_block]

# Cut the scan input of one flop from the flop before it
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [incr count] == 500} {
        puts "case: cutting the chain link into [$inst getName]"
        [$inst findITerm SCD] disconnect
        break
    }
}
