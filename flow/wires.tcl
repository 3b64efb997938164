# Wire estimates

# Take resistance and capacitance from the technology LEF
set_wire_rc -signal -layers {Metal2 Metal3}
set_wire_rc -clock -layers {Metal4 Metal5}
