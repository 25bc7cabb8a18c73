# Flow settings and procedures

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)
suppress_message PPL 70
suppress_message ODB 394

# Options that only the installed layout tool has
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}

# Collect the kit views
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
set block_lefs {}
set block_libs {}

proc corner_libraries {corner} {
    set libraries {}
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            lappend libraries {*}[lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]
        }
    }
    lappend libraries $::platform/lib/NLDM/fakeregfile_64x64.lib
    return $libraries
}

proc log_step {text} {
    puts "\[$::level\] $text"
}

# Read views, one corner a session
proc read_views {corner} {
    foreach lef [list $::tech_lef {*}$::cell_lefs {*}$::macro_lefs {*}$::block_lefs] {
        read_lef $lef
    }
    foreach lib [list {*}[corner_libraries $corner] {*}$::block_libs] {
        read_liberty $lib
    }
}

# Read the constraints and wire values, bar the flop that has no scan twin,
# and keep the cells that the RTL places, as synthesis does
proc read_constraints {} {
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
    set_dont_use {DFFHQx4*}
    foreach pattern $::env(DONT_TOUCH) {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells] > 0} {
            set_dont_touch $cells
        }
    }
}

# Open the database of an earlier stage
proc load_stage {stage {corner SS}} {
    foreach lib [list {*}[corner_libraries $corner] {*}$::block_libs] {
        read_liberty $lib
    }
    read_db $::build/$stage.odb
    read_constraints
    log_step "loaded $stage"
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    log_step "saved $stage"
}

# Report slack at the slow corner on the parasitics estimated last
proc report_timing_summary {stage} {
    set file $::reports/$stage.timing.txt
    report_worst_slack -max -digits 1 > $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $file
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::reports/$stage.ends.txt
    report_design_area >> $file
    report_threshold_mix $file
    report_worst_paths $::reports/$stage.worst.txt 10
    log_step "$stage worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
}

# List the worst paths with their logic depth, one a line, and each group's worst
proc report_worst_paths {file count} {
    set out [open $file w]
    puts $out [format "%8s %6s %8s  %s" slack levels buffers "startpoint -> endpoint"]
    set ends [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack]
    foreach path_end [lrange $ends 0 [expr {$count - 1}]] {
        set levels 0
        set buffers 0
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            if {[regexp {^(BUF|HB)} [get_property [get_property $pin instance] ref_name]]} {
                incr buffers
            } else {
                incr levels
            }
        }
        puts $out [format "%8.1f %6d %8d  %s -> %s" [get_property $path_end slack] $levels $buffers \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
    puts $out "\nworst of each group"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
        puts $out [format "%8.1f  %s" [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
    close $out
}

# Count cells by threshold flavour, from the suffix of their masters
proc report_threshold_mix {file} {
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
            dict incr counts $flavor
            incr total
        }
    }
    set out [open $file a]
    dict for {flavor count} $counts {
        set line [format "cells %-2s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
        puts $out $line
        log_step $line
    }
    close $out
}
