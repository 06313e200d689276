source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_3_drt.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
set report_dir $::env(OUT_DIR)/reports
set handoff_dir $::env(OUT_DIR)/handoff
file mkdir $handoff_dir

# fill
# Plain fill cells only. Decap cells placed after routing can break spacing
# to the wires already there.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# net names
# The tree stage named some buffers and their output nets alike, which makes
# the netlist illegal Verilog, so such a net gets a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "finish: ${name}_net exists already"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

# final database
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def

# netlist, without fill and taps, which have no function
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff_dir/$::env(DESIGN).v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $handoff_dir/$::env(DESIGN)_power.v

# parasitics, one rule set a corner
# The kit's OpenRCX rules come as three files of one model each, so every
# corner takes its own extraction: maximum RC at ss, nominal at tt, minimum
# at ff, as sign-off pairs them.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $handoff_dir/$::env(DESIGN)_$corner.spef
}

# reports
read_spef -corner slow $handoff_dir/$::env(DESIGN)_ss_100C_1v60.spef
read_spef -corner fast $handoff_dir/$::env(DESIGN)_ff_n40C_1v95.spef
tee -file $report_dir/final_summary.rpt {report_design_area}
tee -file $report_dir/final_summary.rpt -append {report_worst_slack -max -digits 3}
tee -file $report_dir/final_summary.rpt -append {report_worst_slack -min -digits 3}
tee -file $report_dir/final_summary.rpt -append {report_tns -digits 3}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
check_antennas -report_file $report_dir/final_antennas.rpt
