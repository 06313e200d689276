# Catmint-L2 functional mode

# clocks
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# Sign-off holds scan off in this mode. The flow sets ::scan_controls_free
# instead, so that shift paths through the scan muxes are timed, and get hold
# repair, at the functional clock.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # scan_mode low: clock gates follow their enables, reset synchronisers are in use
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en low: every scan flop captures its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports -filter "direction == output" ahb*]
set_load 0.010 [get_ports -filter "direction == output" axi_*]
set_load 0.010 [get_ports -filter "direction == output" apb_*]
set_load 0.010 [get_ports -filter "direction == output" scan_*]

# electrical limits
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# AHB-Lite slaves on clk
set ahb_inputs [get_ports -filter "direction == input" ahb*]
set ahb_outputs [get_ports -filter "direction == output" ahb*]
set_input_delay {*}$clk_outside -max 6.0 $ahb_inputs
set_input_delay {*}$clk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$clk_outside -max 6.0 $ahb_outputs
set_output_delay {*}$clk_outside -min 0.0 $ahb_outputs

# AXI4 master on clk
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$clk_outside -max 4.5 $axi_inputs
set_input_delay {*}$clk_outside -min 0.0 $axi_inputs
set_output_delay {*}$clk_outside -max 4.5 $axi_outputs
set_output_delay {*}$clk_outside -min 0.0 $axi_outputs

# APB slave on pclk
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$pclk_outside -max 16.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 16.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# scan: chains 0 to 7 on clk, chain 8 on pclk
# The tester sets scan_en and scan_mode well ahead of the clock edge, so their
# trees, which reach every flop, get most of the cycle.
set_input_delay {*}$clk_outside -max 2.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$clk_outside -max 6.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pclk_outside -max 6.0 [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$clk_outside -max 6.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pclk_outside -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[8]}]

# asynchronous resets
# rst_n and presetn are referred to their own clocks only so that no input goes
# untimed. Both are asserted asynchronously and released through two-stage
# synchronisers.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
# A bound of half a clk period replaces the setup check and keeps the wire to
# the synchronisers short.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
} else {
  # With scan_mode free the bypass mux joins the raw reset to every flop, a
  # path that exists only in shift mode. One clk period keeps that tree short
  # without asking the flow for a 6 ns tree that sign-off never times.
  set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
}
# Removal is checked on the synchronised reset, not on the raw input.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossing
# Only the APB request and acknowledge handshake and the data that it holds
# cross, each side through a two-stage synchroniser. One clk period from clk
# to pclk keeps the held data settled before the toggle is seen.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The same bound from pclk to clk, for the request toggle and its address and data.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# A hold check between unrelated clocks has no meaning, in either direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# As above, from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
