source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_2_grt.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
set report_dir $::env(OUT_DIR)/reports

# diodes of the routing stage
# They were placed for the routing stage's own routes, which detailed routing
# does not follow. On run 67's fresh route 1,032 nets were still over the
# rule, and the detailed router's first round inserted 5,945 diodes into the
# routed layout, whose reroute started from 15,675 violations. A net that
# already carries a diode is also left alone by the repair (GRT-0243). So
# they are removed, and the repair below places them for the route that
# detailed routing follows.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "drt_antennas: $removed diodes of the routing stage removed"

# dangling buffers
# The routing stage's timing repair left buffers whose only loads were
# diodes (rebuffer26911 and rebuffer26906 on run 67's netlist). Without the
# diodes their nets have no second pin, get no guide, and stop the detailed
# router (DRT-0222), so they are removed, up a chain if need be.
set dangling 1
set removed 0
while {$dangling} {
  set dangling 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *buf* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr dangling
        incr removed
        break
      }
    }
  }
}
puts "drt_antennas: $removed buffers without loads removed"

# global route
source $::env(FLOW_DIR)/grt_settings.tcl
global_route -verbose -congestion_iterations 60 -resistance_aware \
  -congestion_report_file $report_dir/ant_grt_congestion.rpt

# antennas
# The repair legalises the placement and reroutes the moved cells' nets
# incrementally, which detours them, so detailed routing routes this
# netlist afresh in a session of its own.
apply_placement_padding
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect
write_db $::env(OUT_DIR)/5_2_ant.odb
