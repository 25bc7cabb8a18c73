# Top clock and reset distribution

# Estimate clock wires on M5, where the trunk along the strip will be routed
set_wire_rc -clock -layer M5

# Give the quads' reset pins a branch of their own, which starts at the
# rst_n pin and is fixed there. Left to the placer, the branch buffer sat
# midway along the strip, and timing repair then strung 26 buffers on the
# way to the farthest quad. The stages after placement source this file
# again and find the branch in place.
proc fix_beside_port {inst port} {
    set block [ord::get_db_block]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$pin_y < [$box yMin] || $pin_y >= [$box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        for {set x [expr {[$box xMin] + 4 * $site}]} {$x + $width <= [$box xMax]} {incr x $site} {
            set free 1
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other isPlaced] && [$other_box xMin] < $x + $width && [$other_box xMax] > $x
                    && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $x [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free site beside $port for [$inst getName]"
}
if {[llength [get_cells -quiet rst_n_quads*]] == 0} {
    set quad_resets [get_pins u_quad*/rst_n]
    set reset_branch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net rst_n -load_pins $quad_resets \
        -buffer_name rst_n_quads -net_name rst_n_quads]
    set_dont_touch $reset_branch
    set branch_inst [[ord::get_db_block] findInst [get_full_name $reset_branch]]
    fix_beside_port $branch_inst rst_n
    log_step "rst_n reaches [llength $quad_resets] quad pins through [get_full_name $reset_branch] at [$branch_inst getLocation]"
}

# Delay rst_n into the core reset synchronizer beside its pin. In scan
# shift, rst_n is timed as a test input against core_clk, and the
# synchronizer's clear was released 20 ps too early for its removal check.
# In functional mode the clear is bounded by its maximum delay alone. A
# level's settings may name more synchronizers for the same delay.
if {[llength [get_cells -quiet rst_n_release*]] == 0} {
    set synchronizers [expr {[info exists release_delay_synchronizers] ? $release_delay_synchronizers : {u_core_reset_sync}}]
    set clears {}
    foreach synchronizer $synchronizers {
        lappend clears {*}[get_pins -of_objects [get_cells $synchronizer.*] -filter "name == RESETN"]
    }
    set release_delay [insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net rst_n -load_pins $clears \
        -buffer_name rst_n_release -net_name rst_n_release]
    set_dont_touch $release_delay
    log_step "rst_n reaches [llength $clears] clears of [join $synchronizers {, }] through [get_full_name $release_delay]"
}

# Each flit buffer macro's clock pin takes 25 fF, more than its ICGx1 gate
# drives within the clock slew limit, so a clock buffer stands beside the pin.
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# Trunk cells, and the longest wire between two of them
set trunk_buffer  BUFx16f_ASAP7_75t_R
set tap_buffer    BUFx12f_ASAP7_75t_R
set delay_buffer  BUFx6f_ASAP7_75t_R
set trunk_spacing 110.0

# Place a trunk buffer with its output net
proc trunk_cell {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Move pins to another net, through the dont_touch of their cells
proc move_pins {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

# The core_clk trunk runs from the west pin down to the first rows above
# the quads and along them to the middle of the quads' pins, with a repeater
# at least every trunk_spacing. The strip's register tree grows from its end.
# From the same point a binary tree of equal branches, through a buffer
# between each pair of pins to a tap above each pin, takes the clock to the
# four quads at the same time.
proc build_clock_trees {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Take the quads' pins off the clock while the tree is built
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
            set iterm [$inst findITerm core_clk]
            set box [$iterm getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm [[$inst getBBox] yMax]]
        }
    }
    set pins [lsort -integer -index 0 $pins]
    if {[llength $pins] != 4} {
        error "expected 4 quad clock pins, found [llength $pins]"
    }
    set port [$block findBTerm core_clk]
    set clock_net [$port getNet]
    foreach pin $pins {
        [lindex $pin 1] disconnect
    }

    # Lay the repeaters along the trunk's path, the last at its end
    set xs [lmap pin $pins {lindex $pin 0}]
    set end_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
    set end_y [expr {[lindex $pins 0 2] + int(($::macro_halo + 1.0) * $dbu)}]
    set box [[lindex [$port getBPins] 0] getBBox]
    set start_x [$box xMax]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set drop  [expr {abs($start_y - $end_y)}]
    set along [expr {$drop + $end_x - $start_x}]
    set count [expr {int(ceil($along / ($::trunk_spacing * $dbu)))}]
    set feed $clock_net
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$along * $index / $count}]
        if {$distance <= $drop} {
            set x $start_x
            set y [expr {$start_y + ($end_y - $start_y) * $distance / $drop}]
        } else {
            set x [expr {$start_x + $distance - $drop}]
            set y $end_y
        }
        set repeater [trunk_cell clock_trunk_$index $::trunk_buffer $x $y]
        [$repeater findITerm A] connect $feed
        set feed [[$repeater findITerm Y] getNet]
    }

    # Move every sink from the port to the trunk's end and grow the register tree there
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {![string match clock_trunk_* [[$iterm getInst] getName]]} {
            lappend sinks $iterm
        }
    }
    move_pins $sinks $feed

    # Grow a tree behind each clock gate that clocks registers first, since
    # the builder leaves the nets behind gates as they stand. The register
    # tree built after it then counts each gate's own delay and balances it.
    set gated_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [llength [$gated getITerms]] > 1} {
            lappend gated_nets [$gated getName]
        }
    }
    if {[llength $gated_nets] > 0} {
        clock_tree_synthesis -clk_nets $gated_nets {*}$::clock_tree_options
        log_step "built trees behind [llength $gated_nets] clock gates"
    }
    clock_tree_synthesis -clk_nets [list [$feed getName]] {*}$::clock_tree_options

    # Branch to the quads from the trunk's end until the balance moves the branch
    set root [trunk_cell clock_quads $::trunk_buffer $end_x $end_y]
    [$root findITerm A] connect $feed
    foreach side {west east} first {0 2} {
        set branch_x [expr {([lindex $xs $first] + [lindex $xs [expr {$first + 1}]]) / 2}]
        set branch [trunk_cell clock_quads_$side $::trunk_buffer $branch_x $end_y]
        set source [$root findITerm Y]
        if {[info exists ::quad_branch_repeater] && $::quad_branch_repeater} {
            set repeater [trunk_cell clock_quads_${side}_repeater $::trunk_buffer [expr {($end_x + $branch_x) / 2}] $end_y]
            [$repeater findITerm A] connect [$source getNet]
            set source [$repeater findITerm Y]
        }
        [$branch findITerm A] connect [$source getNet]
        foreach quad [list $first [expr {$first + 1}]] {
            set tap [trunk_cell clock_quads_$quad $::tap_buffer [lindex $xs $quad] $end_y]
            [$tap findITerm A] connect [[$branch findITerm Y] getNet]
            [lindex $pins $quad 1] connect [[$tap findITerm Y] getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clock_trunk_* [$inst getName]] || [string match clock_quads* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    log_step [format "trunk of %d repeaters to (%.1f, %.1f) um, and a branch to each of %d quads" \
        $count [expr {$end_x / double($dbu)}] [expr {$end_y / double($dbu)}] [llength $pins]]
}

# Mean register latency of the quads at a corner, from each pin's arrival
# and the insertion delay inside, as the quad's view gives it
proc quad_latency {corner} {
    set total 0.0
    set pins [get_pins u_quad*/core_clk]
    foreach pin $pins {
        set inside [view_insertion [lindex [block_libraries $corner] 0] core_clk [get_property $pin slew_max_rise]]
        set total [expr {$total + [clock_latency $pin $corner] + $inside}]
    }
    return [expr {$total / [llength $pins]}]
}

# Balance the quads against the strip's registers at the slow corner. Delay
# buffers go ahead of whichever is early, the quads' branch or the strip's
# register tree, while each brings the two nearer. The wires are estimated
# from the placement, or from the global routes where the stage has them.
proc balance_clock_trees {{parasitics -placement} {prefix clock_delay}} {
    set block [ord::get_db_block]
    set branch [[$block findInst clock_quads] findITerm A]
    set feed [$branch getNet]
    set offset [expr {[quad_latency SS] - [mean_clock_arrival core_clk SS]}]
    if {$offset > 0} {
        set early {}
        foreach iterm [$feed getITerms] {
            if {$iterm ne $branch && [$iterm isInputSignal]} {
                lappend early $iterm
            }
        }
        set side "strip"
    } else {
        set early [list $branch]
        set side "quads"
    }
    log_step [format "quads %+.1f ps from the strip's mean, so the %s wait" $offset $side]

    set count 0
    while {$count < 8} {
        incr count
        set delay [trunk_cell $prefix$count $::delay_buffer {*}[[$block findInst clock_quads] getLocation]]
        [$delay findITerm A] connect $feed
        move_pins $early [[$delay findITerm Y] getNet]
        estimate_parasitics $parasitics
        set before $offset
        set offset [expr {[quad_latency SS] - [mean_clock_arrival core_clk SS]}]
        if {abs($offset) >= abs($before)} {
            set net [[$delay findITerm Y] getNet]
            move_pins $early $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            estimate_parasitics $parasitics
            set offset $before
            incr count -1
            break
        }
        $delay setDoNotTouch 1
        set feed [[$delay findITerm Y] getNet]
    }
    log_step [format "%d delay buffers ahead of the %s, quads %+.1f ps from the strip's mean" $count $side $offset]
}
