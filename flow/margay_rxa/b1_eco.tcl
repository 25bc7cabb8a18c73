# Top B1 change: sticky flag of a flit lock loss in L0

set block [ord::get_db_block]

# Find the A0 provisions: each link's lock-loss pulse, whose inverted form
# feeds the inverter that A0 keeps unloaded, each link's L0 register, the
# decoded read of the events register and the tie that bit 8 reads
set lost_off {}
set l0_off {}
for {set link 0} {$link < 4} {incr link} {
    set pulse [find_net "u_link_ctrl.flit_lock_lost\[$link\]"]
    set driver [$pulse getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} {
        error "eco: link $link lock-loss pulse is not driven by an inverter"
    }
    lappend lost_off [[[$driver getInst] findITerm A] getNet]
    lappend l0_off [[[find_inst "u_cfg.u_regs.link_l0\[$link\]\$_DFFE_PP_"] findITerm QN] getNet]
}
set events_read [find_net u_cfg.u_regs.events_read]
set tie [find_inst u_cfg.u_regs.u_events_spare_tie]
set tie_net [[$tie findITerm L] getNet]
set tie_loads {}
foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tie_loads $iterm
    }
}
if {[llength $tie_loads] != 1} {
    error "eco: the events tie drives [llength $tie_loads] pins, one expected"
}

# The reset term of the events register: its flops' D gates take the core
# reset, high in reset, on pin C
set events_gate [[[[[find_inst {u_cfg.u_regs.events[0]$_DFF_P_}] findITerm D] getNet] getFirstOutput] getInst]
if {![string match O2A1O1I* [[$events_gate getMaster] getName]]} {
    error "eco: the events register's D gate is [[$events_gate getMaster] getName], not an O2A1O1I"
}
set in_reset [[$events_gate findITerm C] getNet]

# Set on a loss in L0: a_k = lost_k and l0_k, from their inverted forms
set losses {}
for {set link 0} {$link < 4} {incr link} {
    lappend losses [spare_gate change2 NOR2xp33_ASAP7_75t_R "b1_l0_loss_$link" \
        [list A [lindex $lost_off $link] B [lindex $l0_off $link]]]
}
set none_low  [spare_gate change2 NOR2xp33_ASAP7_75t_R b1_l0_loss_none_01 [list A [lindex $losses 0] B [lindex $losses 1]]]
set none_high [spare_gate change2 NOR2xp33_ASAP7_75t_R b1_l0_loss_none_23 [list A [lindex $losses 2] B [lindex $losses 3]]]
set loss      [spare_gate change2 NAND2xp5_ASAP7_75t_R b1_l0_loss [list A $none_low B $none_high]]

# Keep the flag until a read, and clear it in reset. The flop holds the flag
# itself, so an inverter gives it from QN to the read and to the hold term.
set flop [spare_flop change2 core_clk [list $events_read $in_reset $tie_net]]
set flag_off [[$flop findITerm QN] getNet]
set flag     [spare_gate change2 INVx1_ASAP7_75t_R b1_l0_flag [list A $flag_off]]
set not_read [spare_gate change2 INVx1_ASAP7_75t_R b1_l0_flag_not_read [list A $events_read]]
set drop     [spare_gate change2 AOI21xp5_ASAP7_75t_R b1_l0_flag_drop [list A1 $flag A2 $not_read B $loss]]
set next     [spare_gate change2 NOR2xp33_ASAP7_75t_R b1_l0_flag_next [list A $in_reset B $drop]]
reconnect [$flop findITerm D] $next

# Read the flag in bit 8 in place of the tie
reconnect [lindex $tie_loads 0] $flag
log_step "eco: sticky flag in [$flop getName], read in place of [$tie getName]"
