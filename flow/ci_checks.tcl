# Gate for CI on a placed database: constraints, endpoints, macros, supplies
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(CHECK_DB)
read_flow_sdc
apply_kit_settings
set report_dir $::env(OUT_DIR)/reports
set failures {}

# every endpoint constrained, every register clocked
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt r]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
  puts $findings
  lappend failures "check_setup reports problems ($report_dir/check_setup.rpt)"
}

# macros inside the core, on the grid, apart and fixed
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  lappend failures "[llength $macros] macros found, 9 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# every supply pin on a supply net, and the grid and macros connected
# Cells are not yet legal after global placement, so the grid check leaves
# their rails out (-floorplanning) and the logical check covers them.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_power_grid_$net.rpt} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure $failures {
  puts "CI FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CI PASS: constraints, endpoints, macros and supplies"
