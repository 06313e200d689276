# Clock insertion delay and skew at one corner, macro clock pins included

set corner $::env(CLOCK_CORNER)
lassign $::env(CLOCK_LIMITS) insertion_limit skew_limit macro_skew_limit
if {$macro_skew_limit eq ""} {
  error "CLOCK_LIMITS needs insertion, skew and macro skew in ns"
}

set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $cell_lib]} {
  error "no cell library for corner $corner"
}
read_liberty $cell_lib
foreach macro $::env(SRAM_NAMES) {
  read_liberty $::env(VIEW_DIR)/${macro}_TT_1p8V_25C.lib
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# sinks
# A sink's latency is taken midway between its early and late arrival of the
# rising edge, and the insertion delay is the latest late arrival. Clock
# gates are no sinks.
set block [ord::get_db_block]
set used_macro_pins {}
set idle_macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *32x256* $master]} {
    lappend used_macro_pins [$inst getName]/clk0 [$inst getName]/clk1
  } elseif {[string match *32x512* $master]} {
    lappend used_macro_pins [$inst getName]/clk0
    lappend idle_macro_pins [$inst getName]/clk1
  }
}
if {[llength $used_macro_pins] != 12 || [llength $idle_macro_pins] != 6} {
  error "found [llength $used_macro_pins] used and [llength $idle_macro_pins] idle macro clock pins, not 12 and 6"
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || $late > 1e9 || $early < -1e9} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return [list [expr {($early + $late) / 2}] $late]
}

set groups {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set clock [get_property $clocks full_name]
  set name [get_full_name $pin]
  dict lappend groups "$clock all" $pin
  if {$name in $used_macro_pins} {
    dict lappend groups "$clock macro" $pin
  } elseif {$name in $idle_macro_pins} {
    dict lappend groups "$clock idle_macro" $pin
  } elseif {[regexp {^u_line_buffer[./]} $name]} {
    dict lappend groups "$clock line_buffer" $pin
  }
}
foreach key {{clk all} {clk macro} {clk idle_macro} {clk line_buffer} {pclk all}} {
  if {![dict exists $groups $key]} {
    error "no sinks in group $key"
  }
}
if {[llength [dict get $groups {clk macro}]] != 12} {
  error "the timer sees [llength [dict get $groups {clk macro}]] of the 12 used macro clock pins"
}

# figures
set failed 0
puts [format "%-14s %-6s %-12s %6s %10s %10s %10s %10s" corner clock group sinks earliest mean insertion skew]
foreach key {{clk all} {clk line_buffer} {clk macro} {clk idle_macro} {pclk all}} {
  lassign $key clock group
  set lowest 1e9
  set highest -1e9
  set latest -1e9
  set latest_pin ""
  set sum 0.0
  set pins [dict get $groups $key]
  foreach pin $pins {
    lassign [latency $pin] mid late
    set lowest [expr {min($lowest, $mid)}]
    set highest [expr {max($highest, $mid)}]
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    set sum [expr {$sum + $mid}]
  }
  set skew [expr {$highest - $lowest}]
  puts [format "%-14s %-6s %-12s %6d %10.3f %10.3f %10.3f %10.3f" $corner $clock $group [llength $pins] \
    $lowest [expr {$sum / [llength $pins]}] $latest $skew]
  if {$group eq "all"} {
    puts "$corner $clock latest sink $latest_pin"
    if {$latest > $insertion_limit} {
      puts [format "FAIL %s %s: insertion delay %.3f ns over %.3f ns" $corner $clock $latest $insertion_limit]
      set failed 1
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL %s %s: skew %.3f ns over %.3f ns" $corner $clock $skew $skew_limit]
      set failed 1
    }
  }
  if {$group eq "macro" && $skew > $macro_skew_limit} {
    puts [format "FAIL %s: skew among the 12 macro clock pins %.3f ns over %.3f ns" $corner $skew $macro_skew_limit]
    set failed 1
  }
}

if {$failed} {
  puts "CLOCK TREE FAIL $corner"
  exit 1
}
puts "CLOCK TREE PASS $corner"
