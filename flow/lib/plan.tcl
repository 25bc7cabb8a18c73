# Floorplan procedures

# Core box in microns
proc core_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                 [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
}

# Cut rows around the macros and drop pieces too short to reach a tap
proc cut_macro_rows {halo min_length} {
    cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set removed 0
    foreach row [$block getRows] {
        if {[[$row getBBox] getDX] < $min_length * $dbu} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    log_step "removed $removed row pieces shorter than $min_length um"
}

proc place_taps {distance halo} {
    tapcell -distance $distance \
        -tapcell_master TAPCELL_ASAP7_75t_R \
        -endcap_master TAPCELL_ASAP7_75t_R \
        -halo_width_x $halo -halo_width_y $halo
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Find instances of a master, sorted by the first number in their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            regexp {(\d+)} [$inst getName] -> index
            lappend found [list [scan $index %d] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# Place one port on an edge, nearest a free track at the given offset
proc place_edge_pin {port edge offset} {
    set layer [dict get $::pin_layers $edge]
    switch $edge {
        south {set location [list $offset 0]}
        north {set location [list $offset $::die_height]}
        west  {set location [list 0 $offset]}
        east  {set location [list $::die_width $offset]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spread ports evenly over a stretch of an edge, in the order given
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2.0}]
    foreach port $ports {
        place_edge_pin $port $edge $position
        set position [expr {$position + $step}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# Expand a bus into its bit names, lowest first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
