# Floorplan targets on a placed database: openroad -exit scripts/check_floorplan.tcl (CHECK_DB)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# utilization and outline
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100 * $used / $core_area}]
verdict utilization [expr {abs($utilization - 46) <= 2}] [format "%.1f%% of the core (46 +- 2)" $utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict outline [expr {abs($aspect - 1.5) <= 0.05}] \
  [format "core %s x %s um, aspect %.3f (1.5 +- 0.05)" [microns [$core dx]] [microns [$core dy]] $aspect]

# macros: orientation, field in the southeast corner
set expected_orientation {}
foreach copy {0 1 2} {
  dict set expected_orientation "u_tag\[./\]u_copy$copy\$" R180
  dict set expected_orientation "u_data\[./\]u_copy${copy}_hi\$" [expr {$copy == 0 ? "MY" : "R0"}]
  dict set expected_orientation "u_data\[./\]u_copy${copy}_lo\$" [expr {$copy == 0 ? "R180" : "MX"}]
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros (9)"
set field_east 0
set field_west [$core xMax]
set field_south [$core yMax]
foreach inst $macros {
  set name [$inst getName]
  set orientation [$inst getOrient]
  set wanted ""
  dict for {pattern value} $expected_orientation {
    if {[regexp $pattern $name]} {
      set wanted $value
    }
  }
  verdict orientation/$name [expr {$orientation eq $wanted}] "$orientation (expected $wanted)"
  set box [$inst getBBox]
  set field_east [expr {max($field_east, [$box xMax])}]
  set field_west [expr {min($field_west, [$box xMin])}]
  set field_south [expr {min($field_south, [$box yMin])}]
}
set east_gap [expr {[$core xMax] - $field_east}]
set south_gap [expr {$field_south - [$core yMin]}]
verdict macro_field [expr {$east_gap >= 14 * $dbu && $east_gap <= 30 * $dbu && $south_gap >= 14 * $dbu && $south_gap <= 30 * $dbu}] \
  "[microns $east_gap] um from the east and [microns $south_gap] um from the south core edge (14 to 30)"

# keep-outs: a halo on every macro with no row inside it, soft blockages over the channels
foreach inst $macros {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    verdict halo/$name 0 "no halo"
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  set inside 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr inside
    }
  }
  verdict halo/$name [expr {$inside == 0 && [$halo xMin] > 0}] "[microns [$halo xMin]] um halo, $inside rows inside it"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
verdict channel_blockages [expr {$soft >= 8}] "$soft soft placement blockages (at least 8)"

# line buffer flops in the west column, beside the clock pin
set region [$block findRegion line_buffer]
if {$region eq "NULL"} {
  verdict line_buffer_region 0 "no line_buffer region"
} else {
  set region_box [lindex [$region getBoundaries] 0]
  # Legalisation may push a flop at the edge a few microns out.
  set slack [expr {10 * $dbu}]
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    if {![regexp {g_entry\\?\[\d+\\?\][./]g_copy.*_reg$} [$inst getName]]} {
      continue
    }
    incr members
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$region_box xMin] - $slack || $y < [$region_box yMin] - $slack ||
        $x > [$region_box xMax] + $slack || $y > [$region_box yMax] + $slack} {
      incr outside
    }
  }
  set west [expr {$members > 0 && [$region_box xMax] <= $field_west}]
  verdict line_buffer_region [expr {$west && $outside <= 0.01 * $members}] \
    "$members line buffer flops, $outside more than 10 um outside the region (1% allowed), which ends [microns [expr {$field_west - [$region_box xMax]}]] um west of the macros"
}

# pin sides
set axi_floor [$core yMax]
foreach inst $macros {
  if {[regexp {u_data[./]u_copy\d_hi$} [$inst getName]]} {
    set axi_floor [expr {min($axi_floor, [[$inst getBBox] yMax])}]
  }
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set edge [expr {[$box yMax] == [$die yMax] ? "north" :
                  [$box yMin] == [$die yMin] ? "south" :
                  [$box xMax] == [$die xMax] ? "east" :
                  [$box xMin] == [$die xMin] ? "west" : "inside"}]
  switch -glob $name {
    ahb* { set wanted north }
    axi_* { set wanted east }
    apb_* - pclk - presetn - scan_* - rst_n { set wanted west }
    clk { set wanted west }
    default { set wanted unknown }
  }
  incr counted
  if {$edge ne $wanted} {
    lappend misplaced "$name on the $edge edge, not $wanted"
  } elseif {$wanted eq "east" && [$box yMin] < $axi_floor} {
    lappend misplaced "$name below the top of the data rows"
  } elseif {$name eq "clk" && [$box yMax] > [$core yMin] + 100 * $dbu} {
    lappend misplaced "clk [microns [expr {[$box yMin] - [$die yMin]}]] um from the southwest corner"
  } elseif {$name eq "rst_n" && [$box yMax] > [$core yMin] + 150 * $dbu} {
    lappend misplaced "rst_n not beside clk"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$counted pins on their edges"}]
set scan_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_*]]
verdict scan_ports [expr {$scan_ports == 20}] "$scan_ports scan ports (20) on the west edge"

# routing layers: signals on met1 to met4, supplies up to met5
set top_layer [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set top_name [expr {$top_layer eq "NULL" ? "unset" : [$top_layer getName]}]
verdict signal_layers [expr {$top_name eq "met4"}] "top signal routing layer $top_name (met4)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 5} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] pins above met4"

# scan chains
# Each chain is traced from scan_in through buffers, one SCD at a time, to
# scan_out. A net that reaches no SCD or port, or more than one, breaks it.
proc is_buffer {inst} {
  return [regexp {__(clk)?buf_\d+$|__dlygate|__clkdlybuf} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend loads $inst
    }
  }
  return $loads
}

# source port and number of inversions of a clock or enable net
proc source_of {net} {
  global source_cache
  if {[info exists source_cache($net)]} {
    return $source_cache($net)
  }
  set source {none 0}
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [list [[lindex $bterms 0] getName] 0]
  } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      set invert 0
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set input [[$inst findITerm A] getNet]
      set invert 1
    } elseif {[regexp {__s?dlclkp_} $master]} {
      set input [[$inst findITerm CLK] getNet]
      set invert 0
    } else {
      set input NULL
      set source [list $master 0]
    }
    if {$input ne "NULL"} {
      lassign [source_of $input] port inverted
      set source [list $port [expr {$inverted ^ $invert}]]
    }
  }
  set source_cache($net) $source
  return $source
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
  } elseif {[regexp {__e?df\w+_\d+$} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

set chain_clock {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 pclk}
set chained {}
set lengths {}
set ends {}
set successor {}
dict for {chain clock} $chain_clock {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set members {}
  set end "nothing"
  set previous ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [llength $members] flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set end $load
      break
    }
    if {[dict exists $chained $load]} {
      set end "a loop at [$load getName]"
      break
    }
    dict set chained $load $chain
    if {$previous ne ""} {
      dict set successor $previous $load
    }
    set previous $load
    lappend members $load
    set net [[$load findITerm Q] getNet]
  }
  verdict scan_chain/$chain [expr {$end eq "scan_out\[$chain\]"}] "[llength $members] flops from scan_in\[$chain\] to $end"
  dict set lengths $chain [llength $members]
  dict set ends $chain $previous

  # one clock, rising edge, and scan_en on every SCE
  set wrong {}
  foreach inst $members {
    lassign [source_of [[$inst findITerm CLK] getNet]] port inverted
    if {$port ne $clock || $inverted || [regexp {n_\d+$} [[$inst getMaster] getName]]} {
      lappend wrong "[$inst getName] on [expr {$inverted ? "falling" : "rising"}] $port"
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [lindex [source_of $enable] 0] ne "scan_en" || [lindex [source_of $enable] 1]} {
      lappend wrong "[$inst getName] shifts without scan_en"
    }
  }
  verdict scan_clock/$chain [expr {[llength $members] && ![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] flops off $clock or scan_en: [join [lrange $wrong 0 4] {; }]" : "every flop on the rising edge of $clock with scan_en"}]
}
verdict scan_coverage [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flops on the nine chains"

# clk chains within two flops of each other
set clk_lengths [lmap chain {0 1 2 3 4 5 6 7} {dict get $lengths $chain}]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
verdict scan_balance [expr {$shortest > 0 && $longest - $shortest <= 2}] \
  "clk chains of $shortest to $longest flops ([join $clk_lengths { }]), pclk chain of [dict get $lengths 8]"

# A synchroniser's first stage (the stage register of l2_sync) shifts straight
# into its second stage and never ends a chain.
set stages 0
set misplaced {}
foreach inst [$block getInsts] {
  if {![regexp {[./]stage_reg$} [$inst getName]]} {
    continue
  }
  incr stages
  set second {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend second [$iterm getInst]
    }
  }
  if {[$inst getName] in [lmap last [dict values $ends] {expr {$last eq "" ? "" : [$last getName]}}]} {
    lappend misplaced "[$inst getName] ends a chain"
  } elseif {![dict exists $successor $inst] || [llength $second] != 1 || [dict get $successor $inst] ne [lindex $second 0]} {
    lappend misplaced "[$inst getName] does not shift into its second stage"
  }
}
verdict scan_synchronisers [expr {$stages > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? [join $misplaced "; "] : "$stages first stages, each followed by its second stage"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
