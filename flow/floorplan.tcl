source $::env(FLOW_DIR)/kit.tcl
read_kit_lefs

read_verilog $::env(OUT_DIR)/synth.v
link_design $::env(DESIGN)
read_flow_sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# core size
# Utilization counts cells, taps and macros over the core. Taps stand one in
# every tap_pitch of row, so they fill tap_share of the rows outside the
# macros: (cells + macros + tap_share * (core - macros)) / core = target.
set target_utilization 0.46
set aspect_ratio 1.5
set site_width 0.46
set row_height 2.72
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_pitch [expr {2 * 14.0}]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / $tap_pitch}]

# Each flop counts at the area of its scan twin (sdfrtp_1 for dfrtp_1), which
# replaces it in the next stage.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [regsub {^sky130_fd_sc_hd__(e?df)} [$master getName] {sky130_fd_sc_hd__s\1}]]
  if {[regexp {^sky130_fd_sc_hd__e?df} [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($target_utilization - $tap_share)}]
set core_width [expr {$site_width * round(sqrt($core_area * $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.2f%% of rows" $cell_area $macro_area [expr {100 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2) for %.0f%% utilization" $core_width $core_height [expr {$core_width * $core_height / 1e6}] [expr {100 * $target_utilization}]]

# Pins stand on the die edge, and the margin keeps their access clear of the
# rows. It is a whole number of sites and rows.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
apply_kit_settings

# macros
# The field sits in the southeast, because the clock pin and the logic take the
# west and north edges. Data macros stand in two rows facing a shared data
# channel (upper row R0, lower row MX), and the tag row (R180) faces the tag
# channel above the upper data row, so that port 1 of every tag macro looks
# down at the data macros' address pins.
proc find_macro {master_name pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master_name match $pattern"
  }
  return [lindex $found 0]
}

set data_master sky130_sram_2kbyte_1rw1r_32x512_8
set tag_master sky130_sram_1kbyte_1rw1r_32x256_8
set data_width [expr {[[[ord::get_db] findMaster $data_master] getWidth] / double($dbu)}]
set data_height [expr {[[[ord::get_db] findMaster $data_master] getHeight] / double($dbu)}]
set tag_width [expr {[[[ord::get_db] findMaster $tag_master] getWidth] / double($dbu)}]
set tag_height [expr {[[[ord::get_db] findMaster $tag_master] getHeight] / double($dbu)}]

set edge_channel 20.0
set macro_spacing 60.0
set data_channel 300.0
set tag_channel 250.0
set field_width [expr {3 * $data_width + 2 * $macro_spacing}]
set field_x0 [expr {$site_width * floor(($core_x1 - $edge_channel - $field_width - $core_x0) / $site_width) + $core_x0}]

# The tag row is centred over the data rows. Its compare then lies over the
# middle of the six data address pins that it drives, and the strip west of it
# carries the traffic between the AHB ports, the line buffer and the channels,
# which met at the tag row's west end when the row was flush with the field
# (run 10).
set tag_row_width [expr {3 * $tag_width + 2 * $macro_spacing}]
set tag_x0 [expr {$site_width * round(($field_width - $tag_row_width) / 2 / $site_width) + $field_x0}]

# A macro whose top edge lies 0.8 um above a multiple of 6.9 um leaves the
# router whole tracks above it; 2.5 and 3.6 um overflowed. Each row is raised
# to the next such edge.
proc snap_row {bottom height} {
  set top [expr {$bottom + $height}]
  set top [expr {6.9 * ceil(($top - 0.8) / 6.9 - 1e-9) + 0.8}]
  return [expr {$top - $height}]
}

set lower_y [snap_row [expr {$core_y0 + $edge_channel}] $data_height]
set upper_y [snap_row [expr {$lower_y + $data_height + $data_channel}] $data_height]
set tag_y [snap_row [expr {$upper_y + $data_height + $tag_channel}] $tag_height]
set field_top [expr {$tag_y + $tag_height}]
if {$field_x0 - $core_x0 < 400 || $core_y1 - $field_top < 200} {
  error "floorplan: the macro field leaves too little room for the logic column or the north strip"
}

# place_macro raises a macro onto the pins' track grid, up to 0.68 um, which
# left the upper data row's top edge 1.31 um and the tag row's 1.43 um above
# the grid line. A macro raised by more than half a step is placed one step
# lower, so that every top edge ends within 0.34 um of the 0.8 um mark.
proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set top [expr {[[$inst getBBox] yMax] / double($::dbu)}]
  if {fmod($top, 6.9) - 0.8 > 0.34} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - 0.68}]] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
}

# Data copy 0 is mirrored (MY above, R180 below), so that its port 0 faces
# the gap to copy 1 like the other copies' ports. Its address pins then lie
# within 1.5 mm of the tag compare (design review C1), and its address and
# clock wires leave the column's crowded corner at the tag channel's mouth.
foreach copy {0 1 2} {
  set x [expr {$field_x0 + $copy * ($data_width + $macro_spacing)}]
  set lower_orientation [expr {$copy == 0 ? "R180" : "MX"}]
  set upper_orientation [expr {$copy == 0 ? "MY" : "R0"}]
  place_one [find_macro $data_master "u_data\[./\]u_copy${copy}_lo\$"] $x $lower_y $lower_orientation
  place_one [find_macro $data_master "u_data\[./\]u_copy${copy}_hi\$"] $x $upper_y $upper_orientation
  set x [expr {$tag_x0 + $copy * ($tag_width + $macro_spacing)}]
  place_one [find_macro $tag_master "u_tag\[./\]u_copy${copy}\$"] $x $tag_y R180
}

# line buffer region
# The line buffer holds most of the flops. Left alone, the placer draws it to
# the AHB pins along the north edge, about 3 mm from the clock pin, where a
# trunk at about 0.5 ns a millimetre would take the tree past its insertion
# limit. Its entries are kept inside the west column, from the south edge up to
# the north edge, beside both channels' mouths. Other cells may share the
# region. A region that stopped at the data rows packed the entries into
# 0.8 mm2 and overflowed global routing along its top and east edges (run 03),
# and one that stopped at the top of the tag row held the column at 35 to 45%
# (run 27).
set lb_x1 [expr {$field_x0 - 40}]
set lb_y1 [expr {$core_y1 - 20}]
set line_buffer [odb::dbRegion_create $block line_buffer]
$line_buffer setRegionType INCLUSIVE
odb::dbBox_create $line_buffer [to_dbu [expr {$core_x0 + 20}]] [to_dbu [expr {$core_y0 + 20}]] \
  [to_dbu [expr {$lb_x1}]] [to_dbu [expr {$lb_y1}]]
set entries [odb::dbGroup_create $line_buffer line_buffer]
# The three write registers stay out of the group. Each drives its own copy's
# two data macros, so it belongs in the data channel, and only the voted beat
# and its load then cross the channel's mouth instead of 216 register outputs.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_line_buffer/* $name] && ![string match u_line_buffer/g_write_copy* $name]} {
    $entries addInst $inst
  }
}
if {![llength [$entries getInsts]]} {
  error "floorplan: no line buffer entries found"
}
puts "floorplan: [llength [$entries getInsts]] line buffer cells in the west column"

# keep-outs
# The halo leaves room for pin access on the macros' met3 and met4 edges. Rows
# inside it are cut, so that no cell or tap lands there.
set halo 5.0
foreach inst $macros {
  odb::dbBox_create $inst [to_dbu $halo] [to_dbu $halo] [to_dbu $halo] [to_dbu $halo]
}

# The placer fills the channels between macros with logic, and global routing
# then overflows at their mouths. Soft blockages keep the global placer off the
# 60 um gaps between macros and the west mouths of the tag and data channels,
# while buffers may still go there.
set mouth_width 40.0
proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create $::block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}
foreach copy {0 1} {
  set x [expr {$field_x0 + ($copy + 1) * $data_width + $copy * $macro_spacing}]
  soft_blockage $x $lower_y [expr {$x + $macro_spacing}] [expr {$lower_y + $data_height}]
  soft_blockage $x $upper_y [expr {$x + $macro_spacing}] [expr {$upper_y + $data_height}]
  set x [expr {$tag_x0 + ($copy + 1) * $tag_width + $copy * $macro_spacing}]
  soft_blockage $x $tag_y [expr {$x + $macro_spacing}] [expr {$tag_y + $tag_height}]
}
soft_blockage $field_x0 [expr {$lower_y + $data_height}] [expr {$field_x0 + $mouth_width}] $upper_y
soft_blockage $tag_x0 [expr {$upper_y + $data_height}] [expr {$tag_x0 + $mouth_width}] $tag_y

# The lane between the line buffer region and the upper data row's west face
# carries the nets that turn round u_copy0_hi's north-west corner from the tag
# channel into the column. Cells there took its tracks in runs 48 to 50.
soft_blockage $lb_x1 $upper_y [expr {$field_x0 - $halo}] [expr {$upper_y + $data_height + 20}]

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# pins
# AHB ports share the western two thirds of the north edge, port 0 westmost.
# AXI takes the east edge above the macro field's data rows, APB and scan the
# west edge. The clock pin sits at the southwest corner beside the chip's clock
# root, with rst_n next to it.
set die_width [expr {$core_x1 + $margin_x}]
set die_height [expr {$core_y1 + $margin_y}]
set ahb_span [expr {2.0 * $die_width / 3 / 4}]
foreach port {0 1 2 3} {
  set x0 [expr {round($port * $ahb_span + 20)}]
  set x1 [expr {round(($port + 1) * $ahb_span - 20)}]
  set_io_pin_constraint -region top:$x0-$x1 -pin_names [get_ports ahb${port}_*]
}
set_io_pin_constraint -region right:[expr {round($upper_y + $data_height + 20)}]-[expr {round($die_height - 20)}] \
  -pin_names [get_ports axi_*]
set_io_pin_constraint -region left:[expr {round($die_height / 2)}]-[expr {round($die_height - 40)}] \
  -pin_names [get_ports {apb_* pclk presetn}]
set_io_pin_constraint -region left:120-[expr {round($die_height / 2 - 40)}] \
  -pin_names [get_ports scan_*]

place_pin -pin_name clk -layer met3 -location [list 0 [expr {$core_y0 + 20}]] -pin_size {1.0 0.3} -force_to_die_boundary
place_pin -pin_name rst_n -layer met3 -location [list 0 [expr {$core_y0 + 40}]] -pin_size {1.0 0.3} -force_to_die_boundary
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 20 -min_distance 2

# macro legality
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [to_dbu $core_x0] || [$box yMin] < [to_dbu $core_y0] ||
      [$box xMax] > [to_dbu $core_x1] || [$box yMax] > [to_dbu $core_y1]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

report_design_area
write_db $::env(OUT_DIR)/2_floorplan.odb
