# Port delay records

# Each record is {command port clock clock_edge reference_pin min_max rise_fall} -> delay, as the constraints
# set them, so that two sessions that read different SDC files can be compared line by line.
set port_delays [dict create]

proc object_full_name {object kind} {
    if {[sta::is_object $object]} {
        return [get_full_name $object]
    }
    return [get_full_name [get_${kind}s $object]]
}

proc record_port_delay {command arguments} {
    set clock -
    set clock_edge rise
    set reference -
    set sides {}
    set transitions {}
    set values {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock {
                set clock [lindex $arguments [incr index]]
                if {[sta::is_object $clock]} {
                    set clock [get_name $clock]
                }
            }
            -reference_pin {
                set reference [object_full_name [lindex $arguments [incr index]] pin]
            }
            -clock_fall {
                set clock_edge fall
            }
            -min - -max {
                lappend sides [string range $word 1 end]
            }
            -rise - -fall {
                lappend transitions [string range $word 1 end]
            }
            -add_delay - -network_latency_included - -source_latency_included {}
            default {
                lappend values $word
            }
        }
    }
    if {$sides eq {}} {
        set sides {min max}
    }
    if {$transitions eq {}} {
        set transitions {rise fall}
    }
    lassign $values delay objects
    foreach object $objects {
        set port [object_full_name $object port]
        foreach side $sides {
            foreach transition $transitions {
                dict set ::port_delays [list $command $port $clock $clock_edge $reference $side $transition] \
                    [format %.4f $delay]
            }
        }
    }
}

# Record every later set_input_delay and set_output_delay before passing it on. The timer keeps its
# commands in its own namespace, where read_sdc finds them first, so the wrapper takes their place there
# and the global name points to it.
proc record_port_delays {} {
    foreach command {set_input_delay set_output_delay} {
        set origin [namespace origin ::$command]
        rename $origin ${origin}_unrecorded
        proc $origin {args} [format {
            record_port_delay %s $args
            uplevel 1 [linsert $args 0 %s_unrecorded]
        } $command $origin]
        if {$origin ne "::$command"} {
            rename ::$command ""
            interp alias {} ::$command {} $origin
        }
    }
}

proc write_port_delays {file} {
    set out [open $file w]
    foreach key [lsort [dict keys $::port_delays]] {
        puts $out [join [list {*}$key [dict get $::port_delays $key]] \t]
    }
    close $out
}

proc read_port_delays {file} {
    set records [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        dict set records [lrange $fields 0 end-1] [lindex $fields end]
    }
    close $in
    return $records
}

# Count the ports of each clock, reference, side and delay in both sets, and list the records that differ.
# Returns the number of differences.
proc compare_port_delays {original handoff} {
    set counts [dict create]
    foreach {label records} [list original $original handoff $handoff] {
        dict for {key delay} $records {
            lassign $key command port clock clock_edge reference side transition
            if {$transition ne "rise"} {
                continue
            }
            set group [list $command $clock $reference $side $delay]
            dict set counts $group $label [expr {[dict exists $counts $group $label] ? [dict get $counts $group $label] + 1 : 1}]
        }
    }
    puts [format "%-16s %-9s %-4s %10s %8s %8s  %s" command clock side delay original handoff "counted from"]
    foreach group [lsort [dict keys $counts]] {
        lassign $group command clock reference side delay
        set counted [dict get $counts $group]
        puts [format "%-16s %-9s %-4s %10s %8s %8s  %s" $command $clock $side $delay \
            [expr {[dict exists $counted original] ? [dict get $counted original] : 0}] \
            [expr {[dict exists $counted handoff] ? [dict get $counted handoff] : 0}] \
            [expr {$reference eq "-" ? "clock port" : $reference}]]
    }
    set differences {}
    foreach key [lsort -unique [concat [dict keys $original] [dict keys $handoff]]] {
        set before [expr {[dict exists $original $key] ? [dict get $original $key] : "none"}]
        set after [expr {[dict exists $handoff $key] ? [dict get $handoff $key] : "none"}]
        if {$before ne $after} {
            lappend differences "[join $key { }]: $before in the original, $after in the hand-off"
        }
    }
    foreach line [lrange $differences 0 19] {
        puts "differs: $line"
    }
    puts "[dict size $original] original and [dict size $handoff] hand-off port delays, [llength $differences] differ"
    return [llength $differences]
}
