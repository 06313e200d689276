source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/2_1_scan_swap.odb
apply_kit_settings

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard cell grid
# met1 rails under the rows, met4 straps upright and met5 straps across. The
# met5 straps also run over the macros, whose supply rings are on met4. Each
# met4 strap takes about two and a half met4 tracks and, through its via
# stacks down to the rails, as many met2 tracks, all upright like the line
# buffer column's overflow. The straps therefore stand at sixteen times the
# kit's usual pitch. The met5 straps carry the current across the core, and
# a rail fed every 434 um drops under a millivolt.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 434.24 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macro grids
# Each SRAM joins the met5 straps above it through vias onto its own met4
# supply ring, so the macro needs no straps of its own.
define_pdn_grid -name sram -voltage_domains Core -macro \
  -cells $::env(SRAM_NAMES) -halo {5 5 5 5} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(OUT_DIR)/reports/power_grid_$net.rpt
}

write_db $::env(OUT_DIR)/3_pdn.odb
