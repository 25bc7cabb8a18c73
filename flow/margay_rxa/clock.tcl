# Top clock and reset distribution

# Estimate clock wires on M5, where the trunk along the strip will be routed
set_wire_rc -clock -layer M5

# Give the quads' reset pins a branch of their own. The core reset
# synchronizer and the handshake gates beside the rst_n pin then sit on a
# short net, while the branch to the quads crosses the strip.
set quad_resets [get_pins u_quad*/rst_n]
set reset_branch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net rst_n -load_pins $quad_resets \
    -buffer_name rst_n_quads -net_name rst_n_quads]
set_dont_touch $reset_branch
log_step "rst_n reaches [llength $quad_resets] quad pins through [get_full_name $reset_branch]"
