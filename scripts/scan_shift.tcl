#!/usr/bin/env tclsh
# Scan shift simulation: tclsh scripts/scan_shift.tcl NETLIST CHAINS WORK_DIR
if {$argc != 3} {
  puts stderr "usage: scan_shift.tcl NETLIST CHAINS WORK_DIR"
  exit 2
}
lassign $argv netlist chain_file work_dir
file mkdir $work_dir
set pdk $::env(PDK_ROOT)/sky130A/libs.ref

proc fail {message} {
  puts "SCAN FAIL: $message"
  exit 1
}

foreach tool {iverilog vvp timeout} {
  if {[auto_execok $tool] eq ""} {
    fail "$tool is not installed"
  }
}
foreach path [list $netlist $chain_file] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}

# chains as stitched
set chains {}
set channel [open $chain_file r]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+) (\S+) (\d+) (\S+)$} $line -> chain clock position name]} {
    fail "unparsed line in $chain_file: $line"
  }
  set stitched [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $stitched} {
    fail "chain $chain skips position $position in $chain_file"
  }
  dict lappend chains $chain $name
  dict set clock_of $chain $clock
}
close $channel
if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8}} {
  fail "$chain_file holds chains [dict keys $chains], not 0 to 8"
}

# top ports and macro instances of the netlist
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp {module catmint_l2\s*\(} $text]} {
  fail "$netlist holds no module catmint_l2"
}
set inputs {}
foreach {match width name} [regexp -all -inline -line {^\s*input\s+(\[\d+:0\]\s+)?(\w+)\s*;} $text] {
  lappend inputs $name [string trim $width]
}
set macros [regexp -all -inline -line {^\s*sky130_sram_\w+\s+(\S+)\s*\(} $text]

# testbench
# Both clocks shift at 50 ns. scan_in changes on the falling edge and
# scan_out is sampled 5 ns ahead of the rising edge. Once the longest chain is
# full, every flop is compared with the bit that should have reached it, on 16
# edges in a row so that two flops in the wrong order can't hide behind equal
# bits. The pattern is compared at scan_out on every edge. Resets stay high, and scan_mode hands them to the flops directly.
proc verilog_name {name} {
  return "\\[string map {\\ {}} $name] "
}
set longest 0
dict for {chain members} $chains {
  set longest [expr {max($longest, [llength $members])}]
}
set edges [expr {2 * $longest + 2}]

set bench [open $work_dir/scan_shift_tb.v w]
puts $bench "`timescale 1ns/1ps"
puts $bench "module scan_shift_tb;"
set connections {}
dict for {name width} $inputs {
  switch -- $name {
    clk - pclk { puts $bench "  reg $name = 1'b0;" }
    rst_n - presetn - scan_en - scan_mode { puts $bench "  reg $name = 1'b1;" }
    default { puts $bench "  reg $width $name = 0;" }
  }
  lappend connections ".$name\($name\)"
}
puts $bench "  wire \[8:0\] scan_out;"
lappend connections ".scan_out(scan_out)"
puts $bench "  catmint_l2 dut ([join $connections {, }]);"
foreach {match instance} $macros {
  puts $bench "  defparam dut.[verilog_name $instance].VERBOSE = 0;"
}
puts $bench "  reg \[8:0\] pattern \[0:$edges\];"
puts $bench "  integer load_errors \[0:8\];"
puts $bench "  integer unload_errors \[0:8\];"
puts $bench "  integer edge_count;"
puts $bench "  integer k;"
puts $bench "  integer seed;"
puts $bench "  always #25 clk = ~clk;"
puts $bench "  always #25 pclk = ~pclk;"
puts $bench "  initial begin"
puts $bench "    seed = 1;"
puts $bench "    for (k = 0; k <= $edges; k = k + 1) pattern\[k\] = \$random(seed);"
puts $bench "    for (k = 0; k < 9; k = k + 1) begin load_errors\[k\] = 0; unload_errors\[k\] = 0; end"
puts $bench "    for (edge_count = 0; edge_count < $edges; edge_count = edge_count + 1) begin"
puts $bench "      @(negedge clk) scan_in = pattern\[edge_count\];"
puts $bench "      #20;"
dict for {chain members} $chains {
  set length [llength $members]
  puts $bench "      if (edge_count >= $length && scan_out\[$chain\] !== pattern\[edge_count - $length\]\[$chain\]) unload_errors\[$chain\] = unload_errors\[$chain\] + 1;"
}
puts $bench "      if (edge_count >= $longest && edge_count < $longest + 16) check_load;"
puts $bench "    end"
dict for {chain members} $chains {
  puts $bench "    \$display(\"chain $chain [dict get $clock_of $chain] [llength $members] flops: %0d load mismatches, %0d unload mismatches\", load_errors\[$chain\], unload_errors\[$chain\]);"
}
puts $bench "    \$display(\"scan_shift_tb done\");"
puts $bench "    \$finish;"
puts $bench "  end"
puts $bench "  task check_load;"
puts $bench "    begin"
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $bench "      if (dut.[verilog_name $name].Q !== pattern\[edge_count - 1 - $position\]\[$chain\]) load_errors\[$chain\] = load_errors\[$chain\] + 1;"
    incr position
  }
}
puts $bench "    end"
puts $bench "  endtask"
puts $bench "endmodule"
close $bench

# compile and run with the kit's cell and SRAM models
set sources [list $pdk/sky130_fd_sc_hd/verilog/primitives.v $pdk/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v]
set models {}
foreach {match model} [regexp -all -inline -line {^\s*(sky130_sram_\w+)\s+} $text] {
  lappend models $model
}
# Icarus refuses the SRAM models as shipped, because they read the array
# before its declaration. A copy in the work folder declares it first.
foreach model [lsort -unique $models] {
  set channel [open $pdk/sky130_sram_macros/verilog/$model.v r]
  set source [read $channel]
  close $channel
  set array {reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];}
  if {[string first $array $source] < 0 || ![regexp {parameter T_HOLD[^\n]*\n} $source]} {
    fail "the model of $model no longer has the expected array declaration"
  }
  set source [string map [list $array {}] $source]
  regsub {(parameter T_HOLD[^\n]*\n)} $source "\\1  $array\n" source
  set channel [open $work_dir/$model.v w]
  puts -nonewline $channel $source
  close $channel
  lappend sources $work_dir/$model.v
}
if {[catch {exec iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o $work_dir/scan_shift.vvp \
    {*}$sources $netlist $work_dir/scan_shift_tb.v 2>@1} message]} {
  puts $message
  fail "iverilog did not compile the netlist"
}
if {[catch {exec timeout 1800 vvp -n $work_dir/scan_shift.vvp > $work_dir/scan_shift.log 2>@1} message]} {
  fail "vvp stopped: $message (see $work_dir/scan_shift.log)"
}

# verdict
set channel [open $work_dir/scan_shift.log r]
set log [read $channel]
close $channel
if {![string match "*scan_shift_tb done*" $log]} {
  fail "the simulation did not finish (see $work_dir/scan_shift.log)"
}
set failed 0
dict for {chain members} $chains {
  if {![regexp "chain $chain \\S+ \\d+ flops: (\\d+) load mismatches, (\\d+) unload mismatches" $log line load unload]} {
    fail "no result for chain $chain in $work_dir/scan_shift.log"
  }
  if {$load || $unload} {
    puts "FAIL $line"
    incr failed
  } else {
    puts "PASS $line"
  }
}
if {$failed} {
  fail "$failed of 9 chains do not shift"
}
puts "SCAN PASS: every chain shifts its pattern through every flop"
