===================================================
Run 48: mirrored data copy 0 and wider met4 straps
===================================================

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

Next
====

Every strap removed gave back upright tracks where the overflow is, so run
49 takes the met4 straps to 217.12 um for each net. The met5 straps, 27.2 um
apart, carry the current across the core, and a rail fed every 217 um drops
well under a millivolt, so the grid's drop is expected to stay near run 24's
0.48% (to be read on the routed layout). A detailed-routing probe on run 48's
route (3 threads, outside the flow) runs beside run 49.
