# Scan chains that check_floorplan must refuse: chain 2 is cut, chains 0 and 8
# trade a flop across the clocks, chain 3 takes the last 20 flops of chain 1,
# and chain 7 ends on a reset synchroniser's first stage.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set channel [open $::env(SCAN_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+) \S+ (\d+) (\S+)$} $line -> chain position name]} {
    dict set member $chain $position [$block findInst $name]
    dict set length $chain [expr {$position + 1}]
  }
}
close $channel

proc flop {chain position} {
  if {$position < 0} {
    incr position [dict get $::length $chain]
  }
  return [dict get $::member $chain $position]
}

proc output_buffer {chain} {
  return [[[$::block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
}

proc feed {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc q_net {inst} {
  return [[$inst findITerm Q] getNet]
}

# cut chain 2
[[flop 2 100] findITerm SCD] disconnect

# trade chain 0's flop 5 for chain 8's flop 3
set clk_flop [flop 0 5]
set pclk_flop [flop 8 3]
set clk_scd [[[flop 0 4] findITerm Q] getNet]
set pclk_scd [[[flop 8 2] findITerm Q] getNet]
feed [$clk_flop findITerm SCD] $pclk_scd
feed [$pclk_flop findITerm SCD] $clk_scd
feed [[flop 0 6] findITerm SCD] [q_net $pclk_flop]
feed [[flop 8 4] findITerm SCD] [q_net $clk_flop]

# move chain 1's tail to chain 3
set out_1 [[output_buffer 1] getInst]
set out_3 [[output_buffer 3] getInst]
feed [[flop 1 -20] findITerm SCD] [q_net [flop 3 -1]]
feed [$out_3 findITerm A] [q_net [flop 1 -1]]
feed [$out_1 findITerm A] [q_net [flop 1 -21]]

# end chain 7 on the first stage of the clk reset synchroniser
set stage [$block findInst u_rst_sync.u_release.stage_reg]
if {$stage eq "NULL"} {
  error "chains_bad: no u_rst_sync.u_release.stage_reg"
}
set out_7 [[output_buffer 7] getInst]
set before [[$stage findITerm SCD] getNet]
foreach iterm [[q_net $stage] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    feed $iterm $before
  }
}
feed [$stage findITerm SCD] [q_net [flop 7 -1]]
feed [$out_7 findITerm A] [q_net $stage]

write_db $::env(BAD_DB)
