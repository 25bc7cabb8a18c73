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
