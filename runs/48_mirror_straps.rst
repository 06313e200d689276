=====================================================================
Runs 48 to 51: mirrored data copy 0, wider met4 straps, a clear lane
=====================================================================

Run 47's 60-iteration global route kept 1,424 overflow on its edges, nearly
all of it upright in the line buffer column and at ``u_data.u_copy0_hi``'s
north-west corner, where the tag channel opens into the column. Run 48 (commit
9b0425d, 8 threads, from the floorplan on, synthesis reused) makes two changes
against those two places.

Data copy 0 is mirrored, MY above and R180 below, as design review C1 asks.
Its port 0 then faces the gap to copy 1, and its address, control and clock
pins leave the column's east edge. In run 47 the one net that the detailed
router could not finish (``data_addr[4]``) ran from the tag channel to that
west face round the corner.

The met4 straps go from 54.28 to 108.56 um for each net. Each strap is 1.6 um
wide and has a via stack down to every rail it crosses, so it blocks met4
tracks and, through the stacks' met2 pads, met2 tracks as well, and both run
upright like the column's overflow. The global router's resource table shows
what the straps cost:

.. list-table::
   :header-rows: 1

   * - layer
     - run 47 (54.28 um)
     - run 48 (108.56 um)
   * - met2 (derated)
     - 714,594
     - 736,121
   * - met4 (derated)
     - 500,979
     - 523,623

That is about 2.6 met2 and 2.7 met4 tracks for each strap removed over the
height of the core.

Results
=======

The global route is the flow's (8 threads) and a probe with the same script
on run 48's tree database (4 threads, 32 minutes). Both gave the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 47
     - run 48
   * - placed WNS, ideal clocks (ns)
     - -0.658
     - -0.375
   * - estimate at placement (log total)
     - 6,559
     - 5,215
   * - tree stage setup / hold (ns)
     - -0.252 / +0.080
     - -0.659 / +0.080
   * - latest ss sink at the tree stage (ns)
     - 3.54
     - 3.55
   * - 60-iteration route, log total (met1, met2, met3, met4)
     - 2,094 (155, 709, 324, 906)
     - 764 (17, 103, 195, 449)
   * - overflow on the route's report edges
     - 1,424
     - 222
   * - setup / hold / TNS after the route, unrepaired (ns)
     - -8.552 / -1.007 / -2,890
     - -4.972 / -0.382 / -1,526
   * - wire length of the route (m)
     - 10.62
     - 10.02

.. image:: 48_congestion.png
   :alt: overflowing edges of run 48's 60-iteration global route, macros in grey

What is left is a diagonal band of upright overflow from the column's west
edge at y 1,350 um down to the corner at x 880, y 1,160 um, and 9 in the data
channel. The nets on it are the line buffer's own (buffers of the entries'
voted outputs, gated clock leaves, ``scan_en`` branches, the slot and
allocation controls). Six nets still cross u_copy0_hi's corner on edges of
no capacity (``alloc_a_ctrl``, ``ar_pick``), each from the tag channel to
the fill registers in the middle of the column. No data macro pin is among
them.

The repair that follows the route in the flow's stage ran for an hour and a
half and was stopped, because the route kept overflow and the stage's gate
would not start detailed routing from it. The tree stage lost 0.4 ns of
setup against run 47 on a placement that gained 0.28 ns. Both figures come
before the repair that the routing stage makes.

Detailed-routing probe
======================

The detailed router ran on the probe's global route, overflow and all (3
threads, its own passes, no antenna rounds, no timing repair, outside the
flow). It ended with no violation after 15 passes in 51 minutes::

    48,528  20,603  18,644  3,835  1,091  309  90  42  41  41  8  3  1  1  0

Run 47's probe started at 62,255 and 24,731 and ended with 2 (one net across
u_copy0_hi). So on run 48's placement the router clears the column and the
corner, and what stands between the flow and a routed layout is the global
route's own overflow, which the stage's gate requires to be zero, and the
repair that follows it. The probe's layout has no timing repair, so it gives
no timing figure.

Runs 49 and 50: fewer met4 straps
=================================

Every strap removed gave back upright tracks where the overflow is, so run
49 (commit 4c60743) takes the met4 straps to 217.12 um for each net and run
50 (commit fd35f66) to 434.24 um. Placement and the tree are the same as run
48's, since neither reads the straps. The met5 straps, 27.2 um apart, carry
the current across the core, and a rail fed every 434 um drops about
0.15 mV at the workload's current, so the grid's drop is expected to stay
near run 24's 0.48% (to be read on the routed layout). Both ran at 8
threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 48 (108.56 um)
     - run 49 (217.12 um)
     - run 50 (434.24 um)
   * - estimate at placement (log total)
     - 5,215
     - 4,411
     - 4,147
   * - overflow on the route's report edges
     - 222
     - 66
     - 33
   * - setup / hold after the route, unrepaired (ns)
     - -4.972 / -0.382
     - -7.001 / -0.352
     - -6.455 / -0.303
   * - TNS after the route (ns)
     - -1,526
     - -1,466
     - -1,382
   * - global route run time
     - 33 min
     - 12 min
     - 11 min

.. image:: 50_congestion.png
   :alt: overflowing edges of run 50's 60-iteration global route, macros in grey

Run 50's 33 are single tracks: a band across the column between y 1,150 and
1,370 um (capacity 15, usage 16 on each edge) and one net, ``lb_slot[27]``,
led across u_copy0_hi's north-west corner on eight edges of no capacity.
The flow's log of runs 49 and 50 lost its final congestion table when the
stage was stopped in its repair (the log is written in blocks), so the
report's edges are the figures here. Both repairs were stopped, because the
stage's gate would not start detailed routing from either route.

Run 51: a lane beside u_copy0_hi
================================

Run 51 (commit cdbfdbd, 8 threads, from the floorplan on) keeps the global
placer out of the 35 um lane between the line buffer region and
u_copy0_hi's west face, up to 20 um above the macro, where the nets from the
tag channel turn down into the column. Its fresh global route is the first
under the shared capacity model with no overflow at all, and it needed none
of the 60 congestion iterations::

    met1            618350        282661           45.71%             0 /  0 /  0
    met2            751960        364305           48.45%             0 /  0 /  0
    met3            759971        309944           40.78%             0 /  0 /  0
    met4            540843        178824           33.06%             0 /  0 /  0
    Total          2671124       1135734           42.52%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - run 50
     - run 51
   * - placed WNS, ideal clocks (ns)
     - -0.375
     - -0.398
   * - estimate at placement (log total)
     - 4,147
     - 4,348
   * - tree stage setup / hold (ns)
     - -0.659 / +0.080
     - -0.316 / +0.081
   * - overflow of the fresh global route
     - 33 on the report's edges
     - 0
   * - setup / hold / TNS after the route, unrepaired (ns)
     - -6.455 / -0.303 / -1,382
     - -2.799 / -0.462 / -841
   * - latest ss sink at the tree stage (ns)
     - 3.55
     - 4.31

The tree got slower on run 51's placement. Its latest ss sink rose from
3.55 to 4.31 ns, and the balance target from 3.41 to 4.06 ns, because the
tap ``north_2_4`` (488 registers at x 1,011, y 1,909 um) took 4.06 ns before
balancing against 3.40 ns in run 50, on a trunk of the same length (2,920
um). Every other tap was then delayed to match it. The cause inside that
tap's tree is not yet traced, and this insertion is far over the 3.5 ns
limit.

The stage then stopped in its antenna repair. After five rounds, which
placed 1,057 and 875 diodes in the last two and 13 jumpers on 9 nets, and
left 105 nets over the rule, the next command ended the stage::

    [INFO GRT-0015] Inserted 875 diodes.
    [INFO GRT-0009] rerouting 298 nets.
    [ERROR EST-0104] inconsistent parasitics state

OpenROAD raises EST-0104 when a command that keeps parasitics up to date
incrementally starts while edits to the database are still waiting to be
estimated, here the diodes and the cells that their legalisation moved. Runs
48 to 50 passed the same point. So run 51 has no repaired global route and no
detailed route yet. A probe repeated the stage's steps one at a time on run 51's tree database
(3 threads, outside the flow). The route, the antenna repair (which left 105
nets over the rule, as in the stage), ``check_placement``, a fresh
``estimate_parasitics -global_routing`` and ``global_route
-start_incremental`` all passed, and ``repair_design`` stopped with EST-0104.
So estimating the parasitics again does not clear the state. A second probe
repaired antennas with diodes only (``-diode_only``, 4 threads), so no
jumper was placed, and ``repair_design`` still stopped with EST-0104, so
the jumpers are not the cause. Runs 48 to 50 went past this point, and the
one known difference is that their routes kept overflow. The cause is not
yet found.

Next
====

The stage has to pass EST-0104 (for example with the antenna repair moved
after the timing repair, or with the database written and read again
between them), and then the repair, detailed routing, the closing ECO
and sign-off follow on run 51's placement. The detailed-routing probe on run
48's route suggests that the router will converge on it.
