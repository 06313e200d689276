# Buffer tree for scan_en, shared by the scan stages

# Left to repair_design, the 10,000 SCE pins get a daisy chain of slew
# buffers some 45 deep, 11 ns past the clk period. The tree is built here
# instead, in the order of the loads given, so that each leaf serves
# neighbours: 24 pins a leaf buffer, 16 buffers each level above, until at
# most 8 hang on the port.
proc build_enable_tree {root_net ordered_loads} {
  set block [$root_net getBlock]

  # The old tree goes, buffers and nets, and every load it reached returns to
  # the list after the ordered ones.
  set nets [list $root_net]
  set buffers {}
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        lappend buffers $inst
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
  }
  foreach net [lrange $nets 1 end] {
    odb::dbNet_destroy $net
  }
  foreach iterm $ordered_loads {
    set listed($iterm) 1
  }
  foreach iterm $loads {
    if {![info exists listed($iterm)]} {
      lappend ordered_loads $iterm
    }
  }

  set db [ord::get_db]
  set level 0
  set pins $ordered_loads
  while {[llength $pins] > 8} {
    set fanout [expr {$level ? 16 : 24}]
    set master [$db findMaster [lindex {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8} [expr {min($level, 1)}]]]
    set next {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set name ${level}_[llength $next]
      set buffer [odb::dbInst_create $block $master scan_en_buffer_$name]
      set net [odb::dbNet_create $block scan_en_$name]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      set placed 0
      foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
        $iterm disconnect
        $iterm connect $net
        set inst [$iterm getInst]
        if {[$inst isPlaced]} {
          set box [$inst getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr placed
        }
      }
      if {$placed} {
        $buffer setLocation [expr {$x / $placed}] [expr {$y / $placed}]
        $buffer setPlacementStatus PLACED
      }
      lappend next [$buffer findITerm A]
    }
    set pins $next
    incr level
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $root_net
  }
  puts "scan_enable_tree: [llength $ordered_loads] loads, [llength $buffers] old buffers removed, $level levels"
}
