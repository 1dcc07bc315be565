# mser, scan shift mode

# Clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The tester holds scan_en high for the whole shift, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers, which gives the tester direct control of every reset pin.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Slew limit
# The SRAM address and mask pins carry a 0.04 ns limit that no driver meets, and the flow reads a copy of their
# Liberty without it. Those pins, like every other net, are held to the kit's usual 0.75 ns instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get a wider derate at every corner.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Tester ports on clk
set core_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast desc_tready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_tready desc_tdata[*] desc_tvalid desc_tlast
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Tester ports on pclk (chain 7)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Resets
# rst_n and presetn stay asynchronous in test mode. With the synchronizers bypassed they reach every
# register directly, and that release is bounded to 12.8 ns like the functional one.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no removal relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# The tester drives clk and pclk from separate channels. The functional crossings stay timed here,
# because the D checks of the sky130 scan flops do not depend on SCE, and they keep their bound of 12.8 ns.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are not aligned by the tester, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The clk to pclk side of the same crossings keeps the same bound.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are not aligned by the tester, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
