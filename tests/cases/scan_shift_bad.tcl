# A netlist that the scan shift simulation must refuse: chain 4 is cut in the
# middle, and two neighbouring flops of chain 6 shift in the wrong order.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set channel [open $::env(SCAN_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) \S+ (\d+) (\S+)$} $line -> chain position name]} {
    dict set member $chain $position [$block findInst $name]
  }
}
close $channel

proc scan_input {chain position} {
  return [[dict get $::member $chain $position] findITerm SCD]
}

proc scan_output {chain position} {
  return [[[dict get $::member $chain $position] findITerm Q] getNet]
}

# cut chain 4
[scan_input 4 100] disconnect

# chain 6 shifts 40, 42, 41, 43
foreach {position source} {41 42 42 40 43 41} {
  set scd [scan_input 6 $position]
  $scd disconnect
  $scd connect [scan_output 6 $source]
}

write_verilog $::env(SCAN_NETLIST)
