# Margay-RXA top, scan shift mode

# Define the clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach quad {0 1 2 3} {
    create_clock -name rxclk_q$quad -period 10000 [get_ports rxclk_q$quad]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold the test inputs for shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Derate for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The flit buffer's register files have a typical view only, so their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Set the drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Measure each clock's mean register arrival once
source /opt/signoff/sdc.tcl
foreach clock {core_clk rxclk_q0 rxclk_q1 rxclk_q2 rxclk_q3} {
    set outside($clock) [at_mean_arrival $clock]
}

# Constrain the lanes from the PHY
# The functional budgets stay, so that no port is left open while shifting.
foreach quad {0 1 2 3} {
    set lanes [get_ports [lmap lane {0 1 2 3} {format rx_l%02d_* [expr {4 * $quad + $lane}]}]]
    set_input_delay {*}$outside(rxclk_q$quad) -max 350 $lanes
    set_input_delay {*}$outside(rxclk_q$quad) -min 0 $lanes
}

# Constrain the flit stream to the FEC decoder
set_input_delay {*}$outside(core_clk) -max 400 [get_ports flit_ready]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports flit_ready]
set flit_outputs [get_ports {flit_data* flit_valid flit_link* flit_beat flit_cw_start* flit_cw_end*}]
set_output_delay {*}$outside(core_clk) -max 400 $flit_outputs
set_output_delay {*}$outside(core_clk) -min 0 $flit_outputs

# Constrain the status to the training controller
set_output_delay {*}$outside(core_clk) -max 450 [get_ports st_*]
set_output_delay {*}$outside(core_clk) -min 0 [get_ports st_*]

# Constrain the configuration packets
set cfg_inputs [get_ports {cfg_in_data* cfg_in_valid cfg_in_last cfg_out_ready}]
set_input_delay {*}$outside(core_clk) -max 500 $cfg_inputs
set_input_delay {*}$outside(core_clk) -min 0 $cfg_inputs
set cfg_outputs [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid cfg_out_last}]
set_output_delay {*}$outside(core_clk) -max 500 $cfg_outputs
set_output_delay {*}$outside(core_clk) -min 0 $cfg_outputs

# Constrain the scan chains
# Chains 0 to 43 and the last four of each quad run on core_clk, the first twelve of each quad on its receive clock.
# The tester gets a fifth of the shift period each way.
set chains [dict create]
for {set chain 0} {$chain < 44} {incr chain} {
    dict lappend chains core_clk $chain
}
foreach quad {0 1 2 3} {
    for {set index 0} {$index < 16} {incr index} {
        set clock [expr {$index < 12 ? "rxclk_q$quad" : "core_clk"}]
        dict lappend chains $clock [expr {44 + 16 * $quad + $index}]
    }
}
dict for {clock numbers} $chains {
    set scan_inputs [get_ports [lmap chain $numbers {string cat scan_in\[$chain\]}]]
    set scan_outputs [get_ports [lmap chain $numbers {string cat scan_out\[$chain\]}]]
    set_input_delay {*}$outside($clock) -max 2000 $scan_inputs
    set_input_delay {*}$outside($clock) -min 0 $scan_inputs
    set_output_delay {*}$outside($clock) -max 2000 $scan_outputs
    set_output_delay {*}$outside($clock) -min 0 $scan_outputs
}

# Constrain the reset as a test input
# With scan_mode high, rst_n drives every functional reset in place of the synchronizers, and the tester moves it
# only between shifts, in step with the scan clocks. It therefore takes the scan ports' budget against core_clk.
# The quads' views carry no arcs for rst_n, and its wire to their pins is the one that the functional mode bounds.
set_input_delay {*}$outside(core_clk) -max 2000 [get_ports rst_n]
set_input_delay {*}$outside(core_clk) -min 0 [get_ports rst_n]
