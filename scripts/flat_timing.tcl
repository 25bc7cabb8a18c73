# Flat timing across the hierarchy

set check flat_timing
source scripts/load_timing.tcl

# Report setup and hold at the slow corner, and hold at the fast one
set summary [open $out_dir/$corner.txt w]
set failed 0
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $sides {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set line [format "%-5s %s  WNS %8.1f ps  TNS %10.1f ps" $name $corner $worst $total]
    puts $summary $line
    puts "$check: $line"
    if {$worst < 0} {
        incr failed
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 > $out_dir/$corner.$name.txt
}
close $summary

if {$failed} {
    puts "$check: FAIL at $corner"
    exit 1
}
puts "$check: PASS at $corner"
