# Guide demand of a routed or globally routed database, per 20 um bin and
# layer, in tracks: openroad guide_demand.tcl with DEMAND_DB and DEMAND_CSV
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
array set use {}

proc add_use {key length} {
  global use
  if {[info exists use($key)]} {
    set use($key) [expr {$use($key) + $length}]
  } else {
    set use($key) $length
  }
}

# A guide counts one track in each bin that it crosses along its layer's
# direction, so a bin's sum is the number of tracks that its guides take.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer eq "li1"} {
      continue
    }
    set box [$guide getBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$layer eq "met1" || $layer eq "met3"} {
      set row [expr {($y0 + $y1) / 2 / $bin}]
      for {set column [expr {$x0 / $bin}]} {$column <= ($x1 - 1) / $bin} {incr column} {
        add_use $layer,$column,$row [expr {min($x1, ($column + 1) * $bin) - max($x0, $column * $bin)}]
      }
    } else {
      set column [expr {($x0 + $x1) / 2 / $bin}]
      for {set row [expr {$y0 / $bin}]} {$row <= ($y1 - 1) / $bin} {incr row} {
        add_use $layer,$column,$row [expr {min($y1, ($row + 1) * $bin) - max($y0, $row * $bin)}]
      }
    }
  }
}

set out [open $::env(DEMAND_CSV) w]
foreach key [array names use] {
  puts $out "$key,[expr {$use($key) / double($bin)}]"
}
close $out
