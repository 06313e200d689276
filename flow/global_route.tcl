source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_1_cts.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
source $::env(FLOW_DIR)/grt_settings.tcl
set_max_transition 1.0 [current_design]
set report_dir $::env(OUT_DIR)/reports

route_globally $report_dir/grt_congestion.rpt

# repair with routed parasitics
# The tree stage repaired with placement estimates. With the global routes'
# detours, run 22 read -3.85 ns of setup and -0.245 ns of hold, and a 12:1 mux
# in the error address path drove 0.61 pF at a 2.7 ns slew. Only the nets
# that the repairs touch are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_repair_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 30 -max_passes 100
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_repair_congestion.rpt

# The incremental routes may leave some overflow (run 27 stopped with
# GRT-0116 after the timing repair). The antenna stage routes the design
# afresh, and detailed routing starts only from that route without overflow.
#
# The antenna repair runs in a session of its own on a fresh route of this
# database: run 23 repaired antennas on the incrementally rerouted design in
# this session, and the router stopped with GRT-0228 (an edge usage of 65535
# against a limit of 3000).
check_placement -verbose
write_db $::env(OUT_DIR)/5_2_1_grt_repair.odb
report_global_route grt_repair
