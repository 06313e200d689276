source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_2_ant.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
set report_dir $::env(OUT_DIR)/reports

if {![grt::have_routes]} {
  error "detail_route: 5_2_ant.odb holds no global routes"
}

# global route
# The router follows a fresh route of the repaired netlist with the diodes of
# drt_antennas.tcl, made in this session. The routing stage's last routes are the repairs' incremental ones,
# which detour the nets that they touch (on run 65 net13571, a 740 um box,
# got 5.5 mm of guides, and setup read -2.10 ns). A fresh route of the same
# netlist read -0.60 ns in a session of its own, while fresh routes made
# after the repairs in the stage's own session read -3.10 and -3.43 ns (runs
# 63 and 66), both with a buf_12 ahead of resp_data[26] sent round the
# column. Without -allow_congestion, a route that keeps overflow stops here.
source $::env(FLOW_DIR)/grt_settings.tcl
global_route -verbose -congestion_iterations 60 -resistance_aware \
  -congestion_report_file $report_dir/drt_grt_congestion.rpt
report_detours $report_dir/drt_grt_detours.rpt
report_global_route drt_grt

# The router stops after DRT_END_ITERATION passes and DRT_ANTENNA_ROUNDS
# rounds of diodes. The flow leaves them at the tool's 64 and at 3, and a
# capped trial run sets them lower.
set end_iteration 64
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
  set end_iteration $::env(DRT_END_ITERATION)
}
set antenna_rounds 3
if {[info exists ::env(DRT_ANTENNA_ROUNDS)] && $::env(DRT_ANTENNA_ROUNDS) ne ""} {
  set antenna_rounds $::env(DRT_ANTENNA_ROUNDS)
}
detailed_route -output_drc $report_dir/drt_violations.rpt -droute_end_iter $end_iteration -verbose 1

# antennas
# Each round of diodes needs another routing pass. On a routed design the
# repair takes one iteration a round (GRT-0121). The diodes are placed under
# the kit's padding, because without it the rounds on run 53's route set 14
# diodes against a conb_1.
# No legalisation follows the repair here. On run 60 one moved routed cells
# by up to 6.9 um, and the first round's reroute started from 39,839
# violations and stayed at one for over twenty passes.
apply_placement_padding
set round 0
while {[check_antennas -report_file $report_dir/drt_antennas.rpt] && $round < $antenna_rounds} {
  incr round
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $report_dir/drt_violations.rpt -droute_end_iter $end_iteration -verbose 1
}
puts "detail_route: $round rounds of antenna repair"

global_connect
write_db $::env(OUT_DIR)/5_3_drt.odb
