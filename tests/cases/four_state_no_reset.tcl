# Control output register without reset

set block [ord::get_db_block]

# Find the flop behind ahb_hreadyout, through any output buffers
set net [[$block findBTerm ahb_hreadyout] getNet]
set flop ""
while {$flop eq "" && $net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    if {[[$driver getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set flop $driver
    } else {
        set net [[$driver findITerm A] getNet]
    }
}
if {$flop eq ""} { error "case: no flop found behind ahb_hreadyout" }

# Tie its reset inactive, as a register written without a reset branch would be
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_tie_reset]
set high [odb::dbNet_create $block case_reset_high]
[$tie findITerm L_HI] connect $high
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $high
puts "case: [$flop getName] drives ahb_hreadyout and has no reset"
