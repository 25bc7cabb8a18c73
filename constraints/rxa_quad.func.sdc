# Quad partition, functional mode

# Define the clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test inputs at their functional values
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The FIFO register files have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Set the drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Measure each clock's mean register arrival once
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set rx_outside [at_mean_arrival rx_clk]

# Constrain the lanes
# The top adds its port buffer and a short stub to its own 350 ps.
set lanes [get_ports {rx_l*_data* rx_l*_valid}]
set_input_delay {*}$rx_outside -max 400 $lanes
set_input_delay {*}$rx_outside -min 0 $lanes

# Constrain the ports toward the top
# Both sides are registered and share the core cycle across the strip, as derived in the quad's sign-off settings.
set from_top [get_ports t2q_*]
set_input_delay {*}$core_outside -max 600 $from_top
set_input_delay {*}$core_outside -min 0 $from_top
set to_top [get_ports q2t_*]
set_output_delay {*}$core_outside -max 650 $to_top
set_output_delay {*}$core_outside -min 0 $to_top

# Constrain the scan chains
# Chains 0 to 11 run on rx_clk and 12 to 15 on core_clk. With scan_en low they carry nothing, so the budget
# only covers the top's 100 ps and its wiring from the test ports at the west end of the strip.
set rx_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$rx_outside -max 650 $rx_scan_in
set_input_delay {*}$rx_outside -min 0 $rx_scan_in
set core_scan_in [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max 650 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set rx_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$rx_outside -max 650 $rx_scan_out
set_output_delay {*}$rx_outside -min 0 $rx_scan_out
set core_scan_out [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max 650 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# Bound the reset
# rst_n is asserted asynchronously and released through the synchronizer of each domain. Bound it to one core period
# and leave its removal to the synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Give the reset no arcs in the timing view, which only the view sessions write with CORNER set. Synthesis folds the
# synchronizers' test bypass into the reset logic, where case analysis can't cut it, so the view would turn paths
# that are false in functional mode into setup arcs of up to 700 ps. The top bounds its own path to this pin.
if {[info exists ::env(CORNER)]} {
    set_false_path -setup -from [get_ports rst_n]
}

# Bound the core resets into the receive domain
# The registered soft reset and the synchronized core reset clear the receive synchronizer through its asynchronous
# input, so they act while rx_clk is stopped and the receive domain leaves reset after the core side. The
# synchronizer releases them, so only a one-period bound is kept.
set receive_reset_sources [get_cells {*u_reset.soft_reset* *u_reset.u_core_reset.rst_stage2*}]
set_max_delay 1000 -ignore_clock_latency -from $receive_reset_sources -to [get_clocks rx_clk]
set_false_path -hold -from $receive_reset_sources -to [get_clocks rx_clk]

# Bound the synchronized bits
# Gray-coded FIFO pointers, lock levels, the receive reset report and the request and acknowledge toggles each
# enter a two-flop synchronizer. A one-period bound keeps the bits of a pointer within one cycle of the receiving
# clock, so only one of them can be caught moving.
set sync_heads [get_pins *.sync_stage1*/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to $sync_heads
set_false_path -hold -from [get_clocks rx_clk] -to $sync_heads
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_heads
set_false_path -hold -from [get_clocks core_clk] -to $sync_heads

# Bound the words held for the core side
# The tag array is read only at entries that the synchronized write pointer shows written, and the held
# ordered-set type only on a synchronized request, so both are stable for two core cycles when they are taken.
set held_words [get_cells {*u_fifo.tag_* *u_status.*os_held*}]
set_max_delay 1000 -ignore_clock_latency -from $held_words -to [get_clocks core_clk]
set_false_path -hold -from $held_words -to [get_clocks core_clk]

# Bound the settings bundle
# The bundle is loaded only while the quad's core side is in reset or soft reset, which also holds the receive
# synchronizer, and the receive copy takes it only while its domain is held in reset. An assertion in the settings
# module holds the copy equal to its source while the domain runs, so the crossing is static.
set_max_delay 1000 -ignore_clock_latency -from [get_cells *u_settings.core_bundle*] -to [get_clocks rx_clk]
set_false_path -hold -from [get_cells *u_settings.core_bundle*] -to [get_clocks rx_clk]
