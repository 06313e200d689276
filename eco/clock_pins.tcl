# Clock pin corrections on the extracted layout, for route_eco.tcl

# clock pins' slew
# Clock pins over the limit get a buffer of their own, placed at their
# centre, one for the pins of each net. On run 62 they hung on the far ends
# of buf_16 nets that the tree builder's leaf split does not reach, for
# example merge_select[5]_reg/CLK at 0.445 ns at ss (296 ps at tt, against
# signoff's 150 ps), so sizing the driver cannot help.
proc repair_clock_pin_slews {limit} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }

  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added {}
  dict for {net pins} $groups {
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend xs [expr {double([$box xMin]) / $dbu}]
      lappend ys [expr {double([$box yMin]) / $dbu}]
    }
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set before [lmap pin $pins {format %.3f [get_property $pin slew_max]}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $pins -location $location \
      -buffer_name clk_slew_buffer -net_name clk_slew_buffer
    set new_net [get_nets -of_objects [lindex $pins 0]]
    [sta::sta_to_db_net $new_net] setSigType CLOCK
    set buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    lappend added [get_full_name $buffer]
    puts "macro_clock: [llength $pins] pins of $net at $before ns now at [lmap pin $pins {format %.3f [get_property $pin slew_max]}] ns behind [get_full_name $buffer]"
  }
  return $added
}
