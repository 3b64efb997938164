# Parasitics of one corner

# The kit's extraction rules hold a single model, so every corner takes the same extraction. Its capacitance is scaled
# by 1.12 at the slow corner and 0.88 at the fast one through the unit line, as sign-off scales its own, and resistance
# stays as extracted.
array set capacitance_scale {slow 1.12 typ 1 fast 0.88}

# Copy an extracted SPEF with the capacitance unit of one corner
proc write_corner_spef {source_file copy_file corner} {
    set source [open $source_file]
    set copy [open $copy_file w]
    while {[gets $source line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            puts $copy "*C_UNIT $::capacitance_scale($corner) PF"
            break
        }
        puts $copy $line
    }
    if {[eof $source]} {
        close $source
        close $copy
        error "parasitics: no *C_UNIT line in $source_file"
    }
    fcopy $source $copy
    close $source
    close $copy
}
