========================================================
Runs 44 and 45: the route over u_copy0_hi and the reserve
========================================================

Run 39's short global routes were read edge by edge against the macros'
outlines. Under the tile reserve of 0.6, 0.45, 0.2 and 0.15 on met1 to met4,
a three-iteration route of run 39's tree-stage database overflows by 34,016,
and 9,426 of that lies on edges over ``u_data.u_copy0_hi`` whose capacity is
zero. About 170 nets cross the macro from the data channel to the logic
north of the upper data row: the AHB response data from the data voters,
the scrub and eviction beats, the AXI addresses and the line buffer's
allocation controls. Their pins lie within 40 um of the macro's west face,
so a route round it costs little wire, but the column beside it is full.
The rest lies in the column between y 700 and 1600 um (9,317 vertical and
2,737 horizontal), where the nets from the line buffer to the port logic
and the data channel leave it. Buffer nets carry 4.6 of the 6.9 m of wire
(Steiner estimate from the placed pins), most of it the line buffer's entry
selects, each of which reaches 72 to 310 multiplexer inputs over the whole
column.

Corridor beside the macro (run 44)
==================================

Run 44 kept a corridor of 120 um beside the macro's west face free of cells
(a hard placement blockage over the upper data row's height, its taps
removed), so that the crossing nets would have free tracks. It made the
estimate worse: 37,607 against run 37's 23,037, with the crossings over the
macro unchanged (6,755 vertical edges against 6,942) and the column's
vertical overflow up from 7,083 to 10,915, because the column lost the
corridor's area. The global router's capacity does not count cells, so a
cell-free strip adds no tracks in its model. The three-iteration router
leaves nets across a macro whatever lies beside it, and longer routes take
them off (below). The corridor is not in the flow. Placed WNS was -1.130 ns
against -0.572 ns.

Reserve
=======

The same database was routed globally under the reserve that routed a flat
sky130hd block with SRAMs (0.45 on met1, 0.35 on met2, 0.1 on met3 and met4)
and then detailed-routed by the router's own passes, 64 at most, with no
antenna rounds. These are probes on run 39's tree-stage database outside
the flow (no antenna or timing repair), all at 8 threads except where noted.

.. list-table::
   :header-rows: 1

   * - probe
     - reserve (met1 to met4)
     - global route
     - overflow
     - first passes of detailed routing
   * - run 37's probe (6 threads, run 37's placement without the tree)
     - 0.6, 0.45, 0.2, 0.15
     - 3 iterations
     - 23,037
     - 72,199, 38,914, 35,527, 21,527, 18,520, stopped in pass 5
   * - p44b (4 threads)
     - 0.6, 0.45, 0.2, 0.15
     - 3 iterations
     - 34,016
     - not run
   * - p44a (4 threads)
     - 0.45, 0.35, 0.1, 0.1
     - 3 iterations
     - 9,366
     - not run
   * - p44_i15 (4 threads, detailed routing 6 threads)
     - 0.45, 0.35, 0.1, 0.1
     - 15 iterations, 11 minutes
     - 2,919
     - 56,281 after pass 0 (one pass only)
   * - p44_i40 (4 threads, detailed routing 8 threads)
     - 0.45, 0.35, 0.1, 0.1
     - 40 iterations, 44 minutes
     - 948 (met4 618, met3 273, met2 52, met1 5)
     - 59,799, 22,736, 20,429, 4,374, 1,048, 302, 153, 85, 20, 9, 4, 2,
       2, 0 in one hour

The detailed router converged to zero violations on p44_i40::

    [INFO DRT-0195] Start 3rd optimization iteration.
    [INFO DRT-0199]   Number of violations = 4374.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:50:35, elapsed time = 00:59:45, memory = 5250.94 (MB)
    Total wire length on LAYER met1 = 2293039 um.
    Total wire length on LAYER met2 = 2655675 um.
    Total wire length on LAYER met3 = 2174368 um.
    Total wire length on LAYER met4 = 1207554 um.

Pass 1 still had 10,409 met1 shorts and 6,397 met1 spacing faults, so
met1 is where the smaller reserve shows, but the router cleared them within
its own passes. The tile reserve had left the router with overflowing
guides over the macro (2,963 shorts against ``u_copy0_hi`` in run 37's
probe), and its global route never cleared its overflow. The flow now takes
the flat-block reserve for the estimate and every global route (commit
32e1896).

Macro top edges
===============

p44_i40's last overflow lay along the upper data row's top edge (y 1,166 to
1,173 um). ``floorplan.tcl`` sets each row so that its top edge falls 0.8 um
above a multiple of 6.9 um, which routes, but place_macro then raises a
macro onto its pins' track grid by up to 0.68 um: the upper row's top edge
lay 1.31 um and the tag row's 1.43 um above the grid line (the lower row's
0.83 um). ``place_one`` now lowers a macro by one step when the snap raised
it by more than half of one, and the edges lie 0.63 and 0.75 um above.

Runs 45 and 46
==============

Run 45 was the flow on commit 32e1896 at 8 threads from the floorplan. Its
estimate under the new reserve read 6,559 (run 37's placement reads 6,007
under it), and the tree stage read setup WNS -0.208 ns and hold +0.080 ns.
The machine was replaced during its global route, and nothing else of it
was kept.

Run 46 is the flow again from synthesis on commit d7820cf (run 45's scripts
and the tree builder's move of the entry clock gates, below), at 8 threads.
Placement and the tree took about 15 minutes. The 60-iteration global route
took 37 minutes and did not clear its overflow, and the repairs that follow
it on incremental routes were still running after two hours, so no
detailed route exists. The first try of the stage was stopped when a second
copy of it was started on the same folder by mistake, so its log was lost,
and the figures below come from the route's own reports.

.. list-table::
   :header-rows: 1

   * - stage (run 46)
     - setup WNS (ns)
     - hold WNS (ns)
     - other
   * - tree, placement parasitics
     - -0.252
     - +0.080
     - ss insertion 3.54 ns at the latest sink, balance target 3.398 ns,
       macro pins 3.296 to 3.407 ns
   * - first global route (60 iterations), its parasitics
     - -8.552
     - -1.007
     - overflow 1,424 on 1,396 edges (the stopped first try: 1,787 on 1,760),
       4,599 pins over the 1.0 ns slew limit, worst 9.0 ns

The overflow lies in the line buffer column and its mouth: by the report's
edges, 1,600 of the first try's 1,787 between y 600 and 1,600 um and west of
x 1,600 um, 84% of it on vertical edges. The route's parasitics show the
detours. The tree stage read -0.25 ns with placement parasitics, and the
route reads -8.55 ns, with the worst slews on line buffer select nets
(``u_line_buffer/_21594_/A`` at 9.02 ns) and the AXI address and scrub beat
paths that cross the column. The repair of 4,599 slew violations on
incremental routes under this overflow is what ran for over two hours.

What this leaves open
=====================

Under the flat-block reserve the router reaches a few hundred to about
1,500 overflowing edges on this placement, and the probe p44_i40 showed that
the detailed router can clear 948 of them in its own passes. The flow's gate
still starts detailed routing only from a route without overflow, so the
next step is a placement that gives the column's vertical tracks room (the
line buffer at a lower density over a wider region, or the north logic
moved off the column's mouth), judged at the 60-iteration global route. A
probe of the detailed router on run 46's route was started at 8 threads and
had not finished its global route when this record was written.

Clock tree trial on run 46's placement
======================================

A trial of the tree builder (4 threads, run 46's placement, not kept) cut
every register tap of more than 250 registers into parts of at most 200.
``north_2_4`` (454 registers), which sets the balance target at 3.398 ns,
fell to 3.24 ns, but the new taps loaded the shared trunk branches, the
target rose to 3.436 ns, the macro pins spread over 0.167 ns and setup fell
from -0.252 to -0.420 ns. Balancing works on each tap's mean arrival, so the
latest gated flops (3.54 ns against the gates' mean of 3.343 ns) are not
balanced at all. A trunk line of its own for ``north_2_4`` and balancing on
the latest gated sink are the next trials, and neither has run.
