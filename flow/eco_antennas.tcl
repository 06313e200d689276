source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_4_eco_routed.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
set report_dir $::env(OUT_DIR)/reports

set end_iteration 64
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
  set end_iteration $::env(DRT_END_ITERATION)
}
set antenna_rounds 3
if {[info exists ::env(DRT_ANTENNA_ROUNDS)] && $::env(DRT_ANTENNA_ROUNDS) ne ""} {
  set antenna_rounds $::env(DRT_ANTENNA_ROUNDS)
}

# antennas of the ECO's routes
# as in detailed routing, one iteration a round and under the kit's padding
apply_placement_padding
set round 0
while {[check_antennas -report_file $report_dir/eco_antennas.rpt] && $round < $antenna_rounds} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30

  # With the wires kept, the first round's reroute on run 62's ECO layout
  # found no access point for u_port0.stream_next_reg/RESET_B (DRT-1231), so
  # every round routes all nets again along the guides.
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco_drt_violations.rpt -droute_end_iter $end_iteration -verbose 1
}
puts "eco_antennas: $round rounds of antenna repair"

check_placement -verbose
global_connect
write_db $::env(OUT_DIR)/5_4_eco.odb
