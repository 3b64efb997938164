# Channel slice settings

# Floorplan
set utilization 0.63
set core_width 880.0
set core_margin 5.0
set halo 10.0

# Routing
set min_layer Metal1
set max_layer Metal5
set pin_layer Metal4

# Global route
# Metal1 keeps half its tracks for the cells' own pins and the rails.
set layer_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Scan
set chain_count 4
set chain_base 0
