===========================================================
Run 47: where the column's overflow comes from, and trials
===========================================================

Run 47 is the flow from synthesis on commit d821a21 at 8 threads, on a new
machine whose build cache was empty. It repeats run 46 exactly up to the
tree stage: placed WNS -0.658 ns (ideal clocks), an estimate of 6,559
overflow under the flat-block reserve, and at the tree stage setup -0.252 ns,
hold +0.080 ns, ss insertion 3.54 ns at the latest sink against a balance
target of 3.398 ns.

A probe then routed run 47's tree-stage database globally with the flow's
60 congestion iterations (4 threads, 42 minutes, outside the flow). It gives
run 46's figures again, so the route repeats at a fixed thread count::

    met1            618306        342845           55.45%             3 /  1 / 155
    met2            714594        388349           54.35%             1 /  2 / 709
    met3            739584        322560           43.61%             2 /  1 / 324
    met4            500979        185342           37.00%             1 /  5 / 906
    Total          2573463       1239096           48.15%             7 /  9 / 2094
    worst slack max -8.552
    worst slack min -1.007
    tns max -2890.174

Where the overflow is
=====================

The route's congestion report lists 1,424 overflow on its edges, 1,143 of it
vertical. In 200 um bins (x across, y up, columns starting at x 0) it lies
in the line buffer column between y 1,200 and 1,600 um and at the column's
east edge beside the upper data row, with a little in the gaps between the
data macros.

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 0
     - 200
     - 400
     - 600
     - 800
     - 1,000
     - 1,400
     - 1,600
   * - 1,400
     - 97
     - 90
     - 76
     - 27
     - 6
     - 0
     - 1
     - 0
   * - 1,200
     - 80
     - 74
     - 82
     - 91
     - 70
     - 0
     - 18
     - 0
   * - 1,000
     - 0
     - 10
     - 32
     - 56
     - 308
     - 78
     - 21
     - 26

.. image:: 47_congestion.png
   :alt: overflowing edges of run 47's 60-iteration global route, macros in grey

The picture (``scripts/congestion_png.py`` on the route's congestion report,
4 um a pixel) shows the band across the column and the corner at the upper
data row's west face.

Traced back through their buffers to the cell that drives them, the nets on
the overflowing vertical edges inside the column (x below 800 um, y 1,200 to
1,600 um) are the entries' own nets: the voters' outputs (1,941 edge
crossings), ``merge_data`` (733), the read multiplexers (526), the leaves of
the 33 gated clock trees (745), the copies' next-state logic and
``entry_ctrl``. At the east edge (x 800 to 1,000 um, y 1,000 to 1,200 um)
the placement estimate adds the interface between the line buffer and the
pipeline: ``s2_slot``, ``s3_slot``, ``alloc_a_ctrl``, ``alloc_b_ctrl``,
``lb_slot``, the AXI picks and lines and ``lb_tag_word``.

The placement shows why the entries' own nets are long. Every entry copy is
spread over the whole column: the 33 copies' cells have a standard deviation
of 470 to 650 um in y over a column of 2,000 um (that of a uniform spread is
577 um) and about 200 um in x. The placer lines up the bit slices of all
entries, because the write beats and the read ports connect them, and each
entry's enables, voted control and clock then run the column's full height.
The same spread sets the tree's latest sinks: each gate's 190 flops cover
about 770 by 1,950 um, so all 33 gates stand within 30 um of the column's
middle and each grows a four-level tree over the whole column.

Counted over horizontal cuts of the whole die, 1,737 nets cross y 1,000 um
and 2,362 cross y 1,400 um. At the reserve, the column's 817 um carry about
1,950 vertical tracks, and the macros none, so the column's cut is nearly
full wherever the pipeline's cluster (11,118 cells around x 1,190, y 1,380 um)
and the entries' nets meet.

Placement trials
================

Each trial below ran the flow's stages at 4 threads on run 47's synthesis
netlist, on an uncommitted variant of d821a21, and was judged by the
placement estimate (three congestion iterations, run 47: 6,559). None is
kept.

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - one placement region per entry (11 stripes of 74 um)
     - global placement stopped (GPL-0305). It counts the soft blockages'
       171,690 um\ :sup:`2` as fixed area in every region, so a stripe of
       148,620 um\ :sup:`2` read -124% utilization.
   * - three regions of 4, 4 and 3 entries
     - diverged and fell back to a snapshot at overflow 0.193, HPWL 7.77 m
       against 5.27 m; estimate 92,918
   * - 11 stripes without the soft blockages
     - diverged, HPWL 40 m; stopped
   * - entries seeded in stripes or bands, then global placement with
       ``-skip_initial_place``
     - two different seeds gave identical logs, so the placer did not start
       from them; the result (estimate 11,247) says nothing about the seeds
   * - the same seeds kept placed and the other cells unplaced, then
       ``-incremental``
     - the placer started from the seeds (HPWL 7.9 m for stripes, 11.7 m
       for bands) but the rest of the design did not settle: its region ran
       the 5,000 iterations and stopped at overflow 0.54 and 0.43 with HPWL
       67 and 62 m, and legalisation had not finished after 25 minutes
   * - padding of two or four sites on the line buffer's 12,951 cells
       outside the entries (``set_placement_padding -instances``)
     - identical to run 47 to the last figure: the global placer does not
       read instance padding
   * - the region given a second box over the data channel (whole or west
       half)
     - estimate 261,245 and 280,336, placed WNS -10.8 and -12.1 ns: the
       placer takes the region's bounding box and put line buffer cells over
       the data macros, as runs 31, 32, 41 and 43 found for other shapes
   * - a field of two data columns and three data rows with the tag row on
       top (data channel 130 um, tag channel 120 um), leaving the column
       1,426 um wide
     - with the line buffer's region over the whole column, the rest of the
       design had only the 50 um north strip and the channels, its region
       ran the 5,000 iterations without settling (overflow 0.51), and
       legalisation had not finished after 50 minutes
   * - the same field with the line buffer's region 1,016 um wide, leaving
       440 um beside the field to the other logic
     - timing-driven placement diverged (GPL-0307), also at a
       ``max_phi_coef`` of 1.03. Without timing-driven placement the
       column reads no overflow at all, and the estimate's 16,952 lie in
       the field's narrow channels and over the tag row, where the AHB and
       AXI pins on the north and east edges face macros (WNS -5.28 ns; run
       47's placement without timing-driven placement reads 7,220 and
       -6.54 ns). With the AXI pins moved to the north edge over the
       field, the estimate rose to 31,564.

Detailed routing probe
======================

The detailed router ran on the probe's global route (8 threads, the router's
own passes, no antenna rounds, outside the flow, 85 minutes). Its violations
after each pass were 62,255, 24,731, 22,008, 5,239, 1,703, 831, 510, 371,
320, 295, 238, 211, 201, 195, 180, 176, 176, 354, 260, 53, 53, 19 (four
times), 55, 55, 30, 30, 22 (three times), 10 (three times), 6 (six times),
8, 8, 6 (four times), 4 (five times), 10 (three times), 8, 8, 6, 6 and 2,
and it stopped there. The two are one net, a short on met1 against the
macro's obstruction::

    violation type: Short
        srcs: net:data_addr\[4\] inst:u_data.u_copy0_hi
        bbox = (887.5700, 994.6000) - (1015.5200, 994.7400) on Layer met1

The net runs from its register in the tag channel (1,390, 1,334 um) to a
placement buffer at the macro's west face (879, 934 um), and its global
route cut across the macro's north-west corner, on edges of no capacity, and every other overflowing edge, the column's
included, was cleared by the detailed router. A second probe removes that
net's wire, routes it again on an incremental global route and runs the
detailed router on the result. It ended after its own passes with six
shorts on met2, all of the same net against the same macro, so the net's
way to its pin past the macro's west face is what remains, not the
column.

The probe's layout had no timing repair, because the flow's repair after
the global route was not run. Extracted at the maximum and minimum rules, it
reads setup -15.4 ns (a recovery path from ``scan_mode``, which the flow's
constraints leave free), hold -0.85 ns and 1,621 pins over their slew
limit, so it says nothing about the timing of a repaired layout.

What this leaves open
=====================

The detailed router clears the column's overflow on run 47's route, so the
column's capacity under the flat-block reserve is not what stops routing.
What stops it is one net that the global route leads across a macro at the
column's crowded corner beside ``u_data.u_copy0_hi``, and the flow's gate,
which starts detailed routing only from a route without overflow. The
repair that follows the global route also ran for over two hours under
this overflow (run 46), because the route's detours give it 4,599 slew
violations to mend.

The next run therefore needs a route without overflow at that corner, or a
global route whose overflow the detailed router is shown to clear, with the
repair made where its parasitics hold. The global placer cannot be steered
toward compact entries within this flow (regions of less than the soft
blockages' area or of several boxes make it diverge, and it reads neither
instance padding nor a seeded start), so a change of the line buffer's
placement means a change to be reviewed under design review finding C3: a
macro field that gives the column more width (the field of two data columns
leaves a column that reads no overflow in the estimate, once its channels
and pins are laid out again), or entries placed as blocks of their own.

Clock trial on the gated subtrees
=================================

A trial of the tree stage (branch ``h-cts3``, 4 threads, run 47's
placement) moved each gated flop that lies more than 150 um from its leaf
buffer to the nearest leaf of its own gate's tree at the same depth (672
flops, no stage added). The latest sink fell from 3.543 to 3.501 ns, skew
and the macro pins stayed as they were, and setup fell from -0.252 to
-0.272 ns. The gates' own leaves arrive at up to 3.49 ns, and ``north_2_4``
gets a ``clkbuf_8`` stage that costs 0.49 ns behind the 0.61 ns slew of
``clk_trunk_7``, so both would have to get faster to reach about 3.40 ns.
Balancing on each tap's latest sink (3.534 ns), a trunk line of its own for
``north_2_4`` (3.530 ns, setup -0.320 ns), removing the buffer beside each
gate (3.82 ns) and moving each gated leaf buffer to its flops' middle
(3.577 ns) were worse. The trial is not in the flow, because it gains
0.04 ns of insertion for 0.02 ns of setup on a placement that the routing
work above will change, and because compact entries would shorten the gated
trees at their cause.
