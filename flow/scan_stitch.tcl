source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/4_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# chain plan
set clk_chains 8
set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 pclk}

# clock of every scan flop
# The clock pin is traced back through buffers, inverters and clock gates to
# its port. Every flop of the kit swapped here takes the rising edge, so an
# odd number of inverters means a falling-edge flop, which these chains have
# no lockup latch for. The stage stops on one.
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [list [[lindex $bterms 0] getName] 0]
  } else {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -regexp -- $master {
      {__(clk)?buf_|__clkdlybuf|__dlygate} { set input A; set invert 0 }
      {__(clk)?inv_} { set input A; set invert 1 }
      {__sdlclkp_|__dlclkp_} { set input CLK; set invert 0 }
      default {
        error "scan_stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
      }
    }
    lassign [clock_source [[$inst findITerm $input] getNet]] port inverted
    set source [list $port [expr {$inverted ^ $invert}]]
  }
  set clock_of($net) $source
  return $source
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {$inverted || [regexp {n_\d+$} [$master getName]]} {
    error "scan_stitch: [$inst getName] is clocked on the falling edge of $port"
  }
  if {$port ni [dict values $chain_clock]} {
    error "scan_stitch: [$inst getName] is clocked from $port, which has no chain"
  }
  dict lappend flops $port $inst
}

# synchroniser pairs
# A chain must never end on a synchroniser's first stage, and the stage's
# output must feed its second stage and nothing else. Each first stage (the
# stage register of l2_sync) is therefore stitched straight into its second
# stage, and the two move as one unit.
set pair_of {}
foreach inst [$block getInsts] {
  if {![regexp {[./]stage_reg$} [$inst getName]]} {
    continue
  }
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend second [$iterm getInst]
    }
  }
  if {[llength $second] != 1} {
    error "scan_stitch: [$inst getName] feeds [llength $second] flops, not one second stage"
  }
  dict set pair_of $inst [lindex $second 0]
}
if {![dict size $pair_of]} {
  error "scan_stitch: no synchroniser found"
}
set second_stages [dict values $pair_of]

# order by location
# A greedy walk from the scan pins takes the nearest unvisited unit each step,
# searching outwards over square bins of 30 um.
proc walk {units start} {
  set bin [expr {30 * $::dbu}]
  array set bins {}
  set index 0
  foreach unit $units {
    lassign [centre [lindex $unit 0]] x y
    lappend bins([expr {$x / $bin}],[expr {$y / $bin}]) $index
    lappend points $x $y
    incr index
  }
  set rings 0
  foreach key [array names bins] {
    lassign [split $key ,] bx by
    set rings [expr {max($rings, abs($bx), abs($by))}]
  }
  set rings [expr {2 * $rings + 2}]

  lassign $start x y
  set order {}
  for {set step 0} {$step < [llength $units]} {incr step} {
    set cx [expr {$x / $bin}]
    set cy [expr {$y / $bin}]
    set best -1
    set best_key ""
    set best_distance 0
    for {set ring 0} {$ring <= $rings} {incr ring} {
      if {$best >= 0 && ($ring - 1) * $bin > $best_distance} {
        break
      }
      set keys {}
      for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
        lappend keys $bx,[expr {$cy - $ring}]
        if {$ring} {
          lappend keys $bx,[expr {$cy + $ring}]
        }
      }
      for {set by [expr {$cy - $ring + 1}]} {$by < $cy + $ring} {incr by} {
        lappend keys [expr {$cx - $ring}],$by [expr {$cx + $ring}],$by
      }
      foreach key $keys {
        if {![info exists bins($key)]} {
          continue
        }
        foreach candidate $bins($key) {
          set distance [expr {abs([lindex $points [expr {2 * $candidate}]] - $x) +
                              abs([lindex $points [expr {2 * $candidate + 1}]] - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $candidate
            set best_key $key
            set best_distance $distance
          }
        }
      }
    }
    set members $bins($best_key)
    set position [lsearch -exact -integer $members $best]
    set bins($best_key) [lreplace $members $position $position]
    if {![llength $bins($best_key)]} {
      unset bins($best_key)
    }
    lappend order [lindex $units $best]
    set x [lindex $points [expr {2 * $best}]]
    set y [lindex $points [expr {2 * $best + 1}]]
  }
  return $order
}

proc pin_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc units_of {insts} {
  set units {}
  foreach inst $insts {
    if {$inst in $::second_stages} {
      continue
    }
    if {[dict exists $::pair_of $inst]} {
      lappend units [list $inst [dict get $::pair_of $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# chains 0 to 7 cut one walk over the clk flops into equal parts, at unit
# boundaries, and chain 8 walks the pclk flops
set clk_order [walk [units_of [dict get $flops clk]] [pin_location {scan_in[0]}]]
set clk_count [llength [dict get $flops clk]]
set chains {}
set chain 0
set members {}
set placed 0
foreach unit $clk_order {
  if {$chain < $clk_chains - 1 && $placed >= round(($chain + 1) * $clk_count / double($clk_chains))} {
    dict set chains $chain $members
    set members {}
    incr chain
  }
  lappend members {*}$unit
  incr placed [llength $unit]
}
dict set chains $chain $members
set pclk_order [walk [units_of [dict get $flops pclk]] [pin_location {scan_in[8]}]]
dict set chains 8 [concat {*}$pclk_order]

# stitch
# scan_in drives the first SCD, each Q the next SCD. The last Q takes over the
# buffer that drove scan_out from a tie cell.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set tie_nets {}
set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report "# chain clock position instance"
dict for {chain members} $chains {
  set clock [dict get $chain_clock $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set hops 0
  set longest 0
  set last_xy [pin_location "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already stitched"
    }
    $scd connect $previous
    set previous [output_net $inst]
    set xy [centre $inst]
    set hop [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
    if {$position} {
      incr hops $hop
      set longest [expr {max($longest, $hop)}]
    }
    set last_xy $xy
    puts $report "$chain $clock $position [$inst getName]"
    incr position
  }

  set out_net [port_net "scan_out\[$chain\]"]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    lappend tie_nets [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [pin_location "scan_out\[$chain\]"] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $out_net
  }
  [$buffer findITerm A] connect $previous

  set last [lindex $members end]
  if {[regexp {[./]stage_reg$} [$last getName]]} {
    error "scan_stitch: chain $chain ends on [$last getName]"
  }
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um of hops (longest %.0f um), ends at %s" \
    $chain $clock [llength $members] [expr {$hops / double($dbu)}] [expr {$longest / double($dbu)}] [$last getName]]
}
close $report

# A tie cell whose net lost its last load goes with the net.
foreach net [lsort -unique $tie_nets] {
  if {[$net getITermCount] == 1 && ![$net getBTermCount]} {
    set tie [[$net getFirstOutput] getInst]
    puts "scan_stitch: [$tie getName] drives nothing and is removed"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# scan_en tree
# The tree from the swap stage follows names. It is built again in chain
# order, which follows the placement.
source $::env(FLOW_DIR)/scan_enable_tree.tcl
set enables {}
dict for {chain members} $chains {
  foreach inst $members {
    lappend enables [$inst findITerm SCE]
  }
}
build_enable_tree [[$block findBTerm scan_en] getNet] $enables

global_connect
write_db $::env(OUT_DIR)/4_2_scan_stitch.odb
