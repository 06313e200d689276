======================================
Run 25: shorter paths to the slow taps
======================================

Run 22's tree missed the specification's 3.5 ns insertion delay at ss by
0.8 ns and the plan's 0.15 ns among the 12 used macro clock pins. Its
clock paths showed four costs on top of the wire itself. The gates' line
ended in a repeater that drove 100 um for 0.36 ns. One clkbuf_16 drove all
33 clock gates (0.31 pF) with a 0.5 ns slew at the gates, so the gate and
everything after it started late. The tag row's north face hung at the end
of the north strip, behind a repeater that nine branches load (0.43 pF,
0.82 ns). Finally, the balance took its target again after every round, so
each tap that overshot by one stage lifted the target for all the others.

The tree stage now places the repeaters of a branch to a column driver or
to the gates evenly, one for each whole spacing, rounded. The gates get four
buf_16 taps at the end of their line, one for each part of the gate column,
and the gates and the tag row's north face each take a line of their own
from the root. The builder's clkbuf_8 and clkbuf_16 become buf_8 and buf_16
after it has run (about 0.07 ns less per level at ss), and a register tap
within 150 um of its tree's root buffer is left out, so that the root buffer
takes its place on the trunk. Nets made by insert_buffer are marked as clock
nets. They were signal nets before, so the column drivers' nets were
estimated as met1 wire and would have been routed as signals. The balance
keeps its first target, and the macro pins are then trimmed by resizing
each pin's own driver towards the latest macro pin (commits 2d1528f to
9c362fe).

Every trial ran the tree stage up to the end of the balance on run 22's
placement with 4 threads, and the project's clock check read the result at
ss with estimated parasitics. Run 22 used 8 threads, so
its builder trees can differ a little. Only the last tree was run through
the repair.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, skew at ss (ns)
     - 12 macro pins at ss (ns)
     - WNS, TNS after repair (ns)
     - hold after repair (ns)
     - delay stages
   * - run 22
     - 4.316, 0.589
     - 0.184
     - -0.530, -1.828
     - +0.080
     - 139
   * - even repeaters on end branches, buf_16 in the leaf trees, taps beside their trees left out
     - 4.237, 0.587
     - 0.169
     - not run
     - not run
     - 117
   * - same, cluster diameter 300 um
     - 4.237, 0.545
     - 0.170
     - not run
     - not run
     - 118
   * - own gated subtree, leaves of 24 flops, two drivers beside each gate
     - 4.170, 0.763
     - 0.169
     - not run
     - not run
     - 117
   * - own gated subtree, leaves settled into clumps, up to four drivers
     - 4.198, 0.878
     - 0.169
     - not run
     - not run
     - 117
   * - same, inserted nets marked as clock nets
     - 4.224, 0.837
     - 0.114
     - not run
     - not run
     - 128
   * - builder's gated trees, clock nets marked, balance target held
     - 4.002, 0.499
     - 0.157
     - not run
     - not run
     - 112
   * - own lines for the gates and the tag row's north face
     - 4.029, 0.499
     - 0.152
     - not run
     - not run
     - 105
   * - macro pin trim
     - 4.029, 0.499
     - 0.116
     - not run
     - not run
     - 105
   * - two gates' taps
     - 3.894, 0.500
     - 0.126
     - not run
     - not run
     - 84
   * - leaves of 12 flops below the builder's gated trees
     - 4.034, 0.430
     - 0.129
     - not run
     - not run
     - 115
   * - four gates' taps (run 25)
     - 3.826, 0.559
     - 0.099
     - -0.175, -0.592
     - +0.081
     - 75
   * - run 25 with repeaters every 1,200 um
     - 4.007, 0.559
     - 0.070
     - not run
     - not run
     - 78
   * - run 25 with own gated subtrees (a driver at the gate, two middle buffers, leaves of 25 flops)
     - 4.028, 0.645
     - 0.134
     - not run
     - not run
     - 90

Run 25 is the four gates' taps, built with ``make cts NUM_THREADS=4`` and
read with ``make check-clocks NUM_THREADS=4
CLOCK_DB=$PWD/build/catmint_l2/5_1_cts.odb CLOCK_SPEF=``::

    cts: gates      3.490 ns before, 3.490 ns after, target 3.490 ns
    cts: 75 delay stages
    cts: macro pins 3.401 to 3.506 ns before the trim
    cts: macro pins 3.424 to 3.515 ns after the trim
    worst slack max -0.175   worst slack min 0.081   tns max -0.592
    ss_100C_1v60   clk    all            9893      3.085      3.323      3.826      0.559
    FAIL ss_100C_1v60 clk: insertion delay 3.826 ns over 3.500 ns
    ss_100C_1v60   clk    macro            12      3.261      3.321      3.528      0.099

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - 12 macro pins, skew (ns)
     - result
   * - ss_100C_1v60
     - 3.826
     - 0.559
     - 0.099
     - fails the insertion delay
   * - tt_025C_1v80
     - 2.237
     - 0.347
     - 0.030
     - passes
   * - ff_n40C_1v95
     - 1.538
     - 0.247
     - 0.032
     - passes

The macro pin skew now passes at every corner, skew stays within 0.7 ns,
and the repair ends better than run 22 on setup and level on hold. The
insertion delay at ss still misses by 0.33 ns. The latest sinks are the
line buffer's gated flops. The clock path to the latest one at ss, from
the report's fanout, cap, slew, delay and time columns::

     4  0.059  0.116  0.264  0.372 ^ clk_root/X (buf_16)
     4  0.465  0.707  0.653  1.026 ^ clk_trunk_8/X (buf_16)
     8  0.217  0.346  0.622  1.737 ^ u_line_buffer/clk_tap_gates20049/X (buf_16)
     1  0.017  0.119  0.459  2.215 ^ u_line_buffer/g_entry[9].g_copy[0].u_copy/u_gate.u_cell/GCLK (sdlclkp_4)
     2  0.177  0.284  0.381  2.596 ^ clkbuf_0_u_line_buffer/g_entry[9].g_copy[0].u_copy/gclk/X (buf_16)
     4  0.234  0.366  0.510  3.113 ^ clkbuf_1_1_0_u_line_buffer/g_entry[9].g_copy[0].u_copy/gclk/X (buf_16)
     2  0.069  0.132  0.360  3.480 ^ clkbuf_3_6_0_u_line_buffer/g_entry[9].g_copy[0].u_copy/gclk/X (buf_16)
    13  0.131  0.218  0.336  3.818 ^ clkbuf_4_13__f_u_line_buffer/g_entry[9].g_copy[0].u_copy/gclk/X (buf_16)

Each entry copy's 194 flops lie in a few clumps over about 650 x 1,500 um.
The builder clusters sinks only on nets of more than 200, so it splits
these down to 15 a region, four levels below the gate. Our own subtrees
were no better. Drivers beside the gate for each group of leaves paid as
much in wire to the far clumps as the levels they saved, three levels of
our own (driver, middle buffers, leaves) came out 0.2 ns slower than the
builder's four, with middle nets of 0.36 pF against its 0.18 to 0.23 pF,
and leaves of 12 flops below the builder's tree left a level-one buffer
driving 0.5 pF. A second clock_tree_synthesis call for the gated
nets with larger clusters stops with CTS-0065 in the characterization, and
a cluster diameter of 300 um for every net left the gated trees as they
were, for the reason above. Repeaters every 1,200 um added a stage to the gates' line and were
0.18 ns slower, which bears out the spacing of run 22.

Once the gated flops are faster, the next taps are the north strip's
(north_1_4 at 3.445 ns before balance, north_3_5 at 3.399 ns), so a line of
their own for north_1_4 would follow. The remaining 0.33 ns needs the gated
flops nearer their gates or more than one gate for each entry copy, which
this stage cannot change. Global routing was not run on this tree, so the
clock nets now marked as such (routed on met3 and met4) are not yet
checked, and all figures use estimated parasitics.
