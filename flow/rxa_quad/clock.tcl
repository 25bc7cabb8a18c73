# Quad clock settings

# Estimate clock wires on M5, where the tree will be routed
set_wire_rc -clock -layer M5

# Each FIFO macro's clock pin takes 25 fF, more than its ICGx1 gate drives
# within the clock slew limit, so a clock buffer stands beside the pin.
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# Build both trees from their ports
proc build_clock_trees {} {
    clock_tree_synthesis {*}$::clock_tree_options
}
