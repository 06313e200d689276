source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/5_3_drt.odb
set ::clock_tree_built 1
read_flow_sdc
apply_kit_settings
source $::env(FLOW_DIR)/grt_settings.tcl
source $::env(ECO_SCRIPT_DIR)/clock_pins.tcl
# Transitions are repaired to the flight model's 1.0 ns, as at global
# routing, so that the flight ECO finds little left (design review B2).
set_max_transition 1.0 [current_design]
set report_dir $::env(OUT_DIR)/reports
set work_dir $::env(OUT_DIR)/route_eco
file mkdir $report_dir $work_dir
apply_placement_padding
set block [ord::get_db_block]

# net names
# Some tree buffers and their output nets are named alike, and the SPEF reader
# then takes the net's nodes for pins of the buffer, so such a net gets a
# suffix here, as finish gives it.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "route_eco: ${name}_net exists already"
    }
    $net rename ${name}_net
  }
}

# parasitics at ss and ff
# Extraction rewrites the wires that it measures and breaks the routing, so
# each extraction runs in a session of its own on a copy of the database
# (eco/extract.tcl, with the kit's cut resistances as sign-off uses them).
proc extract_layout {db_file} {
  write_db $db_file
  foreach {corner scene} {ss_100C_1v60 slow ff_n40C_1v95 fast} {
    set spef [file rootname $db_file]_$corner.spef
    set ::env(EXTRACT_CORNER) $corner
    set ::env(EXTRACT_DB) $db_file
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit -threads $::env(NUM_THREADS) -log [file rootname $spef].log \
      $::env(ECO_SCRIPT_DIR)/extract.tcl >& /dev/null
    read_spef -corner $scene $spef
  }
}

proc count_violators {check scene} {
  sta::redirect_string_begin
  report_check_types $check -violators -scenes $scene
  return [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
}

proc failing_endpoints {side scene} {
  llength [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0.0]
}

# Cells against the stage's input, by name: master, origin and orientation
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Pins of every signal net, to find the nets that a repair reconnects
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]]
    }
  }
  return $pins
}

# Cells whose padding runs into a neighbour, found as check_placement finds
# them: padded boxes of neighbours in a row must not overlap. While
# cell_padding stays at zero, only the kit's padded masters count.
proc padding_violators {} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set bottom [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [master_padding [[$inst getMaster] getName]] left right
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $bottom) / $row_height}]
    set last [expr {([$box yMax] - $bottom - 1) / $row_height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend rows $row [list [$box xMin] [$box xMax] [expr {$left * $site_width}] \
        [expr {$right * $site_width}] [$inst getName]]
    }
  }

  set violators [dict create]
  dict for {row cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
      lassign [lindex $cells $i-1] - left_end - left_pad left_name
      lassign [lindex $cells $i] right_start - right_pad - right_name
      if {$right_start - $left_end < $left_pad + $right_pad} {
        if {$left_pad > 0} {
          dict set violators $left_name 1
        }
        if {$right_pad > 0} {
          dict set violators $right_name 1
        }
      }
    }
  }
  return $violators
}

# Slack, violators and changes, written to one report per state. The result
# is 1 while anything is left to repair.
set input_cells [cell_places]
set drt_violations ""
proc report_eco_state {state} {
  global report_dir input_cells drt_violations summary
  set setup [sta::worst_slack -max -scene slow]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  set slews [list [count_violators -max_slew slow] [count_violators -max_slew fast]]
  set caps [list [count_violators -max_capacitance slow] [count_violators -max_capacitance fast]]
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $input_cells $name]} {
      incr added
    } elseif {[lindex [dict get $input_cells $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }

  set out [open $report_dir/eco_$state.rpt w]
  puts $out "route_eco $state"
  puts $out [format "setup at ss_100C_1v60: worst %.3f ns, total %.3f ns, %d failing endpoints" \
    $setup [sta::total_negative_slack -max -scene slow] [failing_endpoints max slow]]
  puts $out [format "hold at ss_100C_1v60: worst %.3f ns, total %.3f ns, %d failing endpoints" \
    $hold_slow [sta::total_negative_slack -min -scene slow] [failing_endpoints min slow]]
  puts $out [format "hold at ff_n40C_1v95: worst %.3f ns, total %.3f ns, %d failing endpoints" \
    $hold_fast [sta::total_negative_slack -min -scene fast] [failing_endpoints min fast]]
  puts $out "pins over the 1.0 ns transition limit: [lindex $slews 0] at ss, [lindex $slews 1] at ff"
  puts $out "pins over their capacitance limit: [lindex $caps 0] at ss, [lindex $caps 1] at ff"
  puts $out "cells against 5_3_drt.odb: $added added, $resized resized"
  if {$drt_violations ne ""} {
    puts $out "detailed routing violations left: $drt_violations"
  }
  close $out
  set in [open $report_dir/eco_$state.rpt]
  puts [string trimright [read $in]]
  close $in

  set summary [format "setup %.3f ns at ss, hold %.3f ns at ss and %.3f ns at ff, %d and %d pins over 1.0 ns, %d and %d over their capacitance limit, %d cells added and %d resized" \
    $setup $hold_slow $hold_fast {*}$slews {*}$caps $added $resized]
  expr {$setup < 0 || $hold_slow < 0 || $hold_fast < 0 || [tcl::mathop::+ {*}$slews {*}$caps] > 0}
}

# repair_timing switches a routed design to global-route parasitics, so while
# it runs the design is reported as unrouted.
proc repair_timing_unrouted {args} {
  rename ::design_is_routed ::routed_design_check
  proc ::design_is_routed {args} { return 0 }
  catch {repair_timing {*}$args} message options
  rename ::design_is_routed {}
  rename ::routed_design_check ::design_is_routed
  return -options $options $message
}

# The router runs its own passes unless DRT_END_ITERATION caps them for a
# trial. The violation count is that of its last pass.
proc route_in_detail {} {
  global report_dir drt_violations
  set options {}
  if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
    lappend options -droute_end_iter $::env(DRT_END_ITERATION)
  }
  set file $report_dir/eco_drt_violations.rpt
  file delete $file
  detailed_route -output_drc $file -verbose 1 {*}$options
  if {![file exists $file]} {
    error "route_eco: the detailed router wrote no violation report"
  }
  set in [open $file]
  set drt_violations [regexp -all -line {^violation type:} [read $in]]
  close $in
}

# the routed input
extract_layout $work_dir/base.odb
set remaining [report_eco_state base]

# repair rounds
# The first round starts with buffers for clock pins over 0.23 ns at ss,
# which stands for signoff's 150 ps at tt (clock_pins.tcl).
# A second round follows only if the first leaves a violation. The resizer
# estimates the nets that it changes from Steiner trees, and every other net
# keeps its extracted parasitics. The global routes that the resizer rebuilds
# from the guides of a routed database miss pins, and on run 47's routed
# probe they stopped the session in repair_design (RSZ-0074) and in setup
# repair (GRT-0703, when a buffer removal merged two routes). Setup repair
# therefore removes no buffers.
est::set_parasitics_src placement
set round 0
set rounds 2
if {[info exists ::env(ECO_ROUNDS)] && $::env(ECO_ROUNDS) ne ""} {
  set rounds $::env(ECO_ROUNDS)
}
while {$remaining && $round < $rounds} {
  incr round
  set round_cells [cell_places]
  set round_pins [net_pins]

  # Transitions and capacitance are repaired first, so that timing repair
  # sees the final drivers. Hold is repaired to 0.05 ns rather than to zero,
  # because the changed nets carry estimates until the layout is extracted
  # again and the stage's slack may lie up to about 50 ps from sign-off's.
  global_route -start_incremental
  if {$round == 1} {
    repair_clock_pin_slews 0.23
  }
  repair_design
  repair_timing_unrouted -setup -skip_buffer_removal
  repair_timing_unrouted -hold -hold_margin 0.05

  # legalisation of new and resized cells only
  # A route whose antenna rounds ran without the padding can hold diodes set
  # against a conb_1 (14 tie cells on run 53's route). Such tie cells are
  # legalised with the new cells, so that the check below passes, and their
  # nets are routed again with the other changed nets.
  set crowded [padding_violators]
  puts "route_eco round $round: [dict size $crowded] cells inside another cell's padding"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
        && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]
        && ![dict exists $crowded $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the changed nets
  # A net changes when its pins do (new and removed cells, swapped pins) or
  # when one of its cells has another master or place.
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} {
      continue
    }
    if {[dict get $round_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] $net
        }
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $round_pins $name] || [dict get $round_pins $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }

  set destroyed 0
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "route_eco round $round: changed [dict size $changed] nets, $destroyed wires removed"

  # The nets are routed in detail even when this route keeps congestion
  # (GRT-0115 in the log), because the changes cannot be taken back here. No
  # congestion report is asked for, because on run 47's routed probe the
  # report of these routes was written under a corrupt name in the working
  # folder. Lowering the layer adjustments ahead of this route left run 57's
  # probe with GRT-0115 and 144 detoured nets against the flow's 83, so the
  # incremental route keeps the flow's capacity model.
  global_route -end_incremental -allow_congestion -resistance_aware
  report_detours $report_dir/eco_round${round}_detours.rpt

  # Every other wire goes too, and the router follows the guides afresh.
  # With the old wires kept, the router stopped with DRT-1231 (a pin without
  # access point) on a reset pin beside the changed cells, on a net that the
  # ECO had not touched, three times on runs 53 and 57, each time on another
  # net. On run 57 a route from the guides alone took 12 minutes.
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route_eco round $round: $cleared more wires removed"

  # detailed routing
  # The diode rounds follow in a session of their own (eco_antennas.tcl). In
  # this one the incremental route above can keep congestion (GRT-0115), and
  # on run 57's layout the router then refused the first round's reroute with
  # DRT-0352 (input route guides are congested).
  route_in_detail

  global_connect
  extract_layout $work_dir/round$round.odb
  set remaining [report_eco_state round$round]
}

# final database and reports
# The diodes of the antenna rounds are placed under the padding too, and
# finish checks the placement without it.
check_placement -verbose
write_db $::env(OUT_DIR)/5_4_eco_routed.odb
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
puts "route_eco: $round rounds, $summary, [expr {$drt_violations eq "" ? "not routed again" : "$drt_violations routing violations left"}]"
