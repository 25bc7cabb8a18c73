# Spare cell stage

source flow/lib/common.tcl
source flow/lib/plan.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_stage place

# Spare flops of each clock in a group: one, unless the level's settings or
# those of a later stepping ask for more
if {![info exists spare_flops_per_clock]} {
    set spare_flops_per_clock 1
}
if {![string is integer -strict $spare_flops_per_clock] || $spare_flops_per_clock < 1} {
    error "spares: spare_flops_per_clock is $spare_flops_per_clock, not a whole number of at least 1"
}

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Measure the standard cell area that the spares follow
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Mark the square microns that the rows cover. Macros and partitions have
# no rows, and a partition holds spares of its own.
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu)}]
    for {set row_x [expr {int([$box xMin] / $dbu)}]} {$row_x < [$box xMax] / $dbu} {incr row_x} {
        dict set rows_at $row_x,$row_y 1
    }
}

# Lay a grid over the core and keep the points with rows within half a pitch
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set step_x  [expr {($core_x1 - $core_x0) / $columns}]
set step_y  [expr {($core_y1 - $core_y0) / $rows}]
set reach   [expr {int($spare_pitch / 2)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                             [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
        set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
        set near 0
        for {set dy -$reach} {$dy <= $reach && !$near} {incr dy} {
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                if {[dict exists $rows_at [expr {int($x) + $dx}],[expr {int($y) + $dy}]]} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            continue
        }

        # Move a point off a macro to the nearest side of it that has rows, past its halo
        set gap [expr {[info exists spare_side_gap] ? $spare_side_gap : 1.0}]
        foreach box $macros {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set sides {}
                foreach side [list [list [expr {$x0 - $macro_halo - $gap}] $y] [list [expr {$x1 + $macro_halo + $gap}] $y] \
                                   [list $x [expr {$y0 - $macro_halo - $gap}]] [list $x [expr {$y1 + $macro_halo + $gap}]]] {
                    lassign $side side_x side_y
                    if {[dict exists $rows_at [expr {int($side_x)}],[expr {int($side_y)}]]} {
                        lappend sides [list [expr {abs($side_x - $x) + abs($side_y - $y)}] $side_x $side_y]
                    }
                }
                if {[llength $sides] > 0} {
                    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
                } else {
                    set x [expr {$x - $x0 < $x1 - $x ? $x0 - $macro_halo - $gap : $x1 + $macro_halo + $gap}]
                }
            }
        }
        lappend points [list $x $y]
    }
}

# Size the groups: spare_flops_per_clock scan flops of each clock, then as
# many logic sets as the share allows, some groups taking one set more, so
# that more flops leave fewer sets and the share stays the same. The share
# counts the cell area at the end of the flow, which the clock trees and the
# repairs make larger than at placement by spare_growth: 10% in A0's quad
# and 12% in its top, whose lane band takes some 2,000 hold cells after this
# stage.
set clocks {}
foreach chain $scan_chains {
    lappend clocks [lindex $chain 0]
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set set_area 0.0
foreach {name count} $spare_logic {
    set set_area [expr {$set_area + $count * [master_area $name]}]
}
if {![info exists spare_growth]} {
    set spare_growth 1.15
}
set fixed_area [expr {[llength $clocks] * $spare_flops_per_clock * [master_area $spare_flop] + [master_area $spare_tie]}]
set total_sets [expr {max([llength $points], \
    round(($spare_share * $cell_area * $spare_growth - [llength $points] * $fixed_area) / $set_area))}]
log_step [format "spares: %d groups on a %.1f x %.1f um grid, %d logic sets, for %.1f um2 of cells" \
    [llength $points] $step_x $step_y $total_sets $cell_area]
if {$spare_flops_per_clock != 1} {
    log_step "spares: $spare_flops_per_clock scan flops of each clock in every group"
}

# Find the clock nets that the spare flops join
foreach clock $clocks {
    set clock_net($clock) [[$block findBTerm $clock] getNet]
}

# Follow a scan link from a net, through the buffers and inverters of
# placement's repair, to the next scan input or scan output port. Returns the
# net that reaches it and the pin or port.
proc next_in_chain {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $net $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list $net $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    error "scan link from [$net getName] reaches no scan input or output"
}

# Trace every chain from its scan input, to know each flop's chain and each chain's length
set chain_of [dict create]
foreach spec $scan_chains {
    lassign $spec clock first last
    set chained($clock) {}
    for {set index $first} {$index <= $last} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set chain_length($index) 0
        while {1} {
            set successor [lindex [next_in_chain $net] 1]
            if {[string match *dbBTerm $successor]} {
                break
            }
            set flop [$successor getInst]
            dict set chain_of $flop $index
            lappend chained($clock) $flop
            incr chain_length($index)
            set net [[$flop findITerm QN] getNet]
        }
    }
}

# Put a spare flop into the chain of the nearest scan flop on its clock whose
# chain has room, just ahead of that flop's successor
proc join_chain {spare clock x y} {
    set block [ord::get_db_block]
    set best ""
    set best_distance 0
    foreach inst $::chained($clock) {
        if {$::chain_length([dict get $::chain_of $inst]) >= $::scan_max_length} {
            continue
        }
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lassign [next_in_chain [[$best findITerm QN] getNet]] link successor
    set spare_net [odb::dbNet_create $block "[$spare getName]_scan"]
    $successor disconnect
    $successor connect $spare_net
    [$spare findITerm SI] connect $link
    [$spare findITerm QN] connect $spare_net
    [$spare findITerm SE] connect [[$best findITerm SE] getNet]
    set chain [dict get $::chain_of $best]
    dict set ::chain_of $spare $chain
    incr ::chain_length($chain)
    return [$best getName]
}

# Build the groups
set group 0
set logic_cells {}
set flops {}
foreach point $points {
    lassign $point x y
    set location [list [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
    set low [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm L] connect $low
    lappend logic_cells $tie
    set members($group) [list $tie]

    set sets [expr {$total_sets / [llength $points] + ($group < $total_sets % [llength $points])}]
    set index 0
    for {set copy 0} {$copy < $sets} {incr copy} {
        foreach {name count} $spare_logic {
            for {set each 0} {$each < $count} {incr each} {
                set master [$db findMaster $name]
                set inst [odb::dbInst_create $block $master spare_${group}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                        [$inst findITerm [$mterm getName]] connect $low
                    }
                }
                lappend logic_cells $inst
                lappend members($group) $inst
                incr index
            }
        }
    }

    # The first flop of a clock is spare_<group>_<clock>, each further one
    # spare_<group>_f<copy>_<clock>, so that spare_*_<clock> finds them all
    foreach clock $clocks {
        for {set copy 0} {$copy < $spare_flops_per_clock} {incr copy} {
            set name [expr {$copy == 0 ? "spare_${group}_${clock}" : "spare_${group}_f${copy}_${clock}"}]
            set flop [odb::dbInst_create $block [$db findMaster $spare_flop] $name]
            [$flop findITerm D] connect $low
            [$flop findITerm CLK] connect $clock_net($clock)
            lappend flops [list $flop $clock $x $y]
            lappend members($group) $flop
        }
    }

    foreach inst $members($group) {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }

    # Join a group that stands in a region to that region's cells, or legalizing pushes it out
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[lindex $location 0] >= [$box xMin] && [lindex $location 0] <= [$box xMax] &&
                [lindex $location 1] >= [$box yMin] && [lindex $location 1] <= [$box yMax]} {
                foreach inst $members($group) {
                    [lindex [$region getGroups] 0] addInst $inst
                }
            }
        }
    }
    incr group
}

# Stitch the spare flops into the chains of their clocks
foreach item $flops {
    lassign $item flop clock x y
    set after [join_chain $flop $clock [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
    log_step "  [$flop getName] follows $after"
}
set longest 0
foreach index [array names chain_length] {
    set longest [expr {max($longest, $chain_length($index))}]
}
log_step "spares: longest chain $longest flops, at most $scan_max_length"
foreach clock $clocks {
    set chain_count 0
    set on_chains 0
    foreach spec $scan_chains {
        lassign $spec spec_clock first last
        if {$spec_clock ne $clock} {
            continue
        }
        for {set index $first} {$index <= $last} {incr index} {
            incr chain_count
            incr on_chains $chain_length($index)
        }
    }
    log_step [format "spares: %d scan flops on the %d chains of %s, %d places left of %d" \
        $on_chains $chain_count $clock [expr {$chain_count * $scan_max_length - $on_chains}] \
        [expr {$chain_count * $scan_max_length}]]
}

# Hang each scan enable that still sits on the port's own net, the clock
# gates' among them, on the branch of the nearest chained flop. The scan
# enable is constant in both modes, so repair leaves its port net as it is,
# and on the top that net crossed the whole strip.
set port_net [[$block findBTerm scan_en] getNet]
set chained_flops [concat {*}[lmap clock $clocks {set chained($clock)}]]
foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
        continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach flop $chained_flops {
        set net [[$flop findITerm SE] getNet]
        if {$net eq $port_net} {
            continue
        }
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect [[$best findITerm SE] getNet]
        $inst setDoNotTouch $kept
    }
}

# Keep the spare logic and its ties. The flops stay free, because the tree builder stops at a flop under dont_touch.
foreach inst $logic_cells {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_connect

# Legalize everything, then check the spread of the groups
detailed_placement
check_placement

# Find the point of the rows farthest from the centre of a group
set centres {}
set spare_area 0.0
for {set index 0} {$index < $group} {incr index} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members($index) {
        lassign [$inst getLocation] inst_x inst_y
        set sum_x [expr {$sum_x + $inst_x / double($dbu)}]
        set sum_y [expr {$sum_y + $inst_y / double($dbu)}]
        set spare_area [expr {$spare_area + [master_area [[$inst getMaster] getName]]}]
    }
    set count [llength $members($index)]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set farthest 0.0
set farthest_point {}
foreach key [dict keys $rows_at] {
    lassign [split $key ,] x y
    set x [expr {$x + 0.5}]
    set y [expr {$y + 0.5}]
    set nearest 1e9
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_point [list $x $y]
    }
}
set out [open $reports/spares.txt w]
puts $out [format "groups           %d" $group]
puts $out [format "spare area       %.1f um2 (%.2f%% of %.1f um2)" $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $out [format "farthest point   %.1f um from a group, at (%.1f, %.1f)" $farthest {*}$farthest_point]
foreach centre $centres {
    puts $out [format "group at (%.1f, %.1f)" {*}$centre]
}
close $out
log_step [format "spares: %.1f um2, %.2f%% of the cell area, every point within %.1f um of a group" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $farthest]

estimate_parasitics -placement
report_timing_summary spares
save_stage spares
