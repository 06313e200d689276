=====================================
Run 02: cell count and the ABC script
=====================================

After the first RTL timing pass the same flow placed the design at -3.50 ns
(-2.49 ns with the scan controls held at zero, as sign-off reads func mode),
but global routing overflowed by 254,477 after three iterations, and the
netlist had 63,489 cells against the plan's 34,000. The cell area was
0.57 mm\ :sup:`2` against 0.38 planned, and the 36 line buffer entry copies
alone took 0.31 mm\ :sup:`2`.

ABC's delay map with ``map -B 0.9`` and its own buffering turned every
2:1 enable mux of the line buffer into three nand2 cells plus buffers, about
730 cells per entry copy. We compared three scripts on the same RTL before
placement, each timed by OpenROAD at ss with only the high-fanout nets
buffered:

.. list-table::
   :header-rows: 1

   * - ABC script
     - cells
     - area with macros (mm\ :sup:`2`)
     - WNS before placement (ns)
   * - delay map, ABC buffering and sizing (run 02)
     - 59,828
     - 2.79
     - +1.82
   * - delay map without buffering
     - 56,102
     - 2.80
     - 0.00
   * - ``abc -D`` default script
     - 39,518
     - 2.79
     - -0.94
   * - ``&nf`` at the 12 ns target
     - 37,006
     - 2.78
     - -0.71

The ``&nf`` mapping keeps the muxes as mux cells, so it has a third fewer
cells and nets for the same area, which is what the router sees. It costs
about 2.5 ns of logic delay on the line buffer's slot selection, which the
RTL has to win back. The flow now maps with ``&nf``.
