# Top metal-only provisions

# Check that the spare status bit of the second change of the respin still
# reads its tie cell, which synthesis and placement must leave in place.
proc report_eco_provisions {file} {
    set out [open $file w]
    set ties [get_cells -quiet *u_events_spare_tie]
    if {[llength $ties] != 1} {
        close $out
        error "expected one spare status tie cell, found [llength $ties]"
    }
    set tie [lindex $ties 0]
    set net [get_nets -of_objects [get_pins -of_objects $tie -filter "direction == output"]]
    puts $out "spare status tie [get_full_name $tie] ([get_property $tie ref_name]) drives [get_full_name $net]"
    close $out
    log_step "spare status tie [get_full_name $tie] kept"
}

# Spare groups
# The groups cover the strip. The quads hold spares of their own, so no
# group stands over them.
set spare_share      0.025
set spare_pitch      26.0
set spare_tie        TIELOx1_ASAP7_75t_R
set spare_flop       SDFHx1_ASAP7_75t_R
set spare_logic {
    INVx1_ASAP7_75t_R    2
    NAND2xp5_ASAP7_75t_R 2
    NOR2xp33_ASAP7_75t_R 2
    AOI21xp5_ASAP7_75t_R 1
    OAI21xp5_ASAP7_75t_R 1
    AND2x2_ASAP7_75t_R   1
    OR2x2_ASAP7_75t_R    1
    XOR2xp5_ASAP7_75t_R  1
    BUFx2_ASAP7_75t_R    1
}

# Aim setup repairs 200 ps past the functional budget of the scan inputs of
# the quads' receive-clock chains. The top times these ports from the quads'
# pins, where its own view holds no register of the receive clocks, while flat
# timing counts them from the mean arrival of the quads' registers, about
# 160 ps later at SS. Without the aim the wire from the west pins to quad 3
# met the top's timing and missed the flat timing by 117 ps.
proc aim_setup_repair {on} {
    foreach quad {0 1 2 3} {
        set chains {}
        for {set index 0} {$index < 12} {incr index} {
            lappend chains "scan_in\[[expr {44 + 16 * $quad + $index}]\]"
        }
        set_input_delay -clock rxclk_q$quad -max [expr {$on ? 300 : 100}] [get_ports $chains]
    }
}

# Hold margin of the routed repair. The top repairs only what fails, because
# hold buffers in the full strip cost the router more than the margin gains.
set routed_hold_margin 0.0
