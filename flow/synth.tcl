yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

# cells and macros as black boxes
read_liberty -lib $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -lib $lib
}

# RTL
set slang_args [list --keep-hierarchy --top $design -G LB_ENTRIES=$::env(LB_ENTRIES) --ignore-assertions]
foreach macro $::env(SRAM_NAMES) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# The line buffer stays one module, so that the floorplan can keep its voters
# and read ports beside the entries and only its ports cross to the macros.
setattr -mod -set keep_hierarchy 1 l2_line_buffer*

# Modules marked keep_hierarchy (redundant register copies, line buffer entry
# copies) stay separate, so that no pass can merge the copies.
synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:check
opt -purge

# register names follow their RTL signals
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops, then logic mapped for least delay, buffered and sized
set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $::env(SLOW_LIB) {*}$dont_use_args
opt

setundef -zero

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constr "set_load 5"
close $constr
# Delay-driven mapping with area recovery (&nf). The plain delay map with ABC's
# own buffering gave 59,828 cells at LB_ENTRIES = 12, three nand2 for every
# enable mux, and overflowed global routing; this one gives about 37,000.
abc -script "+strash;dc2;&get,-n;&dch,-f;&nf,{D};&put;topo;stime,-c" \
  -D [expr {round($::env(CLOCK_PERIOD) * 1000)}] \
  -liberty $::env(SLOW_LIB) {*}$dont_use_args -constr $out_dir/abc.constr

splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

# reports
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -top $design -liberty $::env(SLOW_LIB) {*}[concat {*}[lmap lib $::env(SRAM_LIBS) {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
