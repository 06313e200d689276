=====================================================================
Run 69's sign-off, and the runs on its layout
=====================================================================

Run 69 (commit 3be5601 from a clean checkout, 5f00516 from detailed routing
on, 8 threads, `68_fresh_antennas.rst <68_fresh_antennas.rst>`_) is the
first layout whose detailed routing followed a fresh global route of the
repaired netlist. This record gives its whole ``make signoff`` and the runs
made on it.

The sign-off of run 69
======================

``make signoff`` ran at commit e782fc4 in run 69's checkout (6 threads,
with ``SIGNOFF_ARGS=--record``), reading run 69's final database, GDS and
hand-off views as they were built, without rebuilding them::

    SIGNOFF OPEN catmint_l2 (not signed off): 24 passed; open: antenna,
    slack, clocks, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

lock and record are not applicable here only because the checkout lay
outside the project's folder; the locked limits are the ones that CI
compares. The make target's own sub-makes do not take make's ``-o``, so its
``scan-sim`` step found the tree stage's stamp out of date (the stamp
counts the thread count, and run 69 used 8) and began to rebuild the tree.
It was stopped before it wrote a database, and ``scan-sim``, ``xcheck``,
``check-floorplan`` and ``check-copies`` then ran one by one on run 69's
own databases, each with ``-o`` on them. All four pass.

.. list-table::
   :header-rows: 1

   * - figure (signoff, ss unless named)
     - run 62
     - run 69
   * - setup
     - -3.086 ns, 126 endpoints, -78.9 ns
     - -0.530 ns, 48 of 28,806 endpoints, -7.459 ns
   * - hold, worst corner
     - +0.044 ns
     - +0.015 ns at ff
   * - pins over the 1.5 ns slew limit
     - 949 at ss, 253 at tt, 85 at ff
     - 311 at ss, 23 at tt
   * - pins over their capacitance limit
     - 22 at ss
     - 15 at ss, 6 at tt, 1 at ff
   * - antenna nets
     - 7
     - 28
   * - clock pins over 150 ps at tt
     - 3 (296 ps)
     - 3 (299.8 ps)
   * - wire (routing check)
     - 7.82 m
     - 7.69 m
   * - cell area
     - 0.72 mm\ :sup:`2`
     - 0.78 mm\ :sup:`2`
   * - power at tt (estimate)
     - 169 mW
     - 168 mW
   * - IR drop, VDD and VSS (estimate)
     - 0.73% and 0.71%
     - 0.74% and 0.74%

``check-clocks`` on the same layout, with signoff's SPEF for each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - earliest (ns)
     - insertion (ns)
     - skew (ns)
     - macro pin skew (ns)
   * - ss_100C_1v60
     - 2.635
     - 3.820
     - 1.003
     - 0.623
   * - tt_025C_1v80
     - 1.503
     - 2.118
     - 0.514
     - 0.335
   * - ff_n40C_1v95
     - 1.001
     - 1.372
     - 0.306
     - 0.189

The latest sink at ss is
``u_line_buffer/g_entry[7].g_copy[0].u_copy/data_q[94]_reg``, and the line
buffer's 7,240 sinks alone spread over 0.957 ns (2.681 to 3.820 ns). A probe
of run 69's tree-stage database placed each entry copy's 194 registers: they
cover the whole column, about 800 by 1,800 um, with the control bits in its
east third (x 600 to 830 um) and the low and high 32-bit halves of each beat
west of them. So each gate's tree needs four levels of buf_16 (0.40, 0.57,
0.39 and 0.31 ns on the worst path into ``err_addr[16]_reg``) after a gate
that the trunk already reaches at 1.79 ns.

Worst setup paths at ss, by endpoint class:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ns)
     - start
   * - ``err_addr[*]_reg/D`` (miss controller)
     - 14
     - -0.530
     - ``u_line_buffer/g_entry[5].g_copy[0].u_copy/valid_q_reg``
   * - ``resp_data[53]_reg/D``
     - 1
     - -0.427
     - ``u_line_buffer/g_entry[4].g_copy[2].u_copy/ctrl_q[47]_reg``
   * - every data macro's ``addr0[1]`` (review finding C1)
     - 6
     - -0.084 to -0.343
     - ``u_tag.u_copy0/dout1[19]`` (falling edge, half a cycle)
   * - the entry copies' clock gate enables (``u_gate.u_cell/GATE``)
     - 14
     - -0.323
     - ``u_line_buffer/g_entry[5].g_copy[0].u_copy/valid_q_reg``
   * - ``u_port3.request_ready_reg/D``
     - 1
     - -0.290
     - ``ahb3_haddr[29]``
   * - ``u_line_buffer/g_write_copy[*].u_write/q[*]_reg/D``
     - 1
     - -0.243
     - ``sweep_active_reg``
   * - ``u_miss_ctrl.g_w_copy[*].u_wdata/q[*]_reg/D``
     - 6
     - -0.235
     - ``axi_awid[0]_reg``
   * - six others
     - 6
     - -0.008 to -0.091
     - tag reads, ``s3_slot``, ``ahb2_haddr[8]``

On the worst path the line buffer's gated clock reaches the launch register
at 3.465 ns and the capture register at 3.057 ns, so 0.41 ns of the 0.53 ns
is clock skew (0.37 ns after the reconvergence credit); the data path is 10.5 ns of cells and wire from the
entry's voter through the 11-way entry select (``mux4_2``, 1.19 ns) and a
``buf_16`` and ``clkbuf_16`` fanout to the register. The C1 class launches
from the tag macro's clock pin at 3.13 ns after the falling edge and
captures at the data macro's at 2.53 ns after the rising one.

The 28 antenna nets are mostly long met3 nets into the response and error
registers (``resp_data[62]`` at ratio 1085 against 400) and met2 nets into
the ports' write data (``net23772``, 439). They are left after the three
diode rounds because the diodes of the routing stage's repair were placed
for a route that detailed routing does not follow.

Run 73: antenna repair on the route that the router follows
===========================================================

Run 72 had moved the antenna repair into the detailed routing session, on
the fresh route that the router follows, and stopped in the legalisation's
incremental route after it (``GRT-0116``). Run 73 (branch run73, commit
c8d481a on top of e782fc4, run 69's routing stage, 8 threads) allowed
congestion on that route (``-allow_congestion``). In one session it
removed the routing stage's 15,272 diodes and 2 buffers left without loads,
routed afresh, repaired (the five iterations inserted 9,048 to 311 diodes),
legalised and routed the moved cells' nets again, which kept overflow
(``GRT-0115``). That route read -0.532 ns of setup at ss, -5.793 ns of TNS
and +0.069 ns of hold. The router converged to no violations in 14 passes
(44 minutes, 7.69 m of wire), and its antenna check then found 266 nets
over the rule, against 991 in run 69 at the same point. So the diodes now
fit the route. The first diode round inserted 1,319 diodes, and the router
then refused its reroute::

    [ERROR DRT-0352] Input route guides are congested.

The guides of the repair's incremental routes kept overflow, and in the
same session the router reads that as congested guides, as the closing
ECO's diode round did on run 57. The session wrote no database after the
router's passes, so the 44 minutes were lost. Run 77 (next section) splits the diode
rounds off into a session of their own (``flow/drt_diodes.tcl``, commit
58a60f3 on branch run73), which reads a database that the routing session
saves first (``5_3_drt_main.odb``).

Run 77: the diode rounds in a session of their own
==================================================

Run 77 (branch run73, commit 58a60f3, run 69's routing stage, 8 threads)
repeats run 73 up to the router's passes, to the same figures (-0.532 ns
after the repair's reroute, 0 violations in 14 passes, 266 antenna nets),
saves ``5_3_drt_main.odb``, and runs the diode rounds in a session of their
own (``flow/drt_diodes.tcl``). The router took every round: 1,319, 245 and
82 diodes for 266, 41 and 17 nets, each reroute converging to no
violations, and 3 nets were left. finish read -1.030 ns of setup at ss and
+0.025 ns of hold. The whole ``make signoff`` at 58a60f3 (8 threads, the
project's checks run one by one with ``-o`` on run 77's databases, as for
run 69) gave::

    SIGNOFF OPEN catmint_l2 (not signed off): 24 passed; open: antenna,
    slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure (signoff, ss unless named)
     - run 69
     - run 77
   * - setup
     - -0.530 ns, 48 endpoints, -7.459 ns
     - -1.040 ns, 51 endpoints, -9.804 ns
   * - hold, worst corner
     - +0.015 ns
     - +0.023 ns
   * - pins over the 1.5 ns slew limit
     - 311 at ss (worst 3.324 ns), 23 at tt
     - 171 at ss (worst ``wire25466/A`` 12.02 ns), 29 at tt, 13 at ff
   * - pins over their capacitance limit
     - 15 at ss, 6 at tt, 1 at ff
     - 15 at ss, 8 at tt, 1 at ff
   * - antenna nets
     - 28
     - 3
   * - clock pins over 150 ps at tt
     - 3 (299.8 ps)
     - 2 (294.25 ps)
   * - check-clocks at ss: insertion, skew, macro pins
     - 3.820, 1.003, 0.623 ns
     - 3.852, 1.044, 0.727 ns

Only three endpoints are worse than run 69's worst: the scrub state into the
line buffer's write copies (``u_scrub.state[2]_reg`` to
``g_write_copy[2].u_write/q[23]_reg``, -1.040 ns), through ``_3930_``, a
mux2_1 that drives 331.8 fF against its 108 fF limit with 4.56 ns of slew.
The other classes read as on run 69 (``err_addr`` -0.478 ns, the way bit of
``u_data.u_copy2_lo`` -0.431 ns, ``resp_data`` -0.384 ns). The slew
outliers sit on nets that the repair's legalisation routed again with
congestion allowed, which detours them. So the order of run 77 places the
diodes for the route that the router follows (3 nets left against 28), and
costs a few long nets that the closing ECO would have to repair. The three
nets left are ``u_line_buffer/net15805`` (met2, ratio 771), ``net14057``
into ``u_tag.u_copy1/web0`` (met3, 17,925 against the macro pin's
17,058) and ``scan_en_1_16`` (met2, 456).

Run 69 stays the sign-off of record, since its slack and worst slew are
better and the closing ECO cannot yet repair without detouring (run 74).
Branch run73 stays off the main line.

Run 74: the closing ECO on run 69
=================================

``make route_eco`` (main line at e782fc4, 4 threads) ran on run 69's
detailed route. Its extraction of the base read signoff's figures to the
digit (-0.530 ns at ss; 57 endpoints against signoff's 48, since the flow's
constraints leave ``scan_en`` free, so that paths such as ``scan_en`` to
``apb_pready_reg`` count as well). The round put
clock-pin buffers on the three pins over 0.23 ns at ss (0.453, 0.258 and
0.264 ns, each about 0.05 ns after), repaired 212 slew and 13 capacitance
nets, brought setup to -0.157 ns on its estimate (the way bit of
``u_data.u_copy2_lo`` left) and hold to +0.053 ns, changed 837 nets, and
routed every net again along the guides: 0 violations after 33 passes (the
last 17 at one violation). On its own extraction it then read:

.. list-table::
   :header-rows: 1

   * - figure
     - base (run 69)
     - after the round
   * - setup at ss
     - -0.530 ns, 57 endpoints
     - -2.802 ns, 172 endpoints, -81.9 ns
   * - hold at ss and ff
     - +0.175 and +0.015 ns
     - +0.274 and +0.045 ns
   * - pins over 1.0 ns at ss and ff
     - 2,379 and 60
     - 1,238 and 60
   * - pins over their capacitance limit at ss and ff
     - 15 and 1
     - 14 and 2
   * - cells added and resized
     -
     - 95 and 194

The new worst paths all run from ``g_entry[4].g_copy[2]``'s control into
the response registers, through ``u_line_buffer/_17121_`` (an and2_4), which
drove 97 fF on run 69 and 446 fF after the round, with 1.97 ns of slew. The
round's incremental global route of the changed nets detoured 61 nets (run
69's fresh route: 44), as the incremental routes of runs 58 and 70 did, and
the router follows those guides. The same stage that repairs therefore
undoes the gain on the nets that it reroutes. The fix that this points to
is the one that detailed routing already uses: a fresh global route of the
whole repaired netlist in place of the incremental one, since every wire is
routed again in detail anyway; it has not been run.

The stage's diode session ran on branch ecoant (commit 8c236a0), which keeps
the wires and removes only those of the nets on cells beside each new diode,
with a whole reroute as the fallback if the router still stops. Its first
round placed 1,231 diodes and removed the wires of 7,502 nets beside them,
and the router then started from 74,917 violations, about as many as a
whole reroute, and was still at 38 after 19 passes (two and a quarter
hours at 4 threads) when the session ended, so that change saves little on
this layout and is not on the main line. The round's database was not
finished or signed off.

Run 78: a fresh global route inside the ECO round
=================================================

Branch ecofresh (commit 707aaeb, 8 threads, run 69's route) tried the fix
named above: after the repair and the incremental route, the round routed
the whole repaired netlist afresh in the same session and then every net
in detail (0 violations). On its own extraction it read -7.899 ns of setup
at ss (from ``alloc_b_ctrl[44]_reg`` into ``forward_line_eq[1]_reg``),
+0.043 ns of hold at ff and 2,102 pins over 1.0 ns at ss. The fresh route
detoured 71 nets; the worst, ``u_line_buffer/net22268``, got 9,053 um of
guides for a 695 um box, and ``u_line_buffer/place22270`` drove 1.338 pF on
it. This repeats runs 63 and 66, whose fresh routes made after the repairs
in the routing stage's own session read -3.10 and -3.43 ns, while a fresh
route of the same netlist in a session of its own read -0.60 ns. The
round's fresh route therefore has to run in a session of its own, as
detailed routing's does; that has not been run. The run was stopped before
its diode session.

Run 75: the flight ECO on run 69, stopped
=========================================

The flight ECO (main line at e782fc4, 3 threads) started on run 69's final
database while runs 73 and 74 used the other cores. It added 113 cells and
resized 239, and legalised them in two rounds, 22 new cells more than
10 um from the repair's position (the furthest 220.1 um; the flight limit
holds the base's cells, not new ones), and then removed every wire for its
detailed route. After 50 minutes that route was still in its first passes
(88,493 violations after the first). With three diode rounds each routing
every net again, the stage would not have ended within the session, so it
was stopped, and run 71 (on run 62) stays the flight model's only figures.
Those diode rounds are what branch ecoant changes for the closing ECO (run
74 below).

Run 76: a second clock gate per line buffer entry copy
======================================================

Issue 9 allows a second clock gate per entry copy after the freeze if the
tree's report shows that nothing else reaches 3.5 ns. Branch gate74 (commit
25a3c66) gives each copy a second gate with the same enable: ``u_gate``
clocks the control and the low four bytes of each beat with their mask bits
(121 registers), ``u_gate_hi`` the high four bytes and theirs (72). The
bench, coverage and mutants checks pass on it (``signoff run --only
design,bench,coverage,mutants``, 3 threads), and synthesis gives 33,553
cells. The flow ran from synthesis to the tree at 4 threads:

.. list-table::
   :header-rows: 1

   * - tree stage at ss
     - run 69 (33 gates)
     - run 76 (66 gates)
   * - latest sink
     - 3.81 ns
     - 4.08 ns
   * - worst setup
     - -0.270 ns
     - -1.514 ns

The latest sink is now ``g_entry[6].g_copy[2].u_copy/ctrl_q[8]_reg``, behind
``u_gate``. Its gate's tree is still four levels of buf_16 (0.344, 0.480,
0.567 and 0.454 ns), because the tree builder's depth follows the area that
a gate's registers cover, and half of a copy's registers still cover the
whole column. The gates' four taps also drive twice as many gates (17 on the
worst tap, 0.575 ns against 0.519). So the second gate does not shorten the
tree, and it stays off the main line. The insertion limit needs each gate's
registers to lie closer together, which is a placement question (design
review finding C3: the global placer did not keep the entries compact in
runs 44 to 47).

Pending rows by item (run 79)
=============================

The pending rows for slack, electrical and clocks used to name the whole
check, so they also covered hold, recovery, removal, pulse width, fanout,
the port buffers, the tree and the port registers' arrival, which all pass
on run 69. Each row now names the items that fail on run 69, one row per
item with its figure. The item names are those of signoff's report: they
were read from a probe on the new build machine, since run 69's report was
not kept when the machine was replaced. The probe took run 79's netlist
after the antenna session (``5_2_ant.odb``, below), routed it with one
router pass (37,366 violations left) and ran ``signoff run --only
slack,electrical,clocks`` on that database, first with the old rows and then
with the narrowed ones:

.. list-table::
   :header-rows: 1

   * - item on the probe's layout
     - old rows
     - narrowed rows
   * - setup/func/ss_100C_1v60, -0.722 ns
     - open
     - open (row of its own)
   * - hold/MODE/CORNER, -0.118 ns at worst, both modes, every corner
     - open (under ``catmint_l2:slack``)
     - fail
   * - port_skew/func/ss_100C_1v60/clk, 0.762 ns against 0.5
     - open (under ``catmint_l2:clocks``)
     - fail
   * - slew/MODE/ff_n40C_1v95, 6 pins
     - open (under ``catmint_l2:electrical``)
     - fail
   * - capacitance/MODE/ff_n40C_1v95
     - passes
     - fail: nothing fails under the row, which run 69 needs
   * - verdict
     - SIGNOFF PARTIAL, all open
     - SIGNOFF FAIL

The electrical items exist for each mode with the same pins, so those rows
name the corner and take any mode (``slew/*/ss_100C_1v60``). The flight
rows were narrowed to the items that run 71's record gives (setup, slew and
capacitance at ss, clock-pin slew at tt). Run 71's report was not kept, so
whether other items of it failed, for example slew at tt against the
flight's 1.0 ns, is not known; the next ``make signoff-flight`` fails on
any such item.

Run 79 rebuilt the flow from a clean checkout of commit 716d293 on the new
machine at 8 threads. It repeats run 69 wherever both were read: -2.102 ns
and -22.37 ns of TNS at the end of the routing stage, 9,048, 3,100, 1,318,
561 and 311 diodes in the antenna session, no router violations after the
router's own passes, and 5,815 and then 1,337 diodes in the first two diode
rounds. Its first diode round took 1 h 38 min (a CI run shared the machine
for 12 minutes of it), so it was stopped in the second round at the landing
and has no finish or signoff figure.

The closing ECO with its route in a session of its own (probe)
==============================================================

Branch eco79 (commit 2d3444e, kept only in this machine's checkout) splits
the closing ECO in two sessions. The first repairs the routed layout on its
own extraction at ss and ff, as run 74 did, legalises the new and resized
cells, removes every signal wire and writes the repaired netlist. The
second routes that netlist afresh, as detailed routing routes the flow's,
and then routes in detail with the diode rounds. No routed base of the
current flow was on the machine, so it ran on the item-name probe's layout
above (one router pass, 37,366 violations), at 6 threads, to the end of its
fresh global route:

.. list-table::
   :header-rows: 1

   * - state (ss)
     - setup
     - TNS
     - detoured nets
   * - probe layout, the ECO's extraction
     - -0.372 ns
     - -6.49 ns
     - not read
   * - after the repair (estimate; 75 cells added, 165 resized)
     - -0.174 ns
     - -0.44 ns
     - not routed
   * - fresh global route of the repaired netlist
     - -0.808 ns
     - -10.62 ns
     - 51 (net27024: 8,225 um of guides for a 507 um box)

Run 69's fresh route of the unrepaired netlist, in detailed routing's own
session, read -0.554 ns and 44 detoured nets. So a fresh route in a session
of its own also undoes this repair, which was sized on the earlier route's
wires, and its worst path (``u_data.u_copy2_hi`` to
``u_line_buffer/g_evict_copy[0].u_evict/q[61]_reg``, a data macro read) is
one that the repair had not seen failing. The legalisation moved one new
cell by 164 um. The probe's base was not a converged route, so these are
not sign-off figures, and its detailed routing was stopped.
