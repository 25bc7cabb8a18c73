# Quad B1 change: fill threshold 24 and no drop in the release read

set block [ord::get_db_block]

# Raise each lane's fill flag above 24 words in place of 32. In A0 the flag's
# D input is an AO32 that takes the reset term on A1 and B1, the OR of fill
# bits 4 to 0 on A2, fill bit 5 on A3 and fill bit 6 on B2. B1 feeds it fill
# bits 4 and 3 and the OR of bits 2 to 0 on A2 and A3, and the OR of bits 6
# and 5 on B2, so the reset term stays as it is.
for {set lane 0} {$lane < 4} {incr lane} {
    set prefix "u_read.g_lane\[$lane\].u_read"
    set flop [find_inst "$prefix.fill_high\$_DFF_P_"]
    set gate [[[$flop findITerm D] getNet] getFirstOutput]
    if {$gate eq "NULL"} {
        error "eco: lane $lane fill flag has no driver"
    }
    set gate [$gate getInst]
    if {![string match AO32x* [[$gate getMaster] getName]]} {
        error "eco: lane $lane fill flag is driven by [[$gate getMaster] getName], not an AO32"
    }
    for {set bit 0} {$bit < 7} {incr bit} {
        set fill($bit) [find_net "$prefix.fill\[$bit\]"]
    }
    if {[[$gate findITerm A3] getNet] ne $fill(5) || [[$gate findITerm B2] getNet] ne $fill(6)} {
        error "eco: lane $lane fill flag gate [$gate getName] does not take fill bits 5 and 6 as expected"
    }

    # Build the new terms from spares beside the lane
    set upper [spare_gate change1 AND2x2_ASAP7_75t_R "b1_lane${lane}_fill_43" [list A $fill(4) B $fill(3)]]
    set low   [spare_gate change1 OR2x2_ASAP7_75t_R "b1_lane${lane}_fill_10" [list A $fill(1) B $fill(0)]]
    set lower [spare_gate change1 OR2x2_ASAP7_75t_R "b1_lane${lane}_fill_210" [list A $fill(2) B $low]]
    set high  [spare_gate change1 OR2x2_ASAP7_75t_R "b1_lane${lane}_fill_65" [list A $fill(6) B $fill(5)]]
    reconnect [$gate findITerm A2] $upper
    reconnect [$gate findITerm A3] $lower
    reconnect [$gate findITerm B2] $high
    log_step "eco: lane $lane fill flag gate [$gate getName] takes the 24-word threshold"
}

# Hold back the drop in the release read. In A0 the skip decision is an
# AOI21 whose B input is the inverted skip enable, so its output is the skip
# enable and the voted ordered-set flag. B1 ands it with the inverted
# release register, and the gate's loads move to the new net.
set skip_flop    [find_inst {u_read.skip_en_q$_SDFF_PP0_}]
set release_flop [find_inst {u_read.release_q$_DFF_P_}]
set skip_off     [[$skip_flop findITerm QN] getNet]
set release_off  [[$release_flop findITerm QN] getNet]
set decisions {}
foreach iterm [$skip_off getITerms] {
    set inst [$iterm getInst]
    if {[string match AOI21* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "B"} {
        lappend decisions $inst
    }
}
if {[llength $decisions] != 1} {
    error "eco: [llength $decisions] AOI21 gates take the inverted skip enable on B, one expected"
}
set decision [lindex $decisions 0]
set skip_old [[$decision findITerm Y] getNet]
set loads {}
foreach iterm [$skip_old getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set skip_new [spare_gate change1 AND2x2_ASAP7_75t_R b1_skip_next [list A $skip_old B $release_off]]
foreach iterm $loads {
    reconnect $iterm $skip_new
}
log_step "eco: skip decision [$decision getName] held off in the release read, [llength $loads] loads moved"
