# Quad floorplan

set lanes 4
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set column_width [expr {($core_x1 - $core_x0) / $lanes}]

# Stand each lane's FIFO macro upright at the east side of its column.
# MX keeps the pins on the west edge, toward the lane's logic, and puts
# the read data at the north end, toward the gather.
set macros [instances_of fakeregfile_64x64]
if {[llength $macros] != $lanes} {
    error "expected $lanes FIFO macros, found [llength $macros]"
}
set lane 0
foreach macro $macros {
    set master [$macro getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$core_x0 + ($lane + 1) * $column_width - $width}]
    set y [expr {$core_y1 - $macro_north_gap - $height}]
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation MX
    $macro setPlacementStatus FIRM
    log_step "lane $lane macro [$macro getName] at [$macro getLocation]"
    incr lane
}

# Cut rows around the macros, then place taps
cut_macro_rows $macro_halo $min_row_length
place_taps $tap_distance $macro_halo

# South edge: each lane's data and valid in lane order under its column, rx_clk in the middle.
# Where the PHY's lane slots are given, the pins keep to the part of the
# column that faces the lane's own slot.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x0 [expr {$core_x0 + $lane * $column_width}]
    set from [expr {$x0 + 1.0}]
    set to [expr {$x0 + $column_width - 1.0}]
    if {[info exists lane_slot_width]} {
        set slot_x0 [expr {$lane_slot_offset + $lane * $lane_slot_width}]
        set from [expr {max($from, $slot_x0 + 1.0)}]
        set to [expr {min($to, $slot_x0 + $lane_slot_width - 1.0)}]
        log_step [format "lane %d pins from x %.2f to %.2f um" $lane $from $to]
    }
    set ports [concat [bus_bits rx_l${lane}_data 64] rx_l${lane}_valid]
    spread_pins $ports south $from $to
}
place_edge_pin rx_clk south [expr {$die_width / 2.0}]

# North edge: the gathered word in bit order, so that each 32-bit chunk
# (byte n of every lane) leaves together toward its buffer macro at the top,
# with the lane flags, the controls and core_clk between its halves
set flags [lsort -dictionary [port_names {t2q_* q2t_*}]]
set flags [lsearch -all -inline -not -glob $flags {q2t_data*}]
set middle [expr {$die_width / 2.0}]
set flag_span [expr {0.4 * [llength $flags]}]
spread_pins [lrange [bus_bits q2t_data 256] 0 127] north [expr {$core_x0 + 1.0}] [expr {$middle - $flag_span / 2.0 - 0.5}]
spread_pins $flags north [expr {$middle - $flag_span / 2.0}] [expr {$middle + $flag_span / 2.0}]
spread_pins [lrange [bus_bits q2t_data 256] 128 255] north [expr {$middle + $flag_span / 2.0 + 0.5}] [expr {$core_x1 - 1.0}]
place_edge_pin core_clk north $middle

# West edge: reset, scan controls and chains
set west [list rst_n scan_mode scan_en]
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $west west [expr {$core_margin + 4.0}] [expr {$die_height - $core_margin - 4.0}]

# Supply grid: rails on M1 and M2, straps on M5 and M6. The M6 straps are
# the partition's supply pins, which the top reaches from M7.
connect_supplies
define_pdn_grid -name quad_grid -voltage_domains CORE -pins M6 -starts_with POWER
add_pdn_stripe -grid quad_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid quad_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid quad_grid -layer M5 -width 0.120 -spacing 2.280 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid quad_grid -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_connect -grid quad_grid -layers {M1 M2}
add_pdn_connect -grid quad_grid -layers {M2 M5}
add_pdn_connect -grid quad_grid -layers {M5 M6}

# Join the macros' M4 supply bars to M5 straps and the M6 straps above.
# The core's M5 straps would cross a macro only once or twice a net, and the
# drop along its thin M4 bars then exceeds the quad's IR share, so each macro
# gets its own straps at half their pitch. The grid's halo stays inside the
# cut rows, so that the rails beside the macro keep their vias up.
foreach macro $macros {
    set pattern [string map {\\ \\\\ [ \\[ ] \\]} [$macro getName]]
    set grid fifo_[$macro getName]
    define_pdn_grid -name $grid -macro -instances [list $pattern] -halo 1.0 -voltage_domains CORE -starts_with POWER
    add_pdn_stripe -grid $grid -layer M5 -width 0.120 -spacing 1.080 -pitch 2.4 -offset 0.6
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
}
pdngen
