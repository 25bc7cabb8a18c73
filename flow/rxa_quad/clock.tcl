# Quad clock settings

# Estimate clock wires on M5, where the tree will be routed
set_wire_rc -clock -layer M5

# Each FIFO macro's clock pin takes 25 fF, more than its ICGx1 gate drives
# within the clock slew limit, so a clock buffer stands beside the pin.
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# Build both trees from their ports, with the edges that the level asks for
# at the registers
proc build_clock_trees {} {
    set options $::clock_tree_options
    if {[info exists ::clock_sink_slew]} {
        if {![info exists ::clock_tree_slew_option]} {
            error "clock tree: the layout tool's hooks give no option for the slew at registers"
        }
        lappend options $::clock_tree_slew_option $::clock_sink_slew
    }
    clock_tree_synthesis {*}$options
}
