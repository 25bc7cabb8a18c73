# Clock tree stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl
load_corners spares 0
source flow/$level/clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set port_buffer BUFx4_ASAP7_75t_R

# Detach the macro clock pins from their gates. The tree builder would put the
# macros on a tree of their own, clocked far from the registers. Without them
# each gate is a leaf of the register tree.
set gated {}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    foreach iterm $pins {
        $iterm disconnect
    }
    if {[llength $pins] > 0} {
        lappend gated [list $gate $net $pins]
    }
}
log_step "detached the clock pins of [llength $gated] gated macro clocks"

build_clock_trees

# Hang the macros on their gates again. Each gate moves beside its macro's
# clock pin, and a clock buffer stands between them.
foreach item $gated {
    lassign $item gate net pins
    foreach iterm $pins {
        $iterm connect $net
    }
    set box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $pin_x $pin_y
    set name [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} [$gate getName]] _]
    set loads [lmap iterm $pins {timing_pin $iterm}]
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $loads \
        -buffer_name ${name}_drive -net_name ${name}_clock \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]]
    set_dont_touch $buffer
}
detailed_placement

# Read the constraints again, so that the port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_constraints
free_test_mode
source flow/$level/clock.tcl
estimate_parasitics -placement

# Move each gate up the register tree until its macro is clocked nearest the
# registers' mean. The macro's setup and its 50 ps hold then share the period
# as the flops' do, and hold repair needs few buffers at its inputs. A gate
# takes no clock from farther than gate_reach, to keep its wire short.
set gate_reach 80.0
foreach item $gated {
    lassign $item gate net pins
    set macro_pin [timing_pin [lindex $pins 0]]
    set clock [get_name [lindex [get_property $macro_pin clocks] 0]]
    set mean [mean_clock_arrival $clock SS]
    set offset [expr {[clock_latency $macro_pin SS] - $mean}]
    set gate_pin [timing_pin [$gate findITerm CLK]]
    set target [expr {[clock_latency $gate_pin SS] - $offset}]

    # Walk up the tree and keep the net whose arrival is nearest the target
    set best_net [[$gate findITerm CLK] getNet]
    set best_gap [expr {abs($offset)}]
    set net $best_net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        lassign [$gate getLocation] gate_x gate_y
        if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $gate_reach * $dbu} {
            break
        }
        set arrival [clock_latency [timing_pin $input] SS]
        if {$arrival ne "" && abs($arrival - $target) < $best_gap} {
            set best_gap [expr {abs($arrival - $target)}]
            set best_net $net
        }
    }
    set clock_pin [$gate findITerm CLK]
    if {$best_net ne [$clock_pin getNet]} {
        $gate setDoNotTouch 0
        $clock_pin disconnect
        $clock_pin connect $best_net
        $gate setDoNotTouch 1
    }
    log_step [format "gate %s on %s, macro clocked %+.1f ps from the mean before" \
        [$gate getName] [$best_net getName] $offset]
}
estimate_parasitics -placement
if {[info procs balance_clock_trees] ne ""} {
    balance_clock_trees
}
report_clock_tree $reports/cts.clock.txt

# Put a buffer between each port and the logic that it meets. Inputs that
# reach a single register need none, nor do outputs that load only their
# driver. A block's pin counts as logic, since the block's own port buffer
# lies beyond it. The buffers and the port nets are kept, or the timing
# repairs take the buffers out again.
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set registers [get_full_name $cell] 1
    }
}
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set logic 0
    foreach pin $loads {
        if {![dict exists $registers [get_full_name [get_property $pin instance]]]} {
            set logic 1
        }
    }
    if {$logic || [llength $loads] > 1} {
        set name [regsub -all {[^A-Za-z0-9]+} [get_name $port] _]
        set buffer [insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] \
            -buffer_name port_${name}_buffer -net_name port_${name}_net]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects $port]
        incr port_buffers
    }
}
# Where the level asks for it, an output that a register drives alone gets a
# buffer too, such as a scan chain that ends on a spare flop.
foreach port [all_outputs] {
    set net [get_nets -quiet -of_objects $port]
    set alone 0
    if {[info exists buffer_register_outputs] && $buffer_register_outputs} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[get_property [get_property $driver instance] is_sequential]} {
                set alone 1
            }
        }
    }
    if {$alone || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        set name [regsub -all {[^A-Za-z0-9]+} [get_name $port] _]
        set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port \
            -buffer_name port_${name}_buffer -net_name port_${name}_net]
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects $port]
        incr port_buffers
    }
}
log_step "buffered $port_buffers ports that meet logic"

# Repair slew and load. Case analysis holds scan_en constant, and repair
# passes constant nets by, so its case analysis is lifted here and the
# constraints are read once more after.
unset_case_analysis [get_ports scan_en]
repair_design
read_constraints
free_test_mode
source flow/$level/clock.tcl
estimate_parasitics -placement

# Repair timing on the propagated clocks at both corners. Hold keeps a margin
# for the routed wires and for the top, which reads the quad's view.
repair_setup -setup_margin 10.0
repair_timing -hold -hold_margin 15.0
detailed_placement
check_placement

# Report and save
estimate_parasitics -placement
report_clock_tree $reports/cts.clock.txt
report_corners cts
report_eco_provisions $reports/cts.eco.txt
save_stage cts
