# Floorplan and scan target check

# Take the level, the layout and the flow's settings
set level    $::env(LEVEL)
set def_file $::env(DEF)
set platform $::env(PLATFORM_DIR)
source flow/$level/setup.tcl

# Read the targets of each level
# A partition passes within two points of its utilization, because repair buffers and scan flops still move the
# cell area after global placement.
set targets [dict create \
    rxa_quad {
        utilization 52.0 utilization_range 2.0 top_layer M6 supply_layer M6
        south {rx_l* rx_clk} north {t2q_* q2t_* core_clk} west {} east {}
        lanes {rx_l0 rx_l1 rx_l2 rx_l3}
        chains {rx_clk {0 11} core_clk {12 15}}
    } \
    margay_rxa {
        utilization {} utilization_range {} top_layer M7 supply_layer M9
        south {rx_l* rxclk_q*} north {flit_* st_*} west {cfg_* core_clk rst_n scan_*} east {}
        lanes {rx_l00 rx_l01 rx_l02 rx_l03 rx_l04 rx_l05 rx_l06 rx_l07 rx_l08 rx_l09 rx_l10 rx_l11 rx_l12 rx_l13 rx_l14 rx_l15}
        chains {core_clk {0 43}}
    }]
set target [dict get $targets $level]
set max_chain 250

# Read the pending rows of this level
# A failed item whose key (floorplan.LEVEL.ITEM) is listed there is reported open and does not fail the check,
# and a listed item that passes fails until its row is removed.
set pending [dict create]
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] \n] {
        if {[regexp "^floorplan\\.$level\\.(\\S+)\\s+(.*)$" $line -> item reason]} {
            dict set pending $item $reason
        }
    }
    close $handle
}

set passed 0
set failed 0
set open 0
proc verdict {item ok text} {
    global passed failed open pending
    if {$ok && [dict exists $pending $item]} {
        puts "FAIL $item: $text, so the pending row floorplan.$::level.$item must be removed"
        incr failed
    } elseif {$ok} {
        puts "PASS $item: $text"
        incr passed
    } elseif {[dict exists $pending $item]} {
        puts "OPEN $item: $text (pending: [dict get $pending $item])"
        incr open
    } else {
        puts "FAIL $item: $text"
        incr failed
    }
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[info exists block_lefs]} {
    foreach lef $block_lefs {
        read_lef $lef
    }
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check_floorplan: $level from $def_file"

# Name up to five examples of a fault
proc first_few {items} {
    if {[llength $items] == 0} {
        return ""
    }
    return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# Sort the instances
set core [$block getCoreArea]
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}

# Check the utilization of a partition
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach macro $macros {
    set box [$macro getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict get $target utilization] ne ""} {
    set goal [dict get $target utilization]
    set range [dict get $target utilization_range]
    verdict utilization [expr {abs($utilization - $goal) <= $range}] \
        [format "%.1f%% of the core (cells and macros), target %.0f%% within %.0f points" $utilization $goal $range]
} else {
    set free [expr {$core_area - $macro_area}]
    puts [format "NOTE utilization: cells fill %.1f%% of the core outside the macros, no target at this level" [expr {100.0 * $cell_area / $free}]]
}

# Check that every macro keeps its halo clear of rows
# Global placement leaves cells off the rows, so the rows are what holds the legalized cells out of the halo.
if {$macro_halo <= 0} {
    verdict keepout 0 "the flow sets no macro halo"
} else {
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set intruders {}
    foreach macro $macros {
        set box [$macro getBBox]
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set site [$row getBBox]
            if {[$site xMin] < $x1 && [$site xMax] > $x0 && [$site yMin] < $y1 && [$site yMax] > $y0} {
                lappend intruders "[$row getName] by [$macro getName]"
            }
        }
    }
    verdict keepout [expr {[llength $intruders] == 0}] \
        "[llength $intruders] rows within $macro_halo um of [llength $macros] macros[first_few $intruders]"
}

# Check the edge of every port
set die [$block getDieArea]
proc port_edge {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set distances [list \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] \
        east [expr {[$die xMax] - [$box xMax]}]]
    set best ""
    set nearest ""
    foreach {edge distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}
set misplaced {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced $name
        continue
    }
    set edge [port_edge $bterm]
    foreach side {south north west east} {
        foreach pattern [dict get $target $side] {
            if {[string match $pattern $name] && $edge ne $side} {
                lappend misplaced "$name on $edge, wanted $side"
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] \
    "[llength $misplaced] ports on the wrong edge[first_few $misplaced], [llength $unplaced] unplaced[first_few $unplaced]"

# Check that the lanes stand west to east in the PHY's order
set order {}
foreach lane [dict get $target lanes] {
    set total 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match ${lane}_* [$bterm getName]]} {
            set box [$bterm getBBox]
            set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    lappend order [list $lane [expr {$count ? $total / $count : -1}]]
}
set sorted [lmap item [lsort -real -index 1 $order] {lindex $item 0}]
verdict lane_order [expr {$sorted eq [dict get $target lanes]}] "west to east: $sorted"

# Check that each FIFO macro has its read data at the north end
if {$level eq "rxa_quad"} {
    set wrong {}
    set count 0
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} {
            continue
        }
        incr count
        set read_y [[[$macro findITerm {rdata_out[0]}] getBBox] yMin]
        set write_y [[[$macro findITerm {wdata_in[0]}] getBBox] yMin]
        if {$read_y <= $write_y} {
            lappend wrong "[$macro getName] [$macro getOrient]"
        }
    }
    verdict macro_orientation [expr {$count == 4 && [llength $wrong] == 0}] \
        "$count FIFO macros, [llength $wrong] with the read data south[first_few $wrong]"
}

# Check the partitions' row on the band along the south edge of the top
if {$level eq "margay_rxa"} {
    set quads {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "rxa_quad"} {
            lappend quads [list [$macro getName] [[$macro getBBox] xMin] [[$macro getBBox] xMax] [[$macro getBBox] yMin]]
        }
    }
    set problems {}
    set quads [lsort -integer -index 1 $quads]
    if {[lmap quad $quads {lindex $quad 0}] ne {u_quad0 u_quad1 u_quad2 u_quad3}} {
        lappend problems "order [lmap quad $quads {lindex $quad 0}]"
    }
    foreach quad $quads {
        if {abs([um [expr {[lindex $quad 3] - [$core yMin]}]] - $lane_band) > 1.0} {
            lappend problems "[lindex $quad 0] [format %.1f [um [expr {[lindex $quad 3] - [$core yMin]}]]] um above the core's south edge, not on the $lane_band um band"
        }
    }
    for {set index 1} {$index < [llength $quads]} {incr index} {
        set gap [um [expr {[lindex $quads $index 1] - [lindex $quads [expr {$index - 1}] 2]}]]
        if {$gap > 10.0} {
            lappend problems [format "channel of %.1f um before %s" $gap [lindex $quads $index 0]]
        }
    }
    verdict partitions [expr {[llength $quads] == 4 && [llength $problems] == 0}] \
        "[llength $quads] quads[first_few $problems]"
}

# Check that each lane's pins stand in its slot of the PHY row, and each receive
# clock within its quad's four slots, where the flow gives the slots
if {$level eq "margay_rxa" && [info exists lane_slot_width]} {
    set slot [expr {round($lane_slot_width * $dbu)}]
    set outside {}
    set checked 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^rx_l(\d+)_(data|valid)} $name -> lane]} {
            set x0 [expr {[$die xMin] + [scan $lane %d] * $slot}]
            set x1 [expr {$x0 + $slot}]
        } elseif {[regexp {^rxclk_q(\d+)$} $name -> quad]} {
            set x0 [expr {[$die xMin] + 4 * $quad * $slot}]
            set x1 [expr {$x0 + 4 * $slot}]
        } else {
            continue
        }
        incr checked
        set box [$bterm getBBox]
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
            lappend outside [format "%s at %.2f um, slot %.1f to %.1f" $name [um [$box xMin]] [um $x0] [um $x1]]
        }
    }
    verdict lane_slots [expr {$checked == 16 * 65 + 4 && [llength $outside] == 0}] \
        "[llength $outside] of $checked lane and clock pins outside their $lane_slot_width um slots[first_few $outside]"
}

# Check the layers of pins, supply wires and the flow's routing setting
set top_layer [layer_number [dict get $target top_layer]]
set supply_layer [layer_number [dict get $target supply_layer]]
set high {}
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                lappend high "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_layer} {
                lappend high "supply [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
foreach {edge layer} $pin_layers {
    if {[layer_number $layer] > $top_layer} {
        lappend high "the flow puts $edge pins on $layer"
    }
}
if {![info exists top_signal_layer]} {
    lappend high "the flow sets no top signal layer"
} elseif {[layer_number $top_signal_layer] != $top_layer} {
    lappend high "the flow routes signals to $top_signal_layer"
}
verdict layers [expr {[llength $high] == 0}] \
    "signals to [dict get $target top_layer], supplies to [dict get $target supply_layer], [llength $high] above[first_few $high]"

# Trace the scan chains
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# The scan loads of a net, through buffers and inverters
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
            lappend loads [list block "[$inst getName]/$pin"]
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $loads
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "none"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

set chained [dict create]
set chain_faults {}
set unstitched 0
set longest 0
dict for {clock range} [dict get $target chains] {
    lassign $range first last
    for {set index $first} {$index <= $last} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set length 0
        set clocks {}
        set end ""
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                set end "[llength $loads] scan loads after $length flops"
                break
            }
            lassign [lindex $loads 0] kind item
            if {$kind ne "flop"} {
                set end $item
                break
            }
            if {[dict exists $chained [$item getName]]} {
                set end "a loop at [$item getName]"
                break
            }
            dict set chained [$item getName] $index
            incr length
            lappend clocks [clock_port [$item findITerm CLK]]
            set output [$item findITerm QN]
            set net [$output getNet]
        }
        if {$length == 0} {
            incr unstitched
            continue
        }
        set clocks [lsort -unique $clocks]
        set longest [expr {max($longest, $length)}]
        if {$end ne "scan_out\[$index\]"} {
            lappend chain_faults "chain $index ends at $end"
        }
        if {$clocks ne [list $clock]} {
            lappend chain_faults "chain $index runs on $clocks, wanted $clock"
        }
        if {$length > $max_chain} {
            lappend chain_faults "chain $index has $length flops"
        }
    }
}

# Follow the quads' chains through the top
if {$level eq "margay_rxa"} {
    for {set quad 0} {$quad < 4} {incr quad} {
        for {set index 0} {$index < 16} {incr index} {
            set chain [expr {44 + 16 * $quad + $index}]
            set bterm [$block findBTerm "scan_in\[$chain\]"]
            set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
            if {$loads ne [list [list block "u_quad$quad/scan_in\[$index\]"]]} {
                lappend chain_faults "chain $chain reaches [join $loads {, }]"
            }
            set iterm [[$block findInst u_quad$quad] findITerm "scan_out\[$index\]"]
            set loads [expr {[$iterm getNet] eq "NULL" ? {} : [scan_loads [$iterm getNet]]}]
            if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
                lappend chain_faults "quad $quad chain $index leaves to [join $loads {, }]"
            }
        }
    }
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flops
    } elseif {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
set loose [expr {$scan_flops - [dict size $chained]}]
if {$unstitched > 0} {
    verdict chains 0 "$unstitched chains not stitched, $scan_flops scan flops"
} else {
    verdict chains [expr {[llength $chain_faults] == 0 && $loose == 0 && $max_chain >= $scan_max_length}] \
        "$scan_flops scan flops, $loose off the chains, longest chain $longest (limit $max_chain, flow $scan_max_length), $plain_flops plain flops[first_few $chain_faults]"
}

puts "check_floorplan $level: $passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
