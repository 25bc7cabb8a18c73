# Functional ECO stage

source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/clock_report.tcl
source flow/$level/setup.tcl
source flow/$level/eco.tcl

# The revision names the settings, the reports, the new nets and the log lines
set eco_name $::env(ECO_NAME)
source flow/$level/${eco_name}_eco.tcl

set start_dir $::env(START_DIR)
set patch     $::env(ECO_PATCH)

# Open the earlier revision's routed database, before fillers, at both corners.
# A level whose blocks changed is read from its DEF, with the new blocks' views
# as masters.
define_corners {*}$corners
foreach corner $corners {
    foreach lib [list {*}[timing_libraries $corner] {*}[block_libraries $corner]] {
        read_liberty -corner $corner $lib
    }
}
if {$eco_start_from_def} {
    foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_lefs] {
        read_lef $lef
    }
    read_def $start_dir/eco.def
    # A DEF carries no global-connect rules: give the level its supply rules
    # again, so that new cells and fillers join VDD and VSS
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
} else {
    read_db $start_dir/eco.odb
}
set ::clock_tree_built 1
read_constraints
free_test_mode
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
log_step "loaded $start_dir/eco.[expr {$eco_start_from_def ? {def} : {odb}}]"

# Check that the database carries what the start had
set special 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr special
    }
}
set counts [list special $special rules [llength [$block getNonDefaultRules]] regions [llength [$block getRegions]] \
    groups [llength [$block getGroups]] blockages [llength [$block getBlockages]] obstructions [llength [$block getObstructions]]]
log_step "start: [join $counts { }]"
foreach {kind least} $eco_start_counts {
    if {[dict get $counts $kind] < $least} {
        error "$::eco_name: the start has [dict get $counts $kind] $kind, $least expected"
    }
}

# Clock tree before the change, on the start's own extraction
foreach corner $corners {
    read_spef -corner $corner $start_dir/eco.spef
}
report_clock_tree $reports/$::eco_name.clock.before.txt
report_corners $::eco_name.before

# Note every cell of the start
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
log_step "start: [dict size $start_cells] cells"

# Edits
set touched   [dict create]
set new_cells {}
set old_nets  {}
set port_nets [dict create]

proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "$::eco_name: no instance $name"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$::eco_name: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    return $old
}

proc new_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "$::eco_name: no cell $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "$::eco_name: cannot make $name, the name is taken"
    }
    lappend ::new_cells $inst
    return $inst
}

# Net of a reference from the patch
proc patch_net {ref} {
    set block [ord::get_db_block]
    lassign $ref kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$::eco_name: no net $name"
            }
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "$::eco_name: no port $name"
            }
            set net [$bterm getNet]

            # Load the port's buffer, as the start's logic does, and not the
            # port net, which the repair would then buffer again
            set loads [lmap iterm [$net getITerms] {$iterm getInst}]
            if {[llength $loads] == 1 && [string match port_*_buffer* [[lindex $loads 0] getName]]} {
                set net [[find_iterm [lindex $loads 0] Y] getNet]
            }
        }
        pin {
            set iterm [find_iterm [find_inst $name] $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${::eco_name}_[regsub -all {[^A-Za-z0-9]+} $name _]_$pin"]
                $iterm connect $net
            }
        }
        default {
            error "$::eco_name: reference $ref is not handled"
        }
    }
    return $net
}

# Source of a clock net through buffers and inverters: a port, a clock gate or other logic
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list open [$net getName]]
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [$driver getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB|CLKBUF)} $master]} {
            return [list logic [$driver getName]]
        }
        set net [[find_iterm $driver A] getNet]
    }
    return [list deep [$net getName]]
}

# A new register is a scan flop of the synthesized flop's drive and flavour,
# on the clock leaf and scan enable of the reference register that its
# pattern names. Every leaf must come from the clock port through buffers alone.
proc clock_reference {name} {
    foreach {pattern reference} $::eco_clock_references {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            return [find_inst $reference]
        }
    }
    error "$::eco_name: no clock reference for $name"
}

proc leaf_of {reference} {
    set net [[find_iterm $reference CLK] getNet]
    if {[info exists ::env(ECO_CLOCK_NET)]} {
        set net [[ord::get_db_block] findNet $::env(ECO_CLOCK_NET)]
        if {$net eq "NULL"} {
            error "$::eco_name: no clock net $::env(ECO_CLOCK_NET)"
        }
    }
    set source [clock_source $net]
    if {$source ne [list port $::eco_clock_port]} {
        error "$::eco_name: clock net [$net getName] comes from [join $source { }], not from port $::eco_clock_port through buffers alone"
    }
    return $net
}

foreach {pattern name} $eco_clock_references {
    set leaf [leaf_of [find_inst $name]]
    log_step "$::eco_name: new registers $pattern on [$leaf getName], which $eco_clock_port drives through buffers alone"
}
set new_registers {}
set clock_nets {}

proc eco_register {name synth_master} {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $synth_master -> drive flavor]} {
        error "$::eco_name: register $name is a $synth_master, which has no scan twin"
    }
    set reference [clock_reference $name]
    set inst [new_cell $name SDFHx${drive}_ASAP7_75t_$flavor]
    set leaf [leaf_of $reference]
    connect [find_iterm $inst CLK] $leaf
    connect [find_iterm $inst SE] [[find_iterm $reference SE] getNet]
    set net [odb::dbNet_create [ord::get_db_block] "${::eco_name}_[regsub -all {[^A-Za-z0-9]+} $name _]_qn"]
    connect [find_iterm $inst QN] $net
    lappend ::new_registers $inst
    lappend ::clock_nets [$leaf getName]
}

proc eco_gate {name master pins} {
    set inst [new_cell $name $master]
    foreach {pin ref} $pins {
        connect [find_iterm $inst $pin] [patch_net $ref]
    }
}

proc eco_connect {name pin ref} {
    set old [connect [find_iterm [find_inst $name] $pin] [patch_net $ref]]
    if {$old ne "NULL"} {
        lappend ::old_nets [$old getName]
    }
}

# New ports, each beside a port of the start, on its layer and in its shape
foreach {name neighbour offset} $eco_pins {
    set other [$block findBTerm $neighbour]
    if {$other eq "NULL"} {
        error "$::eco_name: no port $neighbour"
    }
    set other_pin [lindex [$other getBPins] 0]
    set box [lindex [$other_pin getBoxes] 0]
    set shift [expr {round($offset * $dbu)}]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INPUT
    $bterm setSigType SIGNAL
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
    $pin setPlacementStatus [$other_pin getPlacementStatus]
    touch $net
    log_step "$::eco_name: port $name on [[$box getTechLayer] getName] at [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $offset}]] um"
}

# Check that the new pins keep the spacing of their neighbours
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend pin_boxes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach {name neighbour offset} $eco_pins {
    lassign [lsearch -inline -index 0 $pin_boxes $name] -> layer x0 y0 x1 y1
    foreach other $pin_boxes {
        lassign $other other_name other_layer ox0 oy0 ox1 oy1
        if {$other_name eq $name || $other_layer ne $layer || $oy1 < $y0 || $oy0 > $y1} {
            continue
        }
        set gap [expr {max($ox0 - $x1, $x0 - $ox1)}]
        if {$gap < $eco_pin_gap * $dbu} {
            error "$::eco_name: port $name stands [expr {$gap / double($dbu)}] um from $other_name"
        }
    }
}

# Apply the patch, and read the constraints again for the new ports
global_route -start_incremental
source $patch
read_constraints
free_test_mode
log_step "$::eco_name: [llength $new_cells] cells made, [llength $old_nets] inputs moved off their old nets"

# Sweep the logic that drove only the replaced inputs. Registers, macros,
# clock gates, spares and held cells stay.
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        dict unset touched $name
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$driver isDoNotTouch] || [string match spare_* [$driver getName]] ||
        [$master findMTerm CLK] ne "NULL"} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
            lappend queue [$input getName]
            touch $input
        }
    }
    lappend removed [list [$driver getName] [$master getName] $name]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict unset touched $name
}
log_step "$::eco_name: [llength $removed] cells removed whose function the change replaces"

# Hold the start cells in place while the new ones are legalized
proc hold_start_cells {} {
    dict for {name start} $::start_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc free_start_cells {} {
    dict for {name start} $::start_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED" && [lindex $start 3] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc count_moved {} {
    set count 0
    dict for {name start} $::start_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL" && [$inst getLocation] ne [lrange $start 1 2]} {
            incr count
        }
    }
    return $count
}

# Place each new cell at the centre of the placed cells it connects to, in
# rounds, so that cells between new cells follow, then legalize with every
# start cell held
proc connected_centre {inst placed} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $::clock_nets} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || ![dict exists $placed [$cell getName]]} {
                continue
            }
            set box [expr {[[$cell getMaster] isBlock] ? [$other getBBox] : [$cell getBBox]}]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed [$inst getName] 1
    }
}

# Put each new register beside its clock reference, and in the group that the level names for it
foreach inst $new_registers {
    $inst setLocation {*}[[clock_reference [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    foreach {pattern group_name} $eco_groups {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            set group [$block findGroup $group_name]
            if {$group eq "NULL"} {
                error "$::eco_name: no group $group_name"
            }
            $group addInst $inst
        }
    }
}
lassign [[find_inst [lindex $eco_clock_references 1]] getLocation] reference_x reference_y
set new_gates {}
foreach inst $new_cells {
    if {$inst ni $new_registers} {
        lappend new_gates $inst
    }
}
for {set round 0} {$round < 4} {incr round} {
    set next $placed
    foreach inst $new_gates {
        set centre [connected_centre $inst $placed]
        if {$centre eq ""} {
            set centre [list $reference_x $reference_y]
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set next [$inst getName] 1
    }
    set placed $next
}
hold_start_cells
detailed_placement
free_start_cells
check_placement
log_step "$::eco_name: new cells placed, [count_moved] start cells moved"

# Scan inputs that a net reaches through repeaters
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend loads $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

# Scan chain of a scan input: its flops in order
proc chain_flops {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] < 4096} {
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "$::eco_name: chain $index branches to [llength $loads] scan inputs after [llength $flops] flops"
        }
        set flop [lindex $loads 0]
        lappend flops $flop
        set net [[find_iterm $flop QN] getNet]
    }
    return $flops
}

# Stitch each new register into the nearest chain of its clock that has room,
# ahead of that chain's nearest flop
set chain_of [dict create]
set chain_length [dict create]
foreach spec $scan_chains {
    lassign $spec chain_clock first last
    if {$chain_clock ne $eco_clock_port} {
        continue
    }
    for {set index $first} {$index <= $last} {incr index} {
        set flops [chain_flops $index]
        dict set chain_length $index [llength $flops]
        foreach inst $flops {
            dict set chain_of [$inst getName] $index
        }
    }
}
set scan_links {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    dict for {name index} $chain_of {
        if {[dict get $chain_length $index] >= $scan_max_length} {
            continue
        }
        lassign [[$block findInst $name] getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "$::eco_name: no chain of $eco_clock_port has room for [$inst getName]"
    }
    set next [$block findInst $best]
    set index [dict get $chain_of $best]
    set scan_net [[find_iterm $next SI] getNet]
    connect [find_iterm $inst SI] $scan_net
    connect [find_iterm $next SI] [[find_iterm $inst QN] getNet]
    dict incr chain_length $index
    dict set chain_of [$inst getName] $index
    lappend scan_links [list [$inst getName] $index $best [format %.1f [expr {$best_distance / double($dbu)}]]]
    log_step "$::eco_name: [$inst getName] on chain $index ahead of $best, [dict get $chain_length $index] flops"
}

# Route the changed nets again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set_routing_layers -signal M2-$top_signal_layer -clock $clock_bottom_layer-$top_signal_layer
estimate_parasitics -global_routing

# Repair slew, load and timing on the changed nets alone. Start cells and
# untouched nets are held, so a repair adds buffers and sizes only new cells.
# As in the routed repair stage, only nets over a limit are buffered, because
# repair_design on the routed top buffers nets over the quads against
# crosstalk, which no limit asks for.
proc limit_nets {} {
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -global_routing
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set_case_analysis 0 [get_ports scan_en]
    set nets {}
    foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        if {[dict exists $::touched_plain $net]} {
            lappend nets [dict get $::touched_plain $net]
        }
    }
    return [lsort -unique $nets]
}

set touched_plain [dict create]
foreach name [dict keys $touched] {
    dict set touched_plain [string map {\\ ""} $name] $name
}
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set before [llength [$block getInsts]]
hold_start_cells
global_route -start_incremental

# Size up the new drivers of nets over a limit, then buffer those still over
set sized 0
foreach name [limit_nets] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $start_cells [[$driver getInst] getName]] && [size_up [$driver getInst]]} {
        incr sized
    }
}
set slow_nets [limit_nets]
log_step "$::eco_name: sized up $sized new drivers, [llength $slow_nets] changed nets still over a limit: [join $slow_nets { }]"
if {[llength $slow_nets] > 0} {
    set kept {}
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && $name ni $slow_nets && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    foreach net $kept {
        $net setDoNotTouch 0
    }
}
log_step "$::eco_name: [expr {[llength [$block getInsts]] - $before}] cells after the slew repair"
estimate_parasitics -global_routing
if {[worst_slack -max] < 0} {
    repair_setup -setup_margin 0.0
    log_step "$::eco_name: [expr {[llength [$block getInsts]] - $before}] cells after the setup repair"
}
if {![info exists eco_hold_margin]} {
    set eco_hold_margin $routed_hold_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
log_step "$::eco_name: [expr {[llength [$block getInsts]] - $before}] cells after the hold repair"
detailed_placement
free_start_cells
global_route -end_incremental
foreach item $held {
    $item setDoNotTouch 0
}
log_step "$::eco_name: repair added [expr {[llength [$block getInsts]] - $before}] cells, [count_moved] start cells moved"

# Route in detail and clear the last markers
detailed_route -output_drc $reports/$::eco_name.drc.rpt -verbose 1
clear_route_markers $reports/$::eco_name.drc.rpt $::eco_name
check_antennas -report_file $reports/$::eco_name.antenna.rpt
log_step "$::eco_name: [route_violations $reports/$::eco_name.drc.rpt] routing violations, [count_moved] start cells moved"

# Record the cells added, removed, resized and moved, and the nets rerouted
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start_cells $name]} {
        lappend added [list $name [[$inst getMaster] getName] [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]]
        continue
    }
    lassign [dict get $start_cells $name] master start_x start_y
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized [list $name $master [[$inst getMaster] getName]]
    }
    if {$x != $start_x || $y != $start_y} {
        lappend moved [list $name $start_x $start_y $x $y]
    }
}
set rerouted {}
foreach name [lsort [dict keys $touched]] {
    if {[$block findNet $name] ne "NULL"} {
        lappend rerouted $name
    }
}
set out [open $reports/$::eco_name.eco.txt w]
puts $out "# cells added: [llength $added]"
foreach item $added {
    puts $out "added [join $item { }]"
}
puts $out "# cells removed: [llength $removed] (each drove only logic whose function the change replaces)"
foreach item $removed {
    lassign $item name master net
    puts $out "removed $name $master, its output $net fed only the replaced cone"
}
puts $out "# cells resized: [llength $resized]"
foreach item $resized {
    puts $out "resized [join $item { }]"
}
puts $out "# cells moved: [llength $moved]"
foreach item $moved {
    puts $out "moved [join $item { }]"
}
puts $out "# scan links: register, chain, next flop, distance in um"
foreach item $scan_links {
    puts $out "scan [join $item { }]"
}
puts $out "# nets rerouted: [llength $rerouted]"
foreach name $rerouted {
    puts $out "net $name"
}
close $out
set placed_cells 0
foreach name [dict keys $start_cells] {
    lassign [dict get $start_cells $name] master
    if {![string match TAPCELL* $master]} {
        incr placed_cells
    }
}
log_step [format "$::eco_name: %d cells added (%.2f%% of %d), %d removed, %d resized, %d moved, %d nets rerouted" \
    [llength $added] [expr {100.0 * [llength $added] / $placed_cells}] $placed_cells [llength $removed] \
    [llength $resized] [llength $moved] [llength $rerouted]]
if {[llength $moved] > 0} {
    error "$::eco_name: [llength $moved] start cells moved"
}

# Time the new wires, then report the clock tree and the changed paths. The
# constraints are read again, so that the port budgets take the mean clock
# arrival on the extracted wires.
extract_corners $build/final.spef
read_constraints
free_test_mode
report_clock_tree $reports/$::eco_name.clock.txt
report_corners $::eco_name
report_eco_provisions $reports/$::eco_name.eco_provisions.txt
set out [open $reports/$::eco_name.paths.txt w]
foreach {from to} $eco_paths {
    set ends [find_timing_paths -path_delay max -corner SS -from [eval $from] -to [eval $to] -group_path_count 1000 -sort_by_slack]
    set worst [expr {[llength $ends] > 0 ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $out "setup at SS from $from to $to: [llength $ends] paths, worst slack $worst ps"
    foreach path_end $ends {
        puts $out [format "  %8.1f  %s -> %s" [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    log_step "$::eco_name: setup at SS from $from to $to: worst slack $worst ps"
}
close $out

# Fill the rows again and write the level as the final stage does
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
detailed_route -check_only -output_drc $reports/final.drc.rpt
check_antennas -report_file $reports/final.antenna.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net
}
log_step "final: [route_violations $reports/final.drc.rpt] routing violations"
save_stage final
write_verilog $build/final.v
read_constraints
write_sdc $build/final.sdc
