# Setup reserve for the first metal-only change

set check b1_reserve
source scripts/load_timing.tcl
set reserve 120.0

# Name the start groups as patterns of register names. The lanes share one
# read decision, so each lane's flops see the registers of every lane.
set start_groups {
    "read pointer"               {u_read.g_lane*.u_read.raddr* u_read.g_lane*.u_read.rgray*}
    "synchronized write pointer" {g_lane*.u_fifo.u_wgray_sync.sync_stage2*}
    "tag array"                  {g_lane*.u_fifo.tag_*}
    "release register"           {u_read.release_q*}
    "skip-enable register"       {u_read.skip_en_q*}
}

# Every group feeds the read address. N1's quad adds its copy of the SKP
# drop threshold, which feeds each lane's fill compare alone: a level with the
# port t2q_skip_threshold must have that copy and its paths to fill_high.
set required_end [dict create]
foreach {group patterns} $start_groups {
    dict set required_end $group raddr
}
if {[llength [get_ports -quiet t2q_skip_threshold*]] > 0} {
    lappend start_groups "threshold copy" {u_read.skip_threshold_q*}
    dict set required_end "threshold copy" fill_high
    puts "$check: the level has t2q_skip_threshold, so the threshold copy is a start group"
}

# Take the clock pins of the registers that match
proc clock_pins {patterns} {
    set pins {}
    foreach cell [get_cells -quiet $patterns] {
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin] > 0} {
            lappend pins {*}$pin
        }
    }
    return $pins
}

# Find the worst path from each group to the lane's read-address and fill-high flops
set report [open $out_dir/b1_reserve.txt w]
puts $report [format "%-4s  %-27s  %-9s  %9s  %s" lane "start group" end "slack ps" "worst path"]
set short 0
foreach lane {0 1 2 3} {
    set read "u_read.g_lane\\\[$lane\\\].u_read"
    set ends [dict create \
        raddr     [get_pins -quiet $read.raddr\\\[*\\\]*/D] \
        fill_high [get_pins -quiet $read.fill_high*/D]]
    dict for {end pins} $ends {
        if {[llength $pins] == 0} {
            stop "lane $lane has no $end flop"
        }
    }
    set lane_worst ""
    foreach {group patterns} $start_groups {
        set starts [clock_pins $patterns]
        if {[llength $starts] == 0} {
            stop "lane $lane has no register for the $group ($patterns)"
        }
        dict for {end pins} $ends {
            set paths [find_timing_paths -path_delay max -from $starts -to $pins -group_path_count 1 -sort_by_slack]
            if {[llength $paths] == 0} {
                # Each group must reach its required end; the fill flag sees only the pointers and the copy.
                if {$end eq [dict get $required_end $group]} {
                    stop "lane $lane has no timed path from the $group to its $end"
                }
                puts $report [format "%-4d  %-27s  %-9s  %9s" $lane $group $end "no path"]
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set text [format "%s -> %s" [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
            puts $report [format "%-4d  %-27s  %-9s  %9.1f  %s" $lane $group $end $slack $text]
            if {$lane_worst eq "" || $slack < [lindex $lane_worst 0]} {
                set lane_worst [list $slack $group $end $text]
            }
        }
    }
    lassign $lane_worst slack group end text
    set verdict [expr {$slack < $reserve ? "short" : "kept"}]
    if {$slack < $reserve} {
        incr short
    }
    puts [format "%s: lane %d worst %.1f ps (%s), from the %s to %s, %s" $check $lane $slack $verdict $group $end $text]
    lappend worst_lanes [format "lane %d %.1f" $lane $slack]
}
close $report

if {$short > 0} {
    puts "$check: FAIL, $short lanes under the $reserve ps reserve at $corner"
    exit 1
}
puts "$check: PASS, every lane keeps $reserve ps at $corner ([join $worst_lanes {, }])"
