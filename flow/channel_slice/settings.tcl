# Channel slice settings

# Floorplan
set utilization 0.63
set core_width 880.0
set core_margin 5.0
set halo 10.0

# Routing
set min_layer Metal2
set max_layer Metal5
set pin_layer Metal4

# Scan
set chain_count 4
set chain_base 0
