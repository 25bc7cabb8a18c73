# Scan flop swap

set block [ord::get_db_block]
set db    [ord::get_db]

# Find or make the net of the scan enable port
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan_en port missing"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Replace each plain flop by the scan flop of the same drive and threshold,
# under the same name. The pins differ, so the instance is made anew.
# The reset synchronizer flops have an asynchronous reset and no scan twin.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive flavor]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] $master"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        lappend nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
log_step "swapped $swapped flops for scan flops, [llength $kept] kept"
foreach line $kept {
    log_step "  non-scan $line"
}
