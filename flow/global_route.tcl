source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_1_cts.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
set_max_transition 1.0 [current_design]
set report_dir $::env(OUT_DIR)/reports

# The platform's adjustment of 0.2 on met1 to met3 and 0.1 on met4. The
# estimate at placement reserves 45% of met1 and met2 for pin access, and its
# overflow lies mostly on met2.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.1

# The router's congestion iterations are capped at 60. With the platform's
# adjustments, 30 left 17 edges over on met2 (run 18). A design that still
# overflows after them needs a change of placement or RTL, not more passes,
# and the stage then writes its database with the overflow on record so that
# the report can be read. Pin access is left to detailed routing, because
# ahead of global routing it ran for over ten minutes on one thread at the
# SRAM pins.
global_route -allow_congestion -verbose -congestion_iterations 60 \
  -congestion_report_file $report_dir/grt_congestion.rpt

# repair with routed parasitics
# The tree stage repaired with placement estimates. With the global routes'
# detours, run 22 read -3.85 ns of setup and -0.245 ns of hold, and a 12:1 mux
# in the error address path drove 0.61 pF at a 2.7 ns slew. Only the nets
# that the repairs touch are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_repair_congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 10 -max_passes 100
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_repair_congestion.rpt

# antennas
# The SRAM views carry a gate area on every input, so the nets into the
# macros are repaired here too. A margin of 30% covers the extra metal that
# detailed routing adds.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
write_db $::env(OUT_DIR)/5_2_grt.odb

# timing with routed parasitics
estimate_parasitics -global_routing
tee -file $report_dir/grt_summary.rpt {report_design_area}
tee -file $report_dir/grt_summary.rpt -append {report_worst_slack -max -digits 3}
tee -file $report_dir/grt_summary.rpt -append {report_worst_slack -min -digits 3}
tee -file $report_dir/grt_summary.rpt -append {report_tns -digits 3}
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt
