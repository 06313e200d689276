=====================================================================
Runs 52 to 54: a routing stage that finishes, and the first routed layout
=====================================================================

Run 51's global routing stage stopped after its antenna repair. Runs 52 to 54
take the stage through to a written ``5_2_grt.odb`` on run 51's placement, and
a detailed-routing probe on run 53's route gives the first routed layout of
this floorplan. All runs used eight threads, the probes the thread counts
named below.

Three tool faults
=================

EST-0104 (run 51)
   The antenna repair connects diodes and moves wires onto jumpers, and each
   change marks its net's parasitics as stale. A global-route estimate
   rebuilds every net but does not clear those marks, and the resizer's
   incremental guard then refuses to start (``[ERROR EST-0104] inconsistent
   parasitics state``). A placement estimate clears them. The stage now runs
   ``estimate_parasitics -placement`` after the antenna repair and before the
   global-route estimate that the repair uses (commit ddda5b7). Run 52
   confirmed it: ``repair_design`` ran and inserted 793 buffers.

GRT-0228 (run 52)
   Run 52 then stopped at the start of setup repair with ``[ERROR GRT-0228]
   Horizontal edge usage exceeds the maximum allowed. (167, 253)
   usage=65535``, an edge whose usage went below zero. The stage had wrapped
   each repair in ``global_route -start_incremental`` and
   ``-end_incremental``, while the resizer already reroutes the nets that it
   changes through its own incremental router. The stage now repairs as the
   stock flow does, with only the legalisation inside the bracket (commit
   4889ddf). Run 53 passed both repairs.

A buffer on the north trunk (run 51's tree)
   Run 51's tree came out 0.7 ns later than run 50's on the same trunk
   length. The clock path of a ``north_2_4`` register shows why::

      clk_trunk_6/X   (buf_16)   0.515   12.852
      wire21598/X     (buf_16)   0.714   13.566
      clk_trunk_7/X   (buf_16)   0.733   14.298

   ``wire21598`` was put there by the tree builder's long-wire repair
   (``-repair_clock_nets``, ``RSZ-0047 Found 1 long wires``), which treats the
   trunk's second stage as a long wire once the west taps part elsewhere. The
   trunk already carries its own repeaters, so that repair is off (commit
   1b99566). Run 53's tree balances to 3.354 ns instead of 4.063 ns, and
   the north taps come back to within 0.16 ns of run 50's delays.

Long detours
============

Run 53 (commits 1b99566 for the tree and 4889ddf for the stage) routed its
fresh global route with no overflow, repaired antennas, and repaired setup
from -4.570 to -0.886 ns by the resizer's figures. Its last incremental route
then kept overflow (``GRT-0115``), and its report read -2.499 ns. The worst
path's net ``net12739`` spans 0.7 mm between its two pins, but its guides run
9.3 mm over the whole die. A count over every net of more than three guides
finds 110 nets whose guides are more than three times their bounding box plus
500 um.

Run 54 (commit 52754d5) routes the repaired netlist afresh at the end of the
stage, so that detailed routing follows a route made under the full
negotiation. That route has no overflow (43.19% of the derated resource), but
it detours just as much: 147 nets by the same count, and the worst path again
runs through one of them (``net12539``, 0.76 mm between its pins, guides over
x 83 to 2,367 um and y 593 to 2,036 um, mostly on met1 and met2, 1.32 pF on a
buf_4). The detours are the way the router reaches zero overflow round the
mouth between the line buffer column and the tag row, so they are a question
of congestion there, not of incremental routing.

.. list-table::
   :header-rows: 1

   * - figure
     - run 53
     - run 54
   * - latest ss sink at the tree stage (ns)
     - 3.56
     - 3.56
   * - tree stage setup / hold (ns)
     - -0.308 / +0.081
     - -0.308 / +0.081
   * - fresh route overflow
     - 0
     - 0
   * - diodes / jumpers from the antenna repair
     - 19,459 / 2,881
     - 19,459 / 2,881
   * - setup after repair, resizer's figure (ns)
     - -0.886
     - -0.886
   * - last route
     - incremental, GRT-0115
     - fresh, no overflow
   * - stage report setup / hold / TNS (ns)
     - -2.499 / -0.049 / -40.0
     - -2.797 / -0.281 / -115.8
   * - nets with guides over 3x their box + 500 um
     - 110
     - 147

A probe that repaired antennas at the end of the stage, as the stock flow
does (6 threads), stopped at the estimate after that repair with ``[ERROR
EST-0005] Run global_route before estimating parasitics for global routing``.
That order is not used.

Detailed routing probe on run 53's route
========================================

The flow's ``detail_route.tcl`` ran on a copy of run 53's ``5_2_grt.odb``
outside the flow (8 threads, 50 minutes), because the flow's gate refused that
route for its ``GRT-0115``. The router converged to no violations in 13 passes
(46,153, 22,279, 19,963, 3,908, 1,115 and on to 0), and each of the three
antenna rounds converged again within 14 passes. The rounds found 727, 199
and 70 antenna violations and inserted 1,897, 554 and 175 diodes. Eight nets
still break the antenna rule after the third round, among them ``net11398``
into ``u_tag.u_copy2/web0``, and the repair reports ``GRT-0243 Unable to
repair antennas on net with diodes``. Wire is 7.90 m (met1 2.12, met2 2.63,
met3 1.97, met4 1.17).

Extracted at ss and ff (the closing ECO's first step, on the probe's layout),
that layout reads:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - setup worst / total (ns)
     - -3.613 / -273.8 (754 endpoints)
     -
   * - hold worst (ns)
     - +0.075
     - -0.013 (1 endpoint)
   * - pins over 1.0 ns of transition
     - 8,651 (5,913 without diode pins)
     - 239
   * - pins over their capacitance limit
     - 26
     - 1

The transitions come from long nets with many loads in the line buffer (for
example ``u_line_buffer/_11200_/Y`` at 3.14 ns over ten loads) and from the
detoured nets (``_4528_/A`` at 8.05 ns). These are estimates where a path
touches an SRAM, whose Liberty is typical only.

Run 54: the flow's first detailed route
=======================================

With a fresh final route and no overflow, the flow's gate let run 54 into
detailed routing (8 threads, 77 minutes). The router converged to no
violations, and so did each of its three antenna rounds. Because the final
route is not antenna-repaired against its own topology, the rounds found 1,775,
377 and 147 violations and inserted 5,568, 1,162 and 535 diodes, and 29 nets
are left. The finish stage and the GDS followed. signoff's checks on that
layout (``--only``, its own folder, commit 52754d5 plus the record):

.. list-table::
   :header-rows: 1

   * - check
     - result on run 54's layout
   * - slack
     - setup -5.42 ns at ss (893 endpoints, -517 ns in all); hold -0.22 ns at
       ss, -0.24 at tt, -0.17 at ff (6 endpoints, ``u_apb_regs.u_handshake``)
   * - electrical
     - 1,737 pins over 1.5 ns at ss (worst 10.69 ns), 50 over their
       capacitance limit (worst ``place12539/X`` 1,396 fF)
   * - antenna
     - 29 nets (worst ratio 856 against 400)
   * - routing
     - every item passes (the pending row is removed)
   * - lvs
     - every item passes (the pending row is removed)
   * - clocks
     - clock-pin slew at tt up to 1,039 ps against 150 on 2,696 of 9,945
       pins; the port registers' arrival passes
   * - drc
     - 6 npc.2 markers, every other rule passes (SRAMs read as black boxes,
       density not checked)

The worst setup path runs through ``net12539``, the detoured net of the
global route. Hold misses on the APB handshake's scan path, which the
routed-layout repair has not yet seen. The figures that touch an SRAM are
estimates, because the macros' Liberty is typical only.

.. image:: 54_route.png

Closing ECO probe
=================

The closing ECO stage (branch h-eco3, not merged) ran on a copy of run 53's
routed probe (6 threads, two rounds, 33 minutes, no antenna rounds). Its
legalisation first failed the padding check on 14 ``conb_1`` cells that the
antenna rounds of detailed routing had abutted with diodes, because that stage
set no padding. ``detail_route.tcl`` now sets it (commit 1b2b073, not yet run).
The stage then finished, but it made setup worse:

.. list-table::
   :header-rows: 1

   * - figure
     - input
     - round 1
     - round 2
   * - setup at ss, worst / total (ns)
     - -3.613 / -273.8
     - -6.221 / -595.8
     - -4.905 / -262.9
   * - hold at ss / ff (ns)
     - +0.075 / -0.013
     - +0.297 / +0.045
     - +0.292 / +0.051
   * - pins over 1.0 ns at ss
     - 8,651
     - 2,133
     - 1,389
   * - cells added / resized
     - 0 / 0
     - 387 / 930
     - 509 / 1,164

The resizer expected -0.72 ns after round 1. The worst final path ends on
``net11046``, whose guides grew from 125 to 427 in the ECO's incremental route
and which now carries 0.95 pF. So the ECO hits the same detours as the global
routes, and it stays off the main line until they are solved. With antenna
rounds on, its first round stopped with ``DRT-0352`` (guides marked
congested), and an untouched net stopped one run with ``DRT-1231``.

Open
====

- The detours. The next trial routes with the most critical nets first
  (``-critical_nets_percentage``) and reads the same count and the fresh
  route's slack.
- The eight antenna nets that keep violating after the diode rounds.
- 19,459 diodes from the global-route repair, against 12,438 in run 24.
- The closing ECO, which needs routes without the detours first.
- Timing, transitions, antennas and the rest of sign-off on a routed layout.
