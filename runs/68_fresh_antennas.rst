=====================================================================
Runs 68 to 71: diodes for the route that detailed routing follows
=====================================================================

Run 67 showed that detailed routing should follow a fresh global route of
the repaired netlist, made in a session of its own (-0.603 ns against
-3.32 ns on run 62's incremental routes). Its diodes, however, had been
placed by the routing stage for that stage's own routes, so the fresh route
left 1,032 nets over the antenna rule, and the detailed router's first diode
round inserted 5,945 diodes into the routed layout and restarted from 15,675
violations.

The detailed routing stage now starts with a session of its own
(``flow/drt_antennas.tcl``). It removes the routing stage's diodes, routes
the repaired netlist afresh, repairs antennas on that route (five
iterations, 30% margin, as in the routing stage) and writes
``5_2_ant.odb``. The repair legalises the placement and reroutes the moved
cells' nets incrementally, which detours them, so ``detail_route.tcl`` then
routes that netlist afresh again in a further session and routes it in
detail. The diodes sit at the gates, so they hold for the second route as
long as it gives each net about the same layers.

Run 68: a buffer without loads
==============================

Run 68 (commit 3be5601, run 67's routing stage, 8 threads) stopped at the
start of detailed routing::

    [ERROR DRT-0222] Pin rebuffer26911/X is not visited by any guide
    [ERROR DRT-0222] Pin rebuffer26906/X is not visited by any guide

The routing stage's timing repair had left two buffers whose only loads
were diodes (``net26906``: ``rebuffer26911/X`` and five diodes). Once the
diodes are gone the net has one pin and gets no guide. The session now
removes such buffers after the diodes (commit 5f00516; two on this
netlist, found by a probe before the run restarted). Run 68 was then
stopped, since run 69 reached the same point from a clean checkout.

Run 69: the flow from a clean checkout
======================================

Run 69 started from a clean checkout of commit 3be5601 with an empty build
folder at 8 threads, and its checkout was moved to commit 5f00516 while its
routing stage ran, so every stage from detailed routing on ran on 5f00516
(the two commits differ only in ``flow/drt_antennas.tcl``). Up to the
routing stage it repeats run 65 exactly (-2.102 ns and -22.4 ns of TNS at
the end of the stage).

The session ahead of detailed routing removed 15,272 diodes and 2 buffers,
and its repair inserted 9,048, 3,100, 1,318, 561 and 311 diodes, leaving 51
nets over the rule on its route. Detailed routing's own fresh route then
read -0.554 ns, -6.7 ns of TNS and 44 detoured nets (run 67: -0.603 ns,
-6.2 ns, 51), and the router converged to no violations in 12 passes. The
antenna check then found 991 nets over the rule (run 67: 1,032), and the
three diode rounds inserted 5,815, 1,337 and 582 diodes for 991, 203 and 83
nets, each reroute converging, with 28 nets over the rule after the third.
A probe routed the session's database afresh as detailed routing does:
that route has 1,242 nets over the rule at global routing. Diodes placed on
one fresh route therefore do not carry to the next, and the session saves
nothing over run 67. It stays in the flow only because run 69 was made
with it.

The finish stage's extraction of run 69 reads:

.. list-table::
   :header-rows: 1

   * - figure
     - run 62
     - run 69
   * - setup at ss
     - -3.076 ns
     - -0.527 ns, -7.9 ns of TNS
   * - hold
     - +0.048 ns
     - +0.017 ns
   * - antenna nets after the diode rounds
     - 7 (signoff)
     - 28 (router's check)

The hand-off views were built. signoff and the project's own checks have
not read run 69's layout, because the session ran out of time before a
whole ``make signoff`` could run, so these are the flow's own figures.

Run 72 (commit 79735dd on branch run68, run 69's routing stage, 8 threads)
moved the repair into the detailed routing session, on the route that the
router follows, as a probe on run 69's netlist had suggested (setup -0.532
ns after the repair's reroute against -0.541 ns before it, 40 detoured nets
against 53, 3 nets over the rule). It stopped in the legalisation after the
repair: that incremental route, run without ``-allow_congestion``, kept
overflow and failed (``GRT-0116``). It is not on the main line.

Run 70: a macro clock balance in the closing ECO
================================================

The closing ECO (``make route_eco``) ran on run 62's detailed route (branch
eco62, commit of the trial on top of ec625fb, 4 threads), with two clock
steps ahead of its repair: a buffer for each group of clock pins over
0.23 ns at ss, and delay cells ahead of the pin buffer of every macro clock
pin that arrived more than 30 ps before the latest one. On the ECO's own
extraction the base read -3.086 ns, signoff's figure for run 62 to the
digit. On the estimate, the four clock pins fell from 0.230 to 0.445 ns to
about 0.05 ns, and the twelve macro pins came within 3.44 to 3.55 ns at ss
(2.43 to 3.50 ns before), with two to four cells a data macro.

After the repair, the incremental route, 14 passes of detailed routing to
no violations and a new extraction, the ECO read:

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 62)
     - after the ECO
   * - setup at ss
     - -3.086 ns, 150 endpoints
     - -3.140 ns, 217 endpoints
   * - hold at ss and ff
     - +0.275 and +0.044 ns
     - -0.281 and -0.118 ns (117 and 57 endpoints)
   * - pins over 1.0 ns at ss
     - 3,955
     - 1,440
   * - cells added and resized
     - 
     - 240 and 348

The new hold misses are writes into the data macros (``g_write_copy[2]``
into ``u_data.u_copy2_lo``), whose capture clock was moved up to 1.1 ns
later, and the new setup misses are the data macros' reads into the line
buffer's evict registers, which launch that much later. A probe with
signoff's SPEF on run 62's layout shows why no single balance serves: the
reads already missed, and the writes into the tags and the way bit of the
data macros pull the other way.

.. list-table::
   :header-rows: 1

   * - paths on run 62 at ss
     - worst slack (ns)
     - a later data macro clock
   * - data macros to evict, scrub and response registers
     - -0.05 to -1.38
     - worse
   * - tag macros to the data macros' way bit (``addr0[1]``, review finding C1)
     - -0.05 to -0.39
     - better
   * - writes into the tag macros (``din0``)
     - -1.15 to -2.55
     - unchanged

So the balance was taken out of the ECO again, and the 0.15 ns among the
macro clock pins stays open in ``check-clocks`` beside the read paths that
it would cost. The clock-pin buffers stay (commit d3d28da). The ECO's diode
round then stopped with ``DRT-1231`` on ``u_port0.stream_next_reg/RESET_B``,
as the flight ECO's had, and its diode rounds now route every net again
along the guides too.

Run 71: the flight ECO on run 62
================================

The flight ECO (main line at ec625fb with the hand-off fix of 4402b68, 6
threads) ran on run 62's routed database to the end for the first time. It
added 119 cells and resized 282, routed them to no violations, and its three
diode rounds (812, 515 and 462 diodes) left 78 nets over the rule, because
each round routes every net again along the guides and so makes new ones.
``make signoff-flight`` then gave::

    SIGNOFF FAIL catmint_l2_flight (not signed off): 22 passed; failed:
    routing, drc, lvs, record; open: antenna, slack, clocks, electrical

routing, drc and lvs fail only because their pending rows have nothing left
to fail, so those rows are removed. Hold passes at ss and ff with the 60 ps.
Setup misses by -5.789 ns at ss (160 endpoints; base -3.086 ns), the worst
into ``u_miss_ctrl.g_w_copy[0].u_wdata/q[10]_reg``, and 1,498 pins are over
the 1.0 ns limit at ss (worst ``place22161/A`` at 11.29 ns), so the ECO's
reroute detours nets as the closing ECO's does. check-flight failed first
on the clock tree, because it counted the diodes that the rounds put on 22
clock nets as sinks. With diodes left out (commit 2b502be) it passes:
3.33% of the cells changed, the largest move of a base cell 9.91 um, hold
buffers 0.27% of the cell area, and no clock net changed. Its bad
databases still fail on each item. check-flight-limits passes.
