# Sonar receive top settings

# Floorplan
set utilization 0.56
set core_margin 10.0
set halo 10.0
set slice_channel 20.0
set bank_gap 20.0

# Routing
# TopMetal2 carries power only.
set min_layer Metal2
set max_layer TopMetal1
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# Global route
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Scan
set chain_count 3
set chain_base 16
set fabric_chain 19
