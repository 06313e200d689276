source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# scan twins
# Each flop of the kit has a scan twin of the same drive whose name adds a
# leading s (dfrtp_1 and sdfrtp_1, edfxtp_1 and sedfxtp_1). The twin keeps
# every pin of the flop and adds SCD and SCE.
set twins {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(sky130_fd_sc_hd__)s(e?df\w+)$} $name -> prefix base]} {
      continue
    }
    set plain [$db findMaster $prefix$base]
    if {$plain eq "NULL" || [$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
      continue
    }
    dict set twins $prefix$base $master
  }
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# swap
# The twin is a new instance under the old name, with the old connections and
# the old group, because swapMaster takes only masters with the same pins. SCE
# goes to scan_en now. SCD stays open until the chains are stitched after
# global placement.
set swapped {}
set enable_of {}
foreach inst [$block getInsts] {
  set plain_name [[$inst getMaster] getName]
  if {![dict exists $twins $plain_name]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [dict get $twins $plain_name]
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en
  dict set enable_of $name [$scan_inst findITerm SCE]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict incr swapped [$twin getName]
}

# Any flop left without a twin would break a chain, so the stage stops.
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

set total 0
dict for {master count} $swapped {
  puts "scan_swap: $count $master"
  incr total $count
}
puts "scan_swap: $total flops swapped for their scan twins"

# scan_en tree
# Flops in name order keep the bits of one register together, so that global
# placement can put each leaf buffer among its loads.
source $::env(FLOW_DIR)/scan_enable_tree.tcl
build_enable_tree $scan_en [lmap name [lsort [dict keys $enable_of]] {dict get $enable_of $name}]

report_design_area
write_db $::env(OUT_DIR)/2_1_scan_swap.odb
