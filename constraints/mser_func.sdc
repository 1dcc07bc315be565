# mser, functional mode

# Clocks
create_clock -name clk -period 12.82 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# scan_en is tied low in normal operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is tied low as well, which selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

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

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tlast}]
set_input_delay {*}$core_edge -max 5.8 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 5.8 [get_ports pix_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_tready]

# Descriptor stream
set descriptor_outputs [get_ports {desc_tdata[*] desc_tvalid desc_tlast}]
set_input_delay {*}$core_edge -max 6.4 [get_ports desc_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports desc_tready]
set_output_delay {*}$core_edge -max 6.4 $descriptor_outputs
set_output_delay {*}$core_edge -min 0.0 $descriptor_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Scan ports
# Nothing outside uses the scan ports in this mode, but the scan inputs of the flops are timed whatever scan_en is.
# They get a nominal 2 ns outside, so that the chain ends stay timed without steering the placement. Chain 7 runs on pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 2.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 2.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_n and presetn assert at any time and are released through mser_reset_sync, so they have no clock.
# Their paths end at the synchronizers and are bounded to one clk period.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous assertion has no removal relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# From pclk to clk run the configuration request and status acknowledge toggles into mser_sync, and the held
# configuration word, which clk copies only after its request has passed the synchronizer. One clk period is enough.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# From clk to pclk run the configuration acknowledge and status request toggles, and the held status word,
# which pclk captures only after its request has passed the synchronizer. The same bound applies.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
