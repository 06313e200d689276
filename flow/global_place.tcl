source $::env(FLOW_DIR)/kit.tcl
read_db $::env(OUT_DIR)/3_pdn.odb
read_flow_sdc
apply_kit_settings

# The rows outside the macros are less than a fifth full. A target density of
# one half packs each cluster and still leaves room beside its registers for
# later hold buffers. Spreading to 0.35 (run 04) made the wires 18% longer and
# the global routing overflow worse, because the demand is in the long nets
# between the line buffer and the macro channels. Routability mode stays off,
# as it served a flat block with six SRAMs, and the soft blockages keep the
# channels' mouths clear. A grid of 256 bins a side (about 12 x 8 um) is fine
# enough for cells of 9 um2 and a third quicker than the default.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.5 -bin_grid_count 256

# supplies of the buffers that timing-driven placement added
global_connect

write_db $::env(OUT_DIR)/4_1_global_place.odb
