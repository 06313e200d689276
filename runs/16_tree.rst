================================================
Runs 16 and 17: the final RTL and its clock tree
================================================

Run 16 placed the RTL as it stands at commit f91f392, the last change being a
shared slot-class decode in the line buffer, with 11 entries and full scan.
Run 17 built the clock tree on that placement with the flow's clock tree
stage (commit 9ae9f9e): own trunk chains from the clock pin to 32 taps
(register tiles of 400 um, the line buffer entries' clock gates on one tap,
six groups of macro clock pins), the tree builder below each tap, delay
stages to balance the taps, then setup and hold repair at both corners::

    run 16: worst slack max -0.257   tns max -2.083
            Total          2238190        997818           44.58%            15 / 22 / 34323
    run 17, before repair: worst slack max -1.651   worst slack min -0.120
    run 17, after repair:  worst slack max -0.187   worst slack min 0.080   tns max -0.860
    cts: 180 delay stages
    FAIL ss_100C_1v60 clk: insertion delay 4.723 ns over 3.500 ns
    FAIL ss_100C_1v60 clk: skew 0.758 ns over 0.700 ns
    FAIL ss_100C_1v60: skew among the 12 macro clock pins 0.209 ns over 0.150 ns

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - 12 macro pins, skew (ns)
     - line buffer, mean (ns)
   * - ss_100C_1v60
     - 4.723
     - 0.758
     - 0.209
     - 4.144
   * - tt_025C_1v80
     - 2.691
     - 0.400
     - 0.117
     - 2.402
   * - ff_n40C_1v95
     - 1.885
     - 0.309
     - 0.111
     - 1.657

The tree passes at tt and ff and misses at ss. Before balancing, the taps'
arrivals ran from 2.3 ns at the taps nearest the pin to 4.82 ns at the line
buffer's gates. Although the line buffer lies beside the clock pin, each of
its 33 entry clock gates drives flops spread over the whole 800 x 1800 um
region, because the entries are placed bit by bit around the read ports, so
every gated net needs a deep tree of its own. The delay stages then pad
every other tap to that arrival. The worst setup path after repair is the
gating check of an entry clock gate (-0.187 ns), whose clock arrives about
2.4 ns before that of the registers that drive its enable. Figures use
estimated parasitics.
