source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_2_1_grt_repair.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
source $::env(FLOW_DIR)/grt_settings.tcl
set_max_transition 1.0 [current_design]
set report_dir $::env(OUT_DIR)/reports

# A fresh global route of the repaired design, which detailed routing follows
route_globally $report_dir/grt_congestion.rpt

# antennas
# The SRAM views carry a gate area on every input, so the nets into the
# macros are repaired here too. A margin of 30% covers the extra metal that
# detailed routing adds.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
global_connect

# repair on the final route
# The first session's repair saw its own incremental routes. The fresh route
# above differs, and run 24 read -4.27 ns of setup and -0.55 ns of hold on it
# (a buffer driving 1.1 pF at a 4.3 ns slew). Nets that these repairs touch
# are routed again, and any antenna rule that they break is left to the
# detailed router's antenna rounds.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 30 -max_passes 100
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/grt_final_congestion.rpt

check_placement -verbose
global_connect
write_db $::env(OUT_DIR)/5_2_grt.odb
report_global_route grt
