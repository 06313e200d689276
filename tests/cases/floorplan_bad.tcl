# A floorplan that check_floorplan must refuse: one tag macro turned to R0 and
# one AXI pin moved to the south edge.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[regexp {u_tag[./]u_copy1$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

place_pin -pin_name axi_awvalid -layer met2 -location {1600 0} -pin_size {0.3 1.0} -force_to_die_boundary

write_db $::env(BAD_DB)
