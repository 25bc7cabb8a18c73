# Slow and fast corner sessions

set corners {SS FF}

# Take one library of each group and flavour. The kit has two fast SIMPLE RVT
# libraries, and the first is the platform's.
proc timing_libraries {corner} {
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libraries [lindex [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    lappend libraries $::platform/lib/NLDM/fakeregfile_64x64.lib
    return $libraries
}

# The quad's views carry the corner in their file names
proc block_libraries {corner} {
    set libraries {}
    foreach lib $::block_libs {
        lappend libraries [regsub {_SS\.lib$} $lib _$corner.lib]
    }
    return $libraries
}

# Leave scan_mode free of its case analysis. In shift mode it puts rst_n in
# place of every reset synchronizer, and with it free the repairs see those
# paths too, under the functional constraints.
proc free_test_mode {} {
    unset_case_analysis [get_ports scan_mode]
}

# Open a stage at both corners, with propagated clocks once the tree stands
proc load_corners {stage {tree_built 1}} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::build/$stage.odb
    set ::clock_tree_built $tree_built
    read_constraints
    free_test_mode
    log_step "loaded $stage at [join $::corners { and }]"
}

# Write setup at the slow corner, hold at both, and the area
proc report_corners {stage} {
    set file $::reports/$stage.corners.txt
    set out [open $file w]
    set setup_wns [worst_slack -max -corner SS]
    set setup_tns [total_negative_slack -max -corner SS]
    set hold_slow [worst_slack -min -corner SS]
    set hold_fast [worst_slack -min -corner FF]
    set hold_tns [total_negative_slack -min -corner FF]
    puts $out [format "setup WNS SS  %8.1f ps" $setup_wns]
    puts $out [format "setup TNS SS  %8.1f ps" $setup_tns]
    puts $out [format "hold WNS SS   %8.1f ps" $hold_slow]
    puts $out [format "hold WNS FF   %8.1f ps" $hold_fast]
    puts $out [format "hold TNS FF   %8.1f ps" $hold_tns]
    puts $out [format "pins over the slew limit %d, over the load limit %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    close $out
    report_design_area >> $file
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $::reports/$stage.setup.txt
    report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $::reports/$stage.hold.txt
    report_threshold_mix $file
    log_step [format "%s setup WNS %.1f TNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
        $stage $setup_wns $setup_tns $hold_slow $hold_fast]
}

# Count the markers in a router's violation report
proc route_violations {file} {
    set text [read [set channel [open $file]]][close $channel]
    return [regexp -all {violation type} $text]
}

# Clear the last few markers of a detailed route. Each round routes from
# scratch every net of the cells within 2 um of a marker, macros aside,
# because the router keeps the wires it has and can circle round one crowded
# pin, as it did on the top at a configuration register.
proc clear_route_markers {report stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    for {set round 1} {$round <= 3 && [route_violations $report] > 0} {incr round} {
        if {[route_violations $report] > 50} {
            log_step "$stage: too many markers to clear one by one"
            break
        }
        set text [read [set channel [open $report]]][close $channel]
        set boxes {}
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {int($value * $dbu)}}]
        }
        set nets {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set cell [$inst getBBox]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {[$cell xMax] >= $x0 - $margin && [$cell xMin] <= $x1 + $margin &&
                    [$cell yMax] >= $y0 - $margin && [$cell yMin] <= $y1 + $margin} {
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                            lappend nets $net
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $nets]
        foreach net $nets {
            odb::dbWire_destroy [$net getWire]
        }
        log_step "$stage round $round: [route_violations $report] markers, [llength $nets] nets routed again"
        detailed_route -output_drc $report -verbose 1
    }
}

# Extract the routed wires and give them to the timer at each corner. The kit
# has one set of extraction rules, so both corners read the same file.
proc extract_corners {file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $file
    foreach corner $::corners {
        read_spef -corner $corner $file
    }
}

# Repair setup, aiming past the constraints where the level asks for it.
# Before detailed routing the repair sizes every cell for slack, on paths
# that meet as well. A level can list the stages (named by their scripts)
# where it sizes only the cells of failing paths instead.
proc repair_setup {args} {
    set stage [file rootname [file tail [info script]]]
    if {[info exists ::setup_repair_few_cells] && [lsearch -exact $::setup_repair_few_cells $stage] >= 0} {
        if {![info exists ::setup_repair_narrow]} {
            error "setup repair: the layout tool's hooks give no repair of failing paths alone"
        }
        lappend args {*}$::setup_repair_narrow
    }
    set aimed [expr {[info procs aim_setup_repair] ne ""}]
    if {$aimed} {
        aim_setup_repair 1
    }
    repair_timing -setup {*}$args
    if {$aimed} {
        aim_setup_repair 0
    }
}

# Swap a cell for the next stronger one of its function and flavour, which
# has the same pins. Returns 1 if it found one.
proc size_up {inst} {
    set pattern {^([A-Z0-9]+?)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$}
    if {![regexp $pattern [[$inst getMaster] getName] -> function drive fast flavor]} {
        return 0
    }
    set strength [drive_strength $drive]
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![regexp $pattern [$master getName] -> other_function other_drive other_fast other_flavor]} {
                continue
            }
            if {$other_function ne $function || $other_flavor ne $flavor} {
                continue
            }
            set other [drive_strength $other_drive]
            if {$other > $strength && ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $master]
            }
        }
    }
    if {$best eq ""} {
        return 0
    }
    $inst swapMaster [lindex $best 1]
    return 1
}

# Drive strength of a cell from the number in its name (xp33, x1p5, x4)
proc drive_strength {drive} {
    set value [string map {p .} $drive]
    return [expr {[string index $value 0] eq "." ? "0$value" : $value}]
}
