# Quad clock settings

# Estimate clock wires on M5, where the tree will be routed
set_wire_rc -clock -layer M5
