# Quad metal-only provisions

# Report the setup slack at the D pin of every lane's read-address flop. The
# first change of the respin rebuilds the skip decision on these paths from
# spare cells, so they must keep 120 ps at the slow corner.
proc report_eco_provisions {file} {
    set reserve 120.0
    set out [open $file w]
    puts $out "read-address flops, setup slack in ps (reserve $reserve)"
    set short 0
    foreach pin [get_pins {u_read.g_lane\[*\].u_read.raddr\[*\]*/D}] {
        set slack [get_property $pin slack_max]
        set mark [expr {$slack < $reserve ? "short" : "kept"}]
        if {$slack < $reserve} {
            incr short
        }
        puts $out [format "%8.1f  %-5s  %s" $slack $mark [get_full_name $pin]]
    }
    close $out
    log_step "read-address reserve: $short pins under $reserve ps"
}

# Spare groups
# Each group holds one scan flop of each clock, a tie cell and sets of the
# logic below, on a grid of at most 26 um, so every point of the core is
# within 18.4 um of a group. The groups together take the specification's
# share of the cell area.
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

# Keep the read-address reserve in setup repairs. While it is on, 170 ps of
# extra setup uncertainty on the read-address flops makes repair aim 50 ps
# past the reserve on their paths, since routing took up to 27 ps of it from
# a 20 ps aim. The fill flags get it too, because the first change rebuilds
# their threshold. Off sets the constraints' 30 ps again.
proc aim_setup_repair {on} {
    set flops [get_pins {u_read.g_lane\[*\].u_read.raddr\[*\]*/CLK u_read.g_lane\[*\].u_read.fill_*/CLK}]
    set_clock_uncertainty -setup [expr {$on ? 200.0 : 30.0}] $flops
}

# Hold margin of the routed repair, for the sign-off extraction and for the
# top, which times the quad through its views
set routed_hold_margin 5.0
