=====================================================================
Runs 55 to 58: the global routes' reserve, antennas last, closing ECO
=====================================================================

Every global route made under the full negotiation on run 54's netlist sent
about 150 nets round the die, and those detours set run 54's worst paths and
most of its slew misses. Runs 55 to 58 trace the detours to the reserve on
met1 and met2, lower it, move the antenna repair onto the route that detailed
routing follows, and run the closing ECO on the result. All runs used eight
threads, run 53's placement and an identical tree, and the probes the thread
counts named below.

Where the detours come from
===========================

A map of the guides' demand against each layer's derated capacity on run 54's
final route (20 um bins, a probe outside the flow) shows met2 full over the
whole line buffer column and over the strip between the column and the tag
row, with met1 close behind. Met3 and met4 have room except in the column's
eastern part, and the north strip and the channels are nearly empty. The
detoured nets have pins in those full areas, for example ``aw_line[6]`` with
pins 370 um apart at the column's east edge and guides out to the die's west
edge, where met2 and met4 are free. So the router reaches zero overflow by
sending the nets that lose the negotiation round the column, and the reserve
of 45% on met1 and 35% on met2 sets how early that happens.

Two reserves were tried on a copy of run 54's ``5_2_grt.odb`` (a fresh route
under the new reserve, then the detailed router's first two passes, 3 threads
each):

.. list-table::
   :header-rows: 1

   * - reserve on met1 / met2
     - detoured nets
     - route setup (ns)
     - wire in the route (m)
     - first detailed pass (violations)
   * - 0.45 / 0.35 (run 54)
     - 147
     - -2.797
     - 9.52
     - 45,859
   * - 0.35 / 0.25
     - 45
     - -0.811
     - 9.00
     - 52,586
   * - 0.25 / 0.15
     - 25
     - -0.802
     - 8.84
     - 66,795

A detoured net is one whose guides run more than three times its bounding box
plus 500 um. The flow takes 0.35 and 0.25 (commit d86e29b), which removes two
thirds of the detours for 15% more violations in the first pass.

Run 55 repeated run 54's detailed routing with the padding for the antenna
rounds (commit 1b2b073). Its first passes matched run 54's exactly (45,859 and
22,578 violations), and it was stopped in its antenna rounds once run 56 had
replaced its route.

Run 56: the lower reserve
=========================

Run 56 (commit d86e29b) rebuilt run 53's tree exactly and ran the global
routing stage in 25 minutes, because the repair had much less to do (468 failing endpoints at -1.19 ns against 618 at -4.57 ns in
run 53). The final route has no overflow and reads -1.543 ns of setup, -11.9 ns
of TNS and +0.074 ns of hold, with 68 detoured nets. The detailed router
converged to no violations in 15 passes and 10 minutes, on 7.46 m of wire
against 8.04 m in run 54. It then found 1,807 antenna violations, because the
diodes had gone onto the first route, which the final route replaces. The
first round's 6,151 diodes cost a reroute that started from 112,707
violations, and the run was stopped there for run 57.

Run 57: antennas on the final route
===================================

Run 57 (commit 618ed08 on a branch, 0c43452 on the main line, the same
files) repairs antennas after the final fresh route, so that
the diodes sit on the route that detailed routing follows, and it repairs
timing on the first route without them. The repair inserted 16,239 diodes and
3,556 jumpers (19,459 and 2,881 in run 54). The detailed router converged to no
violations in 13 passes (55,203, 34,595, 32,068, 7,555 and on to 0), on 7.44 m
of wire (met1 2.07, met2 2.73, met3 1.68, met4 0.96). Its antenna rounds found
639, 269 and 124 violations, against 1,775, 377 and 147 in run 54, and each
round's reroute converged again.

.. list-table::
   :header-rows: 1

   * - figure
     - run 54
     - run 56
     - run 57
   * - setup repair at the first route (ns, resizer's figures)
     - -4.570 to -0.886
     - -1.192 to -0.460
     - -1.001 to -0.754
   * - final route setup / hold / TNS (ns)
     - -2.797 / -0.281 / -115.8
     - -1.543 / +0.074 / -11.9
     - -1.525 / +0.012 / -25.1
   * - detoured nets in the final route
     - 147
     - 68
     - 83
   * - antenna violations after detailed routing
     - 1,775
     - 1,807
     - 639

The extracted layout reads much worse than the route's estimate: -3.98 ns of
setup at ss over 963 endpoints (the closing ECO's base figure, run 57's
finish report -3.965 ns). The worst path ends on ``err_addr[15]_reg/D`` at a
3.97 ns slew, behind ``place11049``, a repair buffer at the column's south-east
corner (835, 511 um) that drives 0.80 pF to a register at (1114, 1262 um) and
twelve diodes on the way. Such nets were sized for the first route and are
repaired only by the closing ECO.

Run 57's routed layout:

.. image:: 57_route.png

signoff's checks on run 57's layout (``--only``, its own folder, after
finish and GDS on commit 0c43452):

.. list-table::
   :header-rows: 1

   * - check
     - result on run 57's layout
   * - routing, lvs
     - every item passes
   * - slack
     - setup -3.98 ns at ss (950 of 28,806 endpoints, -486 ns in all); hold
       passes at every corner, in both modes
   * - electrical
     - 1,670 pins over 1.5 ns at ss, 1,238 of them diode pins on long nets
       (worst 4.40 ns), 122 SRAM address and mask inputs against their
       Liberty's 0.04 ns; with those inputs held to the SDC's 1.5 ns under
       ``[[timing.macro_pin]]`` (commit 64b9e2f, a second ``--only
       electrical``) 1,549 at ss, 296 at tt and 59 at ff; 56 pins over
       their capacitance limit at ss
   * - antenna
     - 21 nets (worst ``u_apb_regs.response[31]`` at ratio 1,511 against 400)
   * - clocks
     - clock-pin slew at tt 745 ps against 150 on 2,609 of 9,945 pins; one
       port register 0.504 ns from the mean arrival at ss against 0.5
   * - drc
     - 5 npc.2 markers, every other rule passes (SRAMs read as black boxes,
       density not checked)

The npc.2 markers lie at the same places as run 54's, for example (1591.22,
1269.14) and (704.80, 509.74). Each one is an ``o21ai_0`` with an ``and2_0``
abutting it on the right (``_6502_`` and ``_6501_``, ``u_line_buffer/_12459_``
and ``_18845_``), set there at legalisation. So they do not come from the
antenna rounds' diodes, as run 54's record supposed, and the padding of commit
1b2b073 does not reach them. Those two masters need padding at legalisation
as ``conb_1`` has, which means placing the design again.

``check-clocks`` with signoff's SPEF for each corner reads 3.82 ns of
insertion at ss (``u_data.u_copy0_hi/clk1``, an idle port; the line buffer's
latest sink 3.71 ns), 1.17 ns of skew, and 0.635 ns between the twelve macro
clock pins. The data macros' ``clk0`` arrive at 2.80 to 3.01 ns and the tag
macros' at 3.33 to 3.47 ns, where the tree's trim had balanced them to 3.23 to
3.41 ns on placement parasitics. On run 54's layout the same check read
5.22 ns, so the detours had also reached the clock nets.

Design review finding C1 (a probe with signoff's ss SPEF and the flow's SDC,
not a signoff figure): the worst path into each data macro's way bit
``addr0[1]`` misses by 0.31 to 0.64 ns. All six start at tag copy 2's
``dout1[18]``, cross five wire buffers (1.45 ns) to the way-1 voter, and
reach the data macros through the compare. The launching tag macro is clocked
0.54 ns after the capturing data macro on the worst one, so the macro clock
balance costs about as much as the miss.

Run 58: closing ECO on run 57
=============================

The closing ECO stage (``make route_eco``, from branch h-eco3) stopped twice
on run 57's layout. In its first try the router stopped with ``[ERROR
DRT-1231] Pin u_scrub.state\[1\]_reg/RESET_B does not have access point``,
the net (``net16418``) that had stopped it on run 53's probe. With that net
routed again, it stopped on ``u_apb_regs.corr_count\[18\]_reg/RESET_B``.
Both times the ECO kept every untouched wire. The stage now removes every
signal wire after its incremental global route and routes the whole design
again along the guides (commit b5facdf). That route converged to no
violations, but the first antenna round's reroute then stopped with ``[ERROR
DRT-0352] Input route guides are congested``, because the ECO's incremental
global route had kept congestion (``GRT-0115``) in the same session. The
antenna rounds now run in a session of their own (commit 62294ad).

The ECO's extraction of run 57's layout before any change reads:

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - setup worst / total (ns)
     - -3.977 / -491.6 (963 endpoints)
     -
   * - hold worst (ns)
     - +0.190
     - +0.022
   * - pins over 1.0 ns of transition
     - 10,766
     - 309
   * - pins over their capacitance limit
     - 56
     - 4

Its first round changed 3,203 nets (362 cells added, 896 resized), and its
route along the guides converged to no violations. Extracted again, the
layout reads:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after one round
   * - setup at ss, worst / total (ns)
     - -3.977 / -491.6 (963 endpoints)
     - -10.287 / -1,821.8 (1,137 endpoints)
   * - hold at ss / ff (ns)
     - +0.190 / +0.022
     - +0.315 / +0.055
   * - pins over 1.0 ns of transition, ss / ff
     - 10,766 / 309
     - 3,805 / 447
   * - pins over their capacitance limit, ss / ff
     - 56 / 4
     - 46 / 9

The worst path now runs through ``_4175_`` (a ``mux2_4``), whose output net
the ECO changed and its incremental global route sent round the column:
1.34 pF, a 4.75 ns slew and 7.06 ns of wire delay into
``u_line_buffer/place11423``. ``place11049``'s net into ``err_addr[15]_reg``
was not repaired either (0.82 pF, 4.40 ns). So the incremental route of a
repair in this design detours just as the full route did before the reserve
was lowered, and the stage's result is not used. ``finish`` reads the
detailed route again, the ECO stays as a trial (``make route_eco``), and its
antenna session was stopped unread. The next step is a repair whose new and
changed nets are routed under the same negotiation as the rest, for example
by repairing on the final global route and routing it afresh once more, or by
reserving room for the repair in the column.
