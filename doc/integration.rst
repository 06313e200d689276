=============================
Catmint-L2 integration notes
=============================

The chip carries four Catmint-L2 slices. Each slice has one AHB-Lite port
for each of the four cores, one AXI4 master to the memory controller and
one APB slave for its control registers, and it is placed as a hard block
of 3086.14 x 2064.48 um with its own clock tree and power grid. These notes
say what the chip must provide around a slice. The ports themselves are
specified in the Catmint-L2 port interface.

Figures from a layout name the run that made them. The sign-off of record
is run 69 (commit 3be5601, and 5f00516 from detailed routing on), whose
layout one whole ``make signoff`` at commit e782fc4 read, and the flight
model's figures come from run 71. Figures marked run 24 come from the
first whole sign-off (commit 5bdb0a0), on a layout whose detailed routing
was stopped with 69,643 router violations. They are given where no later
run has measured the same figure, and they show the kind and size of what
the chip must allow for, not the values of the current layout. Timing
rests on the SRAMs' typical-only Liberty, and power and IR drop on the
specification's 6 mW a macro, so those figures are estimates.


Address interleave
==================

Lines are interleaved by address bits 5:4. Each core's bus decoder
sends a transfer to the slice whose index equals ``haddr[5:4]``. The slice
does not check these bits. It stores them in its tag words and puts them
back into writeback addresses, so no strap input tells a slice its index.
Everything that reaches a slice is cached. Uncached regions and devices
must be decoded away from the slices.

A 64-bit INCR4 or WRAP4 burst covers 32 bytes and therefore two lines in
two slices. A slice streams two beats of one line, one edge apart, but the
step into the next slice starts a new lookup. An INCR4 at 0x1000 that hits
in both slices completes its beats at edges 5, 6, 11 and 12, four edges
later than if it had streamed throughout. A WRAP4 is served beat by beat,
five edges each. Cores get the best read bandwidth from INCR bursts that
start on a 16-byte boundary.


Pins
====

Signal pins lie on three edges and the south edge has none. Coordinates
are in um from the southwest corner of the block, as run 24's abstract
gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - edge
     - pins
     - layer
     - position
   * - north
     - ``ahb0_*`` to ``ahb3_*``, 178 pins each
     - met2
     - port 0 at x 84.9 to 492.0, port 1 at 600.1 to 1007.2, port 2 at
       1115.3 to 1522.4, port 3 at 1563.8 to 2035.3
   * - west
     - ``clk``
     - met3
     - y 30.9, beside the southwest corner
   * - west
     - ``rst_n``
     - met3
     - y 50.7
   * - west
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``scan_out``
     - met3
     - y 953.0 to 991.8
   * - west
     - ``apb_*`` (82 pins), ``pclk``, ``presetn``
     - met3
     - y 1032.6 to 2022.0, ``pclk`` at 1159.1 and ``presetn`` at 1161.1
   * - east
     - ``axi_*``, 274 pins
     - met3
     - y 1187.6 to 1744.5
   * - west and east
     - ``VDD``, ``VSS``
     - met5
     - the strap ends, see Power

The slice routes its signals on met1 to met4 and uses met5 for its grid
alone. The abstract obstructs met1 to met4 over the whole block and met5
carries the slice's straps, so the chip should route no signal over it.


Clocks
======

``clk`` is the clock root of the slice's tree. Its pin is on the west edge
30.9 um above the southwest corner, so the chip's clock should reach it
from that corner. ``pclk`` is asynchronous to ``clk`` and enters on the
west edge with the APB pins, and its tree is small (70 flops).

The port budgets (6.0 ns for AHB, 4.5 ns for AXI4, 16 ns for APB, in and
out) count from the mean clock arrival at the slice's registers. So that
the slice's port registers are clocked together with the registers at the
other end of the buses, the chip's tree must treat the slice's clock pin as
a sink with that insertion delay and reach it earlier than those registers
by the mean arrival. The Liberty models carry the slice's own tree in their
arcs, so the chip's timing sees the delay in any case.

.. list-table:: Clock arrival inside the slice (ns, from the pin)
   :header-rows: 1

   * - corner
     - ``clk`` earliest to latest, run 69
     - ``clk`` skew, run 69
     - ``clk`` mean, run 24
     - ``pclk`` mean, run 24
     - ``pclk`` earliest to latest, run 24
   * - ss_100C_1v60
     - 2.635 to 3.820
     - 1.003
     - 4.157
     - 1.001
     - 0.982 to 1.069
   * - tt_025C_1v80
     - 1.503 to 2.118
     - 0.514
     - 2.324
     - 0.568
     - 0.556 to 0.609
   * - ff_n40C_1v95
     - 1.001 to 1.372
     - 0.306
     - 1.512
     - 0.385
     - 0.377 to 0.414

All figures are from ``make check-clocks`` with each corner's own SPEF.
The means and the ``pclk`` figures are run 24's, on an older tree whose
latest ``clk`` sink arrived at 6.137 ns at ss. The specification allows
3.5 ns of insertion and 0.7 ns of skew, and run 69 misses both. Its twelve
macro clock pins also spread over 0.623 ns at ss (0.335 ns at tt,
0.189 ns at ff) against the 0.15 ns that the specification plans.


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are asserted asynchronously and released through the slice's own
two-stage synchronisers, and either may be applied alone, so the chip needs
no timing of its own on them.

The normal order is to assert both, release them in any order, and let
the cores start after the sweep. ``rst_n`` discards the cache, dirty
lines included. A reset of the ``clk`` domain alone loses each store
that has not been written back. Software that needs the data must flush
it before the reset, by reading enough other lines to evict it.
``presetn`` alone changes no setting and does not disturb the cache.

While the slice is in reset, its AXI valids are low and ``axi_rready`` and
``axi_bready`` are low. After the reset it accepts and drops every
response whose ID names no waiting entry. Two cases need the memory
controller's help when ``rst_n`` is applied alone:

* A write burst that is open when ``rst_n`` asserts is never finished, so
  the controller waits for W beats that will not come. The controller's
  port must be reset with the slice, or the slice must be idle on AXI
  (no outstanding writes) before ``rst_n`` is asserted alone.
* The slice sends no transaction until the sweep has ended, about
  260 cycles (3.1 us) after the release, and then reuses the IDs 0 to
  ``LB_ENTRIES`` - 1. A response to an old transaction that arrives after
  a new one has taken its ID is taken as the new one's response. The
  controller must return every response within that time, or be reset
  with the slice.


AHB connection
==============

The slice samples ``ahbN_hready`` as the bus ready and drives
``ahbN_hreadyout`` for its own data phases, as AHB-Lite expects. It
differs in one point: ``hreadyout`` is low from the assertion of
``rst_n`` until the tag sweep ends, about 260 cycles after the release
(the Catmint-L2 port interface gives the window). An address phase that a
core's bus completes during ``rst_n`` or at the first or second rising
edge that samples ``rst_n`` high (its synchroniser's tail) is lost, and
its data phase completes after the sweep with OKAY and zero read data.
The chip must therefore either keep the cores off the slices until the
sweep has ended, or route each slice's ``hreadyout`` to the core as its
``hready`` from reset on, so that the first address phase is held and
accepted after the sweep.

A locked sequence stops the other three ports of the slice until it ends.
Two cores whose locked sequences span two slices in opposite order
deadlock, each holding one slice. Locked sequences should stay within one
16-byte line, or the chip must allow only one locked sequence at a time.


Scan
====

Every flop of the slice is a scan flop on one of nine chains. Chain ``K``
runs from ``scan_in[K]`` to ``scan_out[K]``, and each ``scan_out`` is
driven from the last flop of its chain, so it toggles in functional use
too. The SRAM macros are not in the chains, and their contents are
undefined after a scan test.

.. list-table:: Chains of run 69
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - 0 to 7
     - ``clk``
     - 1,234 or 1,235
   * - 8
     - ``pclk``
     - 70

For shifting, the tester sets ``scan_mode`` and ``scan_en`` high, holds
``rst_n`` and ``presetn`` high, and runs both clocks at 20 MHz (50 ns).
``scan_mode`` holds every clock gate open and bypasses both reset
synchronisers, so a reset pulse during a test clears the chains at once.
The tester drives ``scan_in`` and samples ``scan_out`` with 20 ns of its
own on each side of the shift cycle, and changes ``scan_en`` and
``scan_mode`` no later than 2 ns after a clock edge. A load or unload of
the longest chain takes 1,235 shift cycles, 61.8 us. For capture,
``scan_en`` falls while ``scan_mode`` stays high. In functional use both
are held low.


Power
=====

The supply nets are ``VDD`` and ``VSS``. The slice's grid has met1 rails
under the rows, upright met4 straps at a pitch of 434.24 um for each net
and met5 straps across the whole core, also over the macros, whose met4
supply rings join the met5 straps above them. The met5 straps are 1.6 um
wide and alternate between the nets every 13.6 um:

.. list-table:: met5 straps, run 24
   :header-rows: 1

   * - net
     - strap centres (y, um)
     - straps
   * - ``VDD``
     - 38.08 + 27.2 k, for k = 0 to 74, and 18.70
     - 76
   * - ``VSS``
     - 24.48 + 27.2 k, for k = 0 to 74
     - 75

On run 24's layout each strap runs from x 10.12 to 3076.02 um, the edges
of the core, except the ``VDD`` strap at y 18.70, which starts at
x 864.23. Met5 is the top layer on both sides of the boundary, so the
chip's grid cannot cross the slice. Its met5 straps must instead end on
the slice's strap ends, in line with them, at both the west and the east
edge, and they must reach in over the slice's 10.12 um margin, where the
slice has no met5. That gives 151 feed points for ``VDD`` (the short strap
is fed from the east only) and 150 for ``VSS``. The abstract shows every
strap at its full length as pin, but only the ends are reachable.

Sign-off's IR check feeds each rail at these points and nowhere else. On
run 69 it reads a static drop of 0.74% on ``VDD`` and 0.74% on ``VSS`` at
the workload's power at tt (168 mW, with each macro at the specification's
6 mW, so an estimate). The drop in millivolts, its worst point and the
current at the feed points are run 24's, at 161 mW, where each rail
carried 89.4 mA.

.. list-table:: Static drop and current at the feed points, run 24, tt
   :header-rows: 1

   * - rail
     - drop
     - worst at
     - west edge
     - east edge
   * - ``VDD``
     - 8.57 mV
     - tag macro copy 0, x 1432, y 1617
     - 42.7 mA, 0.41 to 0.69 mA a point
     - 46.8 mA, 0.25 to 3.65 mA a point
   * - ``VSS``
     - 8.85 mV
     - tag macro copy 0, x 1432, y 1617
     - 42.9 mA, 0.39 to 0.75 mA a point
     - 46.6 mA, 0.26 to 3.58 mA a point

The specification allows 3% per rail inside the slice. The chip's own drop
to the strap ends adds to this figure and must fit its share of the chip's
budget. On run 24's database a trial with the west ends alone read 1.41%
on ``VDD`` and 1.39% on ``VSS``, worst at the easternmost data macros.
The six east points that carry more than 2 mA (y 228 to 256 and 949 to
977) are the strap ends nearest the east supply rings of the two
easternmost data macros, which draw most of their current from that edge.
The table and the trial are from ``signoff run --only ir`` on run 24's
database, whose met4 straps stood at 54.28 um for each net and whose LVS
found ``VDD`` shorted to ``VSS`` through the router's faults.


Registers
=========

Each slice has its own APB slave and therefore its own ``psel``. The slave
decodes 12 address bits, so the chip's APB decoder gives each slice a
4 KB window. Every register is in the ``clk`` domain and reset by ``rst_n``
only, and an access during the tag sweep completes with ``apb_pslverr``.
The fields and their reset values are given in the Catmint-L2 port
interface, section Registers.

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - offset
     - register
     - access
     - use
   * - 0x000
     - CTRL
     - RW
     - scrub enable
   * - 0x004
     - SCRUB_INTERVAL
     - RW
     - cycles between scrub steps
   * - 0x008
     - STATUS
     - RO
     - sweep busy, error valid
   * - 0x00C
     - SCRUB_PASSES
     - RO, write clears
     - completed scrub passes
   * - 0x010
     - ERR_STATUS
     - RW1C
     - first AXI error: valid, response, direction
   * - 0x014
     - ERR_ADDR
     - RO
     - address of that error
   * - 0x020 to 0x040
     - CORR_COUNT[0] to [8]
     - RO, write clears
     - outvoted words on each macro

Other offsets answer with ``apb_pslverr``. ``apb_irq`` is the slice's
error interrupt, a level on ``pclk`` that follows ERR_STATUS.valid, so the
chip's interrupt controller takes one line from each slice.


Hand-off views
==============

``make handoff`` builds every view from the final database into the
build's ``handoff`` folder.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``catmint_l2.gds``
     - the routed layout with the macros' layout merged in
   * - ``catmint_l2.lef``
     - the abstract: outline, signal pins, supply straps as pins, and
       obstructions on met1 to met4
   * - ``catmint_l2.v``, ``catmint_l2_power.v``
     - the final netlist with the scan chains, without and with supply
       connections
   * - ``catmint_l2_<corner>.lib``
     - a timing model of the slice in ``func`` mode at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95, each written in a session of its
       own with its corner's SPEF and with no source latency
   * - ``catmint_l2_<corner>.spef``
     - parasitics of the routed slice at each corner: the kit's maximum
       RC rules at ss, nominal at tt and minimum at ff
   * - ``catmint_l2_func.sdc``, ``catmint_l2_shift.sdc``
     - the constraints of each mode as sign-off reads them, with scan
       held by case analysis and the port budgets referred to a register
       clock pin inside the slice

The SPEFs of run 24 hold 1,472.0, 1,337.8 and 1,185.6 pF of wire
capacitance at ss, tt and ff.
The SDCs name pins inside the slice, so they serve flat timing of the
slice's netlist with its SPEF. The chip's own timing takes the Liberty
models.

The SRAM macros have a typical-only timing view. Every timing figure that
passes through a macro, including those in the Liberty models, is an
estimate taken with a 10% derate.


Known limits
============

Engineering model
-----------------

The engineering model is ``catmint_l2``. Its views are built on run 69's
layout, which is fit for trials of the chip's floorplan, pin planning,
power grid and timing set-up, but not for the chip's sign-off. The figures
are those of the whole ``make signoff`` at commit e782fc4 and of
``make check-clocks`` on the same layout:

.. list-table:: Engineering model, run 69
   :header-rows: 1

   * - item
     - limit
     - run 69
   * - detailed routing
     - clean
     - no violations after 12 passes and after each of three diode rounds
   * - DRC, LVS
     - clean
     - the kit's deck and LVS pass
   * - antennas
     - clean
     - 28 nets over the rule
   * - setup slack at ss, 12.0 ns period
     - 0 or more
     - -0.530 ns, 48 of 28,806 endpoints (estimate)
   * - hold slack at ss and ff, 40 ps uncertainty
     - 0 or more
     - +0.015 ns at worst, at ff (estimate)
   * - transition
     - 1.5 ns
     - 311 pins over at ss, 23 at tt
   * - capacitance
     - each pin's limit
     - 15 pins over at ss, 6 at tt, 1 at ff
   * - clock-pin slew at tt
     - 150 ps
     - 3 pins over, 299.8 ps at worst
   * - clock insertion and skew at ss
     - 3.5 ns and 0.7 ns
     - 3.820 ns and 1.003 ns
   * - skew among the macro clock pins at ss
     - about 0.15 ns
     - 0.623 ns (estimate)
   * - static drop per rail
     - 3%
     - 0.74% (estimate)

Because setup and the clock tree miss their limits on run 69, the arcs of
its Liberty models are not final, and chip timing on them is a trial.

These limits of the design hold for both models:

* One upset in the S2 address register sends an access to the wrong word
  of all three copies, because a voter in S2 does not fit its timing.
* The S2 way select has less wire budget than the plan gave it (design
  review finding C1). Data copy 0 is mirrored to shorten its address
  wires. On run 69's layout the way bit of every data macro misses setup
  by 0.084 to 0.343 ns at ss (an estimate), because the data macros'
  clocks arrive about 0.6 ns before the tag macros'.
* Locked sequences that span two slices can deadlock, and the IDs reused
  after ``rst_n`` alone need the memory controller's help, as above.
* Upsets were injected into the SRAM models and, outside the sign-off's
  own bench runs, into one copy of line buffer entries 0 to 7 and of every
  triplicated register (``make upset-sim``).
* Scan capture (``scan_mode`` high, ``scan_en`` low) is neither a timed
  mode nor simulated. Only shift is checked.
* Three via4 cuts that join the east supply rings of the easternmost data
  macros to the met5 straps carry 2.9 to 3.9 mA at tt in run 24's IR
  analysis (an estimate, with 6 mW a macro), against 2.49 mA that the
  kit's LEF allows a single cut at 90 C. Sign-off does not judge current
  density. In the same analysis no other via and no strap exceeds its
  limit.

Flight model
------------

The flight model is ``catmint_l2_flight``. It keeps the logic, pins,
outline and grid of the engineering model, and it is made from the
engineering model's layout by an ECO that adds hold buffers and resizes
cells. It is timed with 60 ps of hold uncertainty in place of 40 ps and a
transition limit of 1.0 ns in place of 1.5 ns, and it will be delivered
under its own name with the same set of views. Its figures come from
run 71, the ECO on run 62's routed layout (commits ec625fb and 4402b68,
``make signoff-flight`` and ``check-flight``). No flight ECO has run to
the end on run 69's layout.

.. list-table:: Flight model, run 71
   :header-rows: 1

   * - item
     - limit
     - run 71
   * - setup slack at ss, 12.0 ns period
     - 0 or more
     - -5.789 ns, 160 endpoints, against -3.086 ns on its base (estimate)
   * - hold slack at ss and ff, 60 ps uncertainty
     - 0 or more
     - passes at ss and ff (estimate)
   * - transition
     - 1.0 ns
     - 1,498 pins over at ss, 38 over their capacitance limit
   * - clock insertion and skew at ss
     - 3.5 ns and 0.7 ns
     - not recorded; no clock net changed from run 62's tree, for which
       ``make check-clocks`` reads 3.788 ns and 0.961 ns
   * - cells added or resized by the ECO
     - 4% of the instances, hold buffers under 8% of cell area
     - 3.33% of the cells changed, hold buffers 0.27% of the cell area
   * - largest move of a base cell
     - 10 um
     - 9.91 um
   * - routing, DRC, LVS
     - clean
     - routing, DRC and LVS pass
   * - antennas
     - clean
     - 78 nets over the rule
   * - static drop per rail
     - 3%
     - not recorded
