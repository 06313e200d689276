==============================================
Run 13: the integrated design with full scan
==============================================

Run 13 is the first placement of the main line with everything in: the
restructured RTL, 11 line buffer entries, full scan (every flop swapped for
its scan twin after the floorplan, nine chains stitched by location after
global placement), and the floorplan of runs 09 to 12 (commit 07bf9e0)::

    floorplan: core 3065.90 x 2042.72 um (6.263 mm2) for 46% utilization
    scan_stitch: chain 7 on clk, 1234 flops, 29327 um of hops (longest 1409 um)
    Design area 2970211 um^2 47% utilization.
    worst slack max -0.290
    tns max -0.447
    Total          2238215        974859           43.56%            14 / 16 / 26457

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (12 entries, no scan)
     - run 13 (11 entries, scan)
   * - cells after synthesis
     - 37,053
     - 33,488
   * - WNS, TNS (ns)
     - -0.13, -0.33
     - -0.29, -0.45
   * - global routing overflow
     - 24,834
     - 26,457

The scan flops cost about 0.16 ns of the worst slack, which is still the
S2 way select from a tag macro into the data macros' address, and the
placed WNS stays within the bound of -0.6 ns. The stitched chains hold 1,234
or 1,235 flops each on ``clk`` and 70 on ``pclk``. The overflow of the
estimate (three congestion iterations at placement) is not yet zero, so the
next stage is judged at global routing after the clock tree.
