# Flight ECO limits against the base: openroad -exit scripts/check_flight.tcl (CHECK_BASE_DB, CHECK_FLIGHT_DB)

set changed_limit_pct 4.0
set displacement_limit_um 10.0
set hold_area_limit_pct 8.0
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc load_block {path} {
  if {![file exists $path]} {
    error "check_flight: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "check_flight: $path holds no block"
  }
  return $block
}

set base [load_block $::env(CHECK_BASE_DB)]
set flight [load_block $::env(CHECK_FLIGHT_DB)]
set dbu [$base getDbUnitsPerMicron]
if {[$flight getDbUnitsPerMicron] != $dbu} {
  error "check_flight: the databases have different units"
}

# Fill and well taps have no function and are left out of every count.
proc counted {inst} {
  set master [$inst getMaster]
  expr {![$master isFiller] && ![string match sky130_fd_sc_hd__tapvpwrvgnd_* [$master getName]]}
}

# name -> master and origin of every counted cell
proc cells_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $inst]
    }
  }
  return $cells
}

set base_cells [cells_of $base]
set flight_cells [cells_of $flight]

# added, resized and removed cells
set added 0
set resized 0
set removed 0
set worst_move 0.0
set worst_cell ""
set moved 0
set moved_far 0
dict for {name entry} $flight_cells {
  if {![dict exists $base_cells $name]} {
    incr added
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $flight_cells $name]} {
    incr removed
    continue
  }
  lassign $entry master x y
  lassign [dict get $flight_cells $name] flight_master flight_x flight_y
  if {$master ne $flight_master} {
    incr resized
  }
  set move [expr {hypot($flight_x - $x, $flight_y - $y) / double($dbu)}]
  if {$move > 0} {
    incr moved
  }
  if {$move > $displacement_limit_um} {
    incr moved_far
  }
  if {$move > $worst_move} {
    set worst_move $move
    set worst_cell $name
  }
}
set base_count [dict size $base_cells]
set changed [expr {$added + $resized + $removed}]
set changed_pct [expr {100.0 * $changed / $base_count}]
verdict changed_cells [expr {$changed_pct <= $changed_limit_pct}] \
  [format "%d added, %d resized, %d removed: %d of %d base cells, %.2f%% (at most %.1f%%, %d cells)" \
    $added $resized $removed $changed $base_count $changed_pct $changed_limit_pct \
    [expr {int($base_count * $changed_limit_pct / 100)}]]
verdict displacement [expr {$worst_move <= $displacement_limit_um}] \
  [format "%d base cells moved, %d of them over the limit, the largest %.2f um%s (at most %.1f um)" \
    $moved $moved_far $worst_move [expr {$worst_cell eq "" ? "" : " ($worst_cell)"}] $displacement_limit_um]

# hold buffers
# Every buffer or delay cell named by hold repair counts, the base's included.
# The area is against the flight layout's standard cells, macros left out.
set hold_area 0.0
set hold_count 0
set cell_area 0.0
dict for {name entry} $flight_cells {
  set inst [lindex $entry 3]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold} [lindex [split $name /] end]] && [regexp {__(buf|dlygate|dlymetal|clkdlybuf|clkbuf)} [$master getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cell_area <= 0} {
  error "check_flight: the flight layout has no standard cells"
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
verdict hold_buffers [expr {$hold_pct < $hold_area_limit_pct}] \
  [format "%d hold buffers, %.0f um2 of %.0f um2 of cells, %.2f%% (under %.1f%%)" \
    $hold_count $hold_area $cell_area $hold_pct $hold_area_limit_pct]

# clock tree
# The tree is traced from the clock ports through buffers, inverters and
# clock gates. Each of its nets must keep its driver and its sinks. Diodes
# are no sinks: the ECO's diode rounds put them on clock nets too (22 nets
# of run 71, such as ANTENNA_17495 on clknet_3_2__leaf_pclk).
proc tree_cell {master} {
  regexp {__(clkbuf|clkinv|clkinvlp|clkdlybuf|buf|inv|bufinv|bufbuf|dlygate|dlymetal|dlclkp|sdlclkp)_} [$master getName]
}

proc clock_tree {block} {
  set tree [dict create]
  set pending {}
  foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "check_flight: no clock port $port"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree [$net getName]]} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $pin
        continue
      }
      lappend sinks $pin
      if {[tree_cell [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
      } else {
        lappend sinks [$bterm getName]
      }
    }
    dict set tree [$net getName] [list $driver [lsort $sinks]]
  }
  return $tree
}

set base_tree [clock_tree $base]
set flight_tree [clock_tree $flight]
set base_sinks 0
dict for {name entry} $base_tree {
  incr base_sinks [llength [lindex $entry 1]]
}
set differing {}
dict for {name entry} $base_tree {
  if {![dict exists $flight_tree $name] || [dict get $flight_tree $name] ne $entry} {
    lappend differing $name
  }
}
dict for {name entry} $flight_tree {
  if {![dict exists $base_tree $name]} {
    lappend differing $name
  }
}
set tree_resized 0
dict for {name entry} $base_tree {
  set driver [lindex $entry 0]
  set cell [join [lrange [split $driver /] 0 end-1] /]
  if {$cell ne "" && [dict exists $base_cells $cell] && [dict exists $flight_cells $cell]
      && [lindex [dict get $base_cells $cell] 0] ne [lindex [dict get $flight_cells $cell] 0]} {
    incr tree_resized
  }
}
set shown [lrange $differing 0 4]
verdict clock_tree [expr {[llength $differing] == 0}] \
  [format "%d of %d base clock nets (%d sinks) differ in driver or sinks%s; %d tree drivers resized" \
    [llength $differing] [dict size $base_tree] $base_sinks \
    [expr {[llength $shown] ? ", such as [join $shown {, }]" : ""}] $tree_resized]

if {$failures} {
  puts "FLIGHT FAIL: $failures items"
  exit 1
}
puts "FLIGHT PASS"
