# Clock tree report

# Timing pin of a database pin. The database keeps the escapes of flat names.
proc timing_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Latency of a rising clock edge at a pin, midway between early and late
proc clock_latency {pin corner} {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Insertion delay inside a partition, from its timing view at the slew that
# reaches its clock pin: the mean of the earliest and latest register
proc view_insertion {lib_file pin slew} {
    set text [read [set channel [open $lib_file]]][close $channel]
    set start [string first "pin(\"$pin\")" $text]
    set times {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        regexp {cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)} [string range $text $at [expr {$at + 400}]] -> template values
        set table [string first "lu_table_template($template)" $text]
        regexp {index_1\("([-0-9.,]+)"\)} [string range $text $table [expr {$table + 200}]] -> index
        set index  [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set point 1} {$point < [llength $index]} {incr point} {
            set x0 [lindex $index [expr {$point - 1}]]
            set x1 [lindex $index $point]
            if {$slew <= $x1} {
                set y0 [lindex $values [expr {$point - 1}]]
                set y1 [lindex $values $point]
                set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend times $value
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Write skew and insertion delay of every clock at each corner: all registers,
# those on port paths, the gated macro clocks and the partitions' clock pins
proc report_clock_tree {file} {
    set out [open $file w]

    # Collect the registers at the ports. The test controls and the reset reach
    # every flop through the scan muxes, which case analysis holds, so they are left out.
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_name $port] ni {scan_en scan_mode rst_n}} {
            lappend inputs $port
        }
    }
    set port_registers {}
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        if {[get_full_name $cell] ne ""} {
            lappend port_registers [get_full_name $cell]
        }
    }
    set port_registers [lsort -unique $port_registers]
    set blocks {}
    set block_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    set pin [timing_pin $iterm]
                    if {[get_property $pin is_clock]} {
                        lappend block_clock_pins $pin
                    }
                }
            }
        }
    }

    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $::corners {
            set latencies {}
            set macro_pins {}
            foreach pin [all_registers -clock $name -clock_pins] {
                set cell [get_property $pin instance]
                set master [get_property $cell ref_name]
                if {[string match ICG* $master] || $master in $blocks} {
                    continue
                }
                set latency [clock_latency $pin $corner]
                if {$latency ne ""} {
                    dict set latencies [get_full_name $cell] $latency
                }
            }
            if {[dict size $latencies] == 0} {
                continue
            }
            set values [dict values $latencies]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $out [format "%s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, skew %.1f" \
                $name $corner [llength $values] $low $high $mean [expr {$high - $low}]]

            set farthest 0.0
            set farthest_cell ""
            set count 0
            foreach cell $port_registers {
                if {![dict exists $latencies $cell]} {
                    continue
                }
                incr count
                set offset [expr {[dict get $latencies $cell] - $mean}]
                if {abs($offset) > abs($farthest)} {
                    set farthest $offset
                    set farthest_cell $cell
                }
            }
            puts $out [format "  %d port registers, farthest %+.1f ps from the mean (%s)" $count $farthest $farthest_cell]

            foreach pin $block_clock_pins {
                if {[get_name [lindex [get_property $pin clocks] 0]] eq $name} {
                    lappend macro_pins $pin
                }
            }
            set partitions {}
            foreach lib [block_libraries $corner] {
                dict set partitions [regsub {_[A-Z]+$} [file rootname [file tail $lib]] ""] $lib
            }
            foreach pin $macro_pins {
                set latency [clock_latency $pin $corner]
                if {$latency eq ""} {
                    continue
                }
                set master [get_property [get_property $pin instance] ref_name]
                if {[dict exists $partitions $master]} {
                    set inside [view_insertion [dict get $partitions $master] [get_property $pin name] \
                        [get_property $pin slew_max_rise]]
                    set total [expr {$latency + $inside}]
                    puts $out [format "  partition pin %-24s %6.1f + %6.1f inside = %6.1f ps (%+.1f)" \
                        [get_full_name $pin] $latency $inside $total [expr {$total - $mean}]]
                } else {
                    puts $out [format "  macro pin %-44s %6.1f ps (%+.1f)" [get_full_name $pin] $latency [expr {$latency - $mean}]]
                }
            }
            log_step [format "clock %s at %s: latency %.1f to %.1f ps, skew %.1f, port registers within %.1f of the mean" \
                $name $corner $low $high [expr {$high - $low}] [expr {abs($farthest)}]]
        }
    }
    close $out
}
