# Channel slice pins

set pitch 1.92
set middle [expr {$die_width / 2}]

# Clock, reset and element stream on the south edge
set south [concat sonar_clk sonar_rst_n elem_valid [bits elem_data 16]]
place_pin_row $south $pin_layer south [snap [expr {$middle - [llength $south] * $pitch / 2}] 0.48] $pitch

# Configuration, outputs, status and scan on the north edge
set north [concat cfg_valid [bits cfg_addr 7] [bits cfg_data 16] cfg_commit \
    out_valid out_ping [bits out_range 12] [bits out_elem 5] [bits out_i 16] [bits out_q 16] \
    status_mark status_applied status_frame_error \
    scan_en scan_mode [bits scan_in 4] [bits scan_out 4]]
place_pin_row $north $pin_layer north [snap [expr {$middle - [llength $north] * $pitch / 2}] 0.48] $pitch
