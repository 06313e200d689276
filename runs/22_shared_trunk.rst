====================================
Run 22: one trunk tree from the root
====================================

Run 17's tree gave every tap a chain of its own from the clock pin, so one
clkbuf_16 at the root drove 27 chain starts (0.48 ns, 0.35 ns slew), and
the balance stages padded every tap up to the slowest, the line buffer's
gates. The tree stage now builds one shared trunk from the root, puts each
register tap back at its branch point after the tree builder has moved it,
runs the trunk on buf_16 every 1,800 um (about 0.45 ns a millimetre at ss
against 0.55 before, from the Liberty tables with met3 wire), gives the
line buffer's clock gates a branch of their own at the root, and adds a
balance stage only where it overshoots the target by at most 0.07 ns
(commit fbe6ad6). On run 16's placement the tree trials gave:

.. list-table::
   :header-rows: 1

   * - tree
     - insertion, skew at ss (ns)
     - 12 macro pins at ss (ns)
     - WNS, TNS after repair (ns)
     - delay stages
   * - run 17 (a chain per tap)
     - 4.723, 0.758
     - 0.209
     - -0.187, -0.860
     - 180
   * - shared trunk, taps at their branch points
     - 4.690, 0.657
     - 0.159
     - -0.214, -0.998
     - 185
   * - balance by whole stages
     - 4.447, 0.636
     - 0.158
     - -0.186, -0.728
     - 153
   * - buf_16 trunk and a root branch for the gates
     - 4.101, 0.617
     - 0.159
     - -0.189, -0.980
     - 133

Run 22 builds that tree on run 19's placement::

    cts: 10 trunk repeaters
    cts: 139 delay stages
    worst slack max -0.530   worst slack min 0.080   tns max -1.828
    ss_100C_1v60   clk    all            9893      3.522      3.781      4.316      0.589
    FAIL ss_100C_1v60 clk: insertion delay 4.316 ns over 3.500 ns
    FAIL ss_100C_1v60: skew among the 12 macro clock pins 0.184 ns over 0.150 ns
    CLOCK TREE PASS tt_025C_1v80
    CLOCK TREE PASS ff_n40C_1v95

Skew now passes at every corner. The insertion delay still misses the
specification's 3.5 ns at ss by 0.8 ns, and tt (2.51 ns) and ff (1.75 ns)
pass. The slowest sinks are the gated line buffer registers: each of the 33
entry clock gates drives about 194 flops spread over about 650 x 1,500 um,
because the entries are placed bit by bit around the read ports, and the
gate's own tree is four levels deep (1.2 to 1.8 ns). Shallower leaves need
each entry copy's flops near their gate, or more than one gate for each
entry copy. The worst setup paths after repair are now the gating checks
of those gates (-0.53 ns, an entry's valid bit into its own gate's enable),
because the gates take the clock about 1.5 ns before the flops behind them.
All figures use estimated parasitics.
