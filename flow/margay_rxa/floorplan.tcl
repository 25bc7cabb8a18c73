# Top floorplan

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Place the quads side by side on the band of rows along the south edge, in lane order
set quads [instances_of rxa_quad]
if {[llength $quads] != 4} {
    error "expected 4 quads, found [llength $quads]"
}
set quad_master [[lindex $quads 0] getMaster]
set quad_width  [expr {[$quad_master getWidth] / double($dbu)}]
set quad_height [expr {[$quad_master getHeight] / double($dbu)}]
set quad 0
foreach inst $quads {
    set x [expr {$core_x0 + $quad_inset + $quad * ($quad_width + $quad_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y0 + $lane_band}]] -orientation R0
    $inst setPlacementStatus FIRM
    log_step "quad $quad [$inst getName] at [$inst getLocation]"
    incr quad
}

# Stand the buffer macros in back-to-back pairs along the strip's centre. The
# west macro of a pair keeps its pins west (MX), the east one turns them east
# (R180), and both put the read data north, toward the row registers.
# Macro j holds row bytes 8j to 8j+7, which at x16 come from lanes 0 to 7 for
# even j and lanes 8 to 15 for odd j. The even macros therefore stand in the
# west half and the odd ones in the east half, so that at x16 no quad word
# crosses the strip's centre. The wires that do cross between the halves
# pass at the middle, so the channel there is twice as wide.
set strip_y0 [expr {$core_y0 + $lane_band + $quad_height + $macro_halo}]
set macros [instances_of fakeregfile_64x64]
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set count [llength $macros]
set pairs [expr {$count / 2}]
set buffer_width [expr {$pairs * 2 * $macro_width + ($pairs + 2) * $buffer_channel}]
set buffer_x0 [expr {($core_x0 + $core_x1 - $buffer_width) / 2.0 + $buffer_channel}]
set buffer_y [expr {($strip_y0 + $core_y1 - $macro_height) / 2.0}]
set macro_x {}
for {set index 0} {$index < $count} {incr index} {
    set slot [expr {$index % 2 ? $count / 2 + $index / 2 : $index / 2}]
    set pair [expr {$slot / 2}]
    set x [expr {$buffer_x0 + $pair * (2 * $macro_width + $buffer_channel)}]
    if {$pair >= $pairs / 2} {
        set x [expr {$x + $buffer_channel}]
    }
    if {$slot % 2} {
        set x [expr {$x + $macro_width}]
        set orientation R180
    } else {
        set orientation MX
    }
    set macro [lindex $macros $index]
    place_macro -macro_name [$macro getName] -location [list $x $buffer_y] -orientation $orientation
    $macro setPlacementStatus FIRM
    lappend macro_x [expr {$x + $macro_width / 2.0}]
}
log_step "buffer of $count macros from x $buffer_x0, y $buffer_y"

# Keep the configuration unit's registers and the core reset synchronizer at
# the west end of the strip, beside the configuration pins and rst_n. The
# synchronizer's clear gates the handshakes as rst_n falls.
set block [ord::get_db_block]
set config_region [odb::dbRegion_create $block config]
$config_region setRegionType INCLUSIVE
odb::dbBox_create $config_region [expr {int($core_x0 * $dbu)}] [expr {int($strip_y0 * $dbu)}] \
    [expr {int(($core_x0 + $config_width) * $dbu)}] [expr {int($core_y1 * $dbu)}]
set config_group [odb::dbGroup_create $config_region config]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_cfg.* [$inst getName]] || [string match u_core_reset_sync.* [$inst getName]]} {
        $config_group addInst $inst
        incr members
    }
}
log_step "configuration region holds $members registers"

# Cut rows around the quads and macros, then place taps
cut_macro_rows $macro_halo $min_row_length
place_taps $tap_distance $macro_halo

# South edge: each lane pin straight under its quad pin, with its port buffer between them in the band
proc quad_pin_x {inst pin} {
    set mterm [[$inst getMaster] findMTerm $pin]
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {([lindex [$inst getLocation] 0] + $x) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set quad 0
foreach inst $quads {
    for {set lane 0} {$lane < 4} {incr lane} {
        set top_lane [format %02d [expr {4 * $quad + $lane}]]
        for {set bit 0} {$bit < 64} {incr bit} {
            place_edge_pin "rx_l${top_lane}_data\[$bit\]" south [quad_pin_x $inst "rx_l${lane}_data\[$bit\]"]
        }
        place_edge_pin rx_l${top_lane}_valid south [quad_pin_x $inst rx_l${lane}_valid]
    }
    place_edge_pin rxclk_q$quad south [quad_pin_x $inst rx_clk]
    incr quad
}

# North edge: the flit stream over the middle of the buffer, its handshake at
# the stream's centre, and each lane's status toward its quad. flit_ready
# selects every output register in its cycle, so it enters at the centre of
# the output registers and the stream is kept at a tight pitch.
# Output byte i carries flit byte S[i] in beat 0 and S[128 + i] in beat 1,
# S being the codeword order. The bytes are ordered by the mean position of
# the two macros that hold their sources, which shortens the wires of the
# codeword permutation.
set codeword_order {}
for {set codeword 0} {$codeword < 3} {incr codeword} {
    for {set byte $codeword} {$byte < 256} {incr byte 3} {
        lappend codeword_order $byte
    }
}
set keyed {}
for {set byte 0} {$byte < 128} {incr byte} {
    set position 0.0
    foreach beat {0 1} {
        set flit_byte [lindex $codeword_order [expr {128 * $beat + $byte}]]
        set position [expr {$position + [lindex $macro_x [expr {($flit_byte % 128) / 8}]] / 2.0}]
    }
    lappend keyed [list $position $byte]
}
set flit_pins {}
foreach item [lsort -real -index 0 $keyed] {
    set byte [lindex $item 1]
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend flit_pins "flit_data\[[expr {8 * $byte + $bit}]\]"
    }
}
set middle [expr {$die_width / 2.0}]
set flit_x0 [expr {$middle - 0.12 * 1024 - 2.5}]
set flit_x1 [expr {$middle + 0.12 * 1024 + 2.5}]
spread_pins [lrange $flit_pins 0 511] north $flit_x0 [expr {$middle - 2.5}]
set flit_controls [concat flit_ready flit_valid [bus_bits flit_link 2] flit_beat [bus_bits flit_cw_start 3] [bus_bits flit_cw_end 3]]
spread_pins $flit_controls north [expr {$middle - 2.5}] [expr {$middle + 2.5}]
spread_pins [lrange $flit_pins 512 end] north [expr {$middle + 2.5}] $flit_x1

proc lane_status {first last} {
    set ports {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        lappend ports "st_lane_lock\[$lane\]"
        for {set bit 0} {$bit < 3} {incr bit} {
            lappend ports "st_os_type\[[expr {3 * $lane + $bit}]\]"
        }
        if {$lane % 4 == 0} {
            set link [expr {$lane / 4}]
            foreach flag {st_link_up st_flit_lock st_flush st_drop} {
                lappend ports "$flag\[$link\]"
            }
        }
    }
    return $ports
}
spread_pins [lane_status 0 7] north [expr {$core_x0 + 2.0}] [expr {$flit_x0 - 1.0}]
spread_pins [lane_status 8 15] north [expr {$flit_x1 + 1.0}] [expr {$core_x1 - 2.0}]

# West edge: the quads' scan chains beside the first quad, and configuration,
# clock, reset and the top's own chains beside the strip
set own_chains [expr {[lindex [lindex $scan_chains end] 2] + 1}]
set quad_scan {}
for {set chain $own_chains} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    lappend quad_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $quad_scan west [expr {$core_y0 + 2.0}] [expr {$strip_y0 - 2.0}]
set west [concat [bus_bits cfg_in_data 32] cfg_in_valid cfg_in_last cfg_in_ready \
              [bus_bits cfg_out_data 32] cfg_out_valid cfg_out_last cfg_out_ready \
              core_clk rst_n scan_en scan_mode]
for {set chain 0} {$chain < $own_chains} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $west west $strip_y0 [expr {$core_y1 - 1.0}]

# Supply grid. The strip's cells have rails on M1 and M2 and straps on M5
# and M6. M7 straps cross everything and reach the quads' M6 pins, and the
# grid proper is on M8 and M9, whose M9 straps are the block's supply pins.
# The cut pitches keep the V6 and V8 arrays at the spacing of the rule deck.
# M8 and M9 straps are 2.0 um wide, the widest the layers allow, and wires
# of 1.0 um and more need 1.0 um of spacing, which sets the 6.0 um pitch.
connect_supplies
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.120 -spacing 2.280 -pitch 4.8 -offset 1.2
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 5.856 -pitch 12.8 -offset 2.0
add_pdn_stripe -grid top_grid -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top_grid -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# Reach the quads' M6 pins from M7 straps of each net every 6.4 um. The
# analysis draws each quad's current at its centre, and at the strip's pitch
# of 12.8 um the nearest VSS strap stood 5.1 um from it along the 0.288 um M6
# pin, against 1.3 um for VDD, which made VSS drop 1.6 times as much.
define_pdn_grid -name quad_grid -macro -cells rxa_quad -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid quad_grid -layer M7 -width 0.544 -spacing 2.656 -pitch 6.4 -offset 2.0
add_pdn_connect -grid quad_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid quad_grid -layers {M7 M8}

# Join the buffer macros' M4 bars to the M5 straps that cross them
define_pdn_grid -name buffer_grid -macro -cells fakeregfile_64x64 -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid buffer_grid -layers {M4 M5}
pdngen
