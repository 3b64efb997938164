# Overflow of a global route, read from the place-and-route tool's log
# Returns {ran edges tracks}. ran is 1 when the log holds the router's final congestion table (GRT-0096). edges and
# tracks come from GRT-9010, which the tool writes only when edges end over their adjusted capacity, and are 0 else.
proc route_log_overflow {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set ran [regexp {GRT-0096\] Final congestion report} $text]
    set edges 0
    set tracks 0
    regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks
    return [list $ran $edges $tracks]
}
