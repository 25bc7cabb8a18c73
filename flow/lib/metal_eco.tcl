# Metal-only ECO stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl

set block_db $::env(START_DB)
set change   $::env(ECO_CHANGE)

# Open the routed database of the earlier revision at both corners
define_corners {*}$corners
foreach corner $corners {
    foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $block_db
set ::clock_tree_built 1
read_constraints
free_test_mode
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
log_step "loaded $block_db"

# Spare cells
# A spare logic gate has every input on its group's tie net and drives
# nothing. Each gate that a change takes is recorded with its change.
set eco_gates {}
set eco_nets  {}
set eco_used  [dict create]

proc is_free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                return 0
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

# Centre of the pins on a list of nets, in database units
proc pins_centre {nets} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "eco: no pins to place a gate near"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Take the free spare of a cell nearest to a point
proc take_spare {master x y} {
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || [dict exists $::eco_used [$inst getName]] ||
            ![is_free_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $master"
    }
    dict set ::eco_used [$best getName] 1
    $best setDoNotTouch 0
    return $best
}

# Note a net whose wiring the change touches
proc touch_net {net} {
    if {$net ni $::eco_nets} {
        lappend ::eco_nets $net
    }
}

# Move one pin to another net. A spare's tie net is held against repairs.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    foreach held [list $old $net] {
        if {$held ne "NULL" && [$held isDoNotTouch]} {
            $held setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        touch_net $old
        $iterm disconnect
    }
    $iterm connect $net
    touch_net $net
}

# Build one gate of a change from the nearest free spare. The inputs are
# nets; the output gets a new net of the given name, which is returned.
proc spare_gate {change master output inputs} {
    set block [ord::get_db_block]
    set nets [dict values $inputs]
    lassign [pins_centre $nets] x y
    set inst [take_spare $master $x $y]
    dict for {pin net} $inputs {
        reconnect [$inst findITerm $pin] $net
    }
    set out [odb::dbNet_create $block $output]
    set out_pin ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
            set out_pin $iterm
        }
    }
    reconnect $out_pin $out
    set box [$inst getBBox]
    lappend ::eco_gates [list $change [$inst getName] $master $output \
        [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
    return $out
}

# Take the free spare flop of a clock nearest to the pins of some nets. The
# flop keeps its clock and its place in the scan chain, and the change then
# feeds its D input.
proc spare_flop {change clock near} {
    lassign [pins_centre $near] x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_*_$clock [$inst getName]] || [dict exists $::eco_used [$inst getName]]} {
            continue
        }
        set d [[$inst findITerm D] getNet]
        if {$d eq "NULL" || ![string match spare_*_low [$d getName]]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare flop on $clock"
    }
    dict set ::eco_used [$best getName] 1
    $best setDoNotTouch 0
    set box [$best getBBox]
    lappend ::eco_gates [list $change [$best getName] [[$best getMaster] getName] [[[$best findITerm QN] getNet] getName] \
        [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]] \
        [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]]
    return $best
}

# Make the change on the database
global_route -start_incremental
source $change
log_step "eco: [llength $eco_gates] spare gates taken, [llength $eco_nets] nets touched"

# Route the touched nets again
foreach net $eco_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
detailed_route -output_drc $reports/b1.drc.rpt -verbose 1
clear_route_markers $reports/b1.drc.rpt b1
check_antennas -report_file $reports/b1.antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
log_step "b1: [route_violations $reports/b1.drc.rpt] routing violations"

# Record the gates and nets of each change
set out [open $reports/b1.eco.txt w]
puts $out "# change spare cell output x_um y_um"
foreach gate $eco_gates {
    puts $out [join $gate " "]
}
puts $out "# nets rerouted"
foreach net $eco_nets {
    puts $out "net [$net getName]"
}
close $out

# Time the new wires and save the revision
extract_corners $build/final.spef
report_clock_tree $reports/b1.clock.txt
report_corners b1
report_eco_provisions $reports/b1.eco_provisions.txt
save_stage final
write_verilog $build/final.v
read_constraints
write_sdc $build/final.sdc
