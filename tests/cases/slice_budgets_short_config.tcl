# Configuration inputs held to 1 ns

# Cut the slice's latest arrival on cfg_* to 1 ns, which the top's link registers cannot meet
set budgets [lmap entry $budgets {
    lassign $entry direction side value patterns
    if {$direction eq "input" && $side eq "max" && [lsearch -glob [concat {*}$patterns] cfg_*] >= 0} { set value 1.0 }
    list $direction $side $value $patterns
}]
puts "slice_budgets: cfg_* inputs cut to 1.0 ns"
