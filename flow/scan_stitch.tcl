# Scan chain stitching

set block [ord::get_db_block]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Take a port off its old net, and remove a tie cell that then drives nothing
proc free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# Order flops along rows of bands, west to east then back
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Group the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
dict for {clock flops} $domains {
    log_step "scan flops on '$clock': [llength $flops]"
}

set dbu [$block getDbUnitsPerMicron]
foreach spec $scan_chains {
    lassign $spec clock first last
    if {![dict exists $domains $clock]} {
        error "no scan flops on $clock"
    }
    set flops [dict get $domains $clock]
    dict unset domains $clock
    set count [expr {$last - $first + 1}]
    set length [expr {int(ceil([llength $flops] / double($count)))}]
    if {$length > $scan_max_length} {
        error "$clock needs chains of $length flops, more than $scan_max_length"
    }

    # Cut the ordered flops into chains of equal length
    set ordered [serpentine $flops [expr {int(3.0 * $dbu)}]]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        set index [expr {$first + $chain}]

        # End each chain at its west end, near the scan ports. The last flop
        # drives its scan output in functional mode too, so that wire is timed.
        lassign [[lindex $members 0] getLocation] head_x
        lassign [[lindex $members end] getLocation] tail_x
        if {$tail_x > $head_x} {
            set members [lreverse $members]
        }

        # Keep a synchronizer's first stage off the chain's end
        set position [expr {[llength $members] - 1}]
        while {$position > 0 && [string match *sync_stage1* [[lindex $members $position] getName]]} {
            incr position -1
        }
        set members [concat [lreplace $members $position $position] [list [lindex $members $position]]]

        set scan_in  [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $net
        }
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }
        free_port $scan_out
        $scan_out connect $net
        log_step "chain $index on $clock: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
    }
}
if {[dict size $domains] > 0} {
    error "scan flops left on clocks [dict keys $domains]"
}
