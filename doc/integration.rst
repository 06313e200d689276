=============================
Catmint-L2 integration notes
=============================

The chip carries four Catmint-L2 slices. Each slice has one AHB-Lite port
for each of the four cores, one AXI4 master to the memory controller and
one APB slave for its control registers. These notes say what the chip
must provide around a slice. The ports themselves are specified in
the Catmint-L2 port interface.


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


AHB connection
==============

The slice samples ``ahbN_hready`` as the bus ready and drives
``ahbN_hreadyout`` for its own data phases, as AHB-Lite expects. It
differs in one point: ``hreadyout`` is low from the assertion of
``rst_n`` until the tag sweep ends, about 260 cycles after the release
(the Catmint-L2 port interface gives the window). An address phase that a core's
bus completes during ``rst_n`` or its two-cycle synchroniser tail is lost,
and its data phase completes after the sweep with OKAY and zero read data.
The chip must therefore either keep the cores off the slices until the
sweep has ended, or route each slice's ``hreadyout`` to the core as its
``hready`` from reset on, so that the first address phase is held and
accepted after the sweep.

A locked sequence stops the other three ports of the slice until it ends.
Two cores whose locked sequences span two slices in opposite order
deadlock, each holding one slice. Locked sequences should stay within one
16-byte line, or the chip must allow only one locked sequence at a time.


Resets
======

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
Both are asserted asynchronously and released through the slice's own
synchronisers, and either may be applied alone.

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


Clocks
======

``clk`` enters at the southwest corner, beside the chip's clock root, and
``rst_n`` beside it on the west edge. The slice's tree has up to 3.5 ns of
insertion delay and 0.7 ns of skew. Its port budgets (6.0 ns for AHB,
4.5 ns for AXI4, 16 ns for APB, in and out) count from the mean clock
arrival at the slice's port registers, so the chip's clock tree must
deliver ``clk`` to the slice with the insertion delay of the blocks at
the other end of those buses taken into account. ``pclk`` is asynchronous
to ``clk`` and enters on the west edge with the APB pins.


Scan
====

The slice has nine chains. Chains 0 to 7 are on ``clk`` and chain 8 on
``pclk``, so no chain crosses a clock domain. ``scan_mode`` holds every
clock gate open and bypasses both reset synchronisers, and ``scan_en``
selects shifting. In ``shift`` mode both clocks run at 20 MHz. The SRAM
macros are not in the chains, and their contents are undefined after a
scan test. The scan pins are on the west edge.


Power
=====

The supply nets are ``VPWR`` and ``VGND``. Their pins are the ends of the
horizontal met5 straps on the west and east edges, at a pitch of
153.6 um, and the chip's grid connects to them there. The slice uses
met1 to met4 for signals and met4 and met5 for its grid. Its static IR
drop stays under 3% per rail, measured from these pins with each macro
drawing 6 mW. The chip's drop to the pins adds to that, and the chip
grid must hold its share of the chip's total budget.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - north
     - the four AHB ports, port 0 westmost, over the western two thirds
   * - east
     - AXI4, above the macro field
   * - west
     - ``rst_n``, scan, APB with ``pclk`` and ``presetn``
   * - southwest corner
     - ``clk``


Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - the routed layout with the macros' layout merged in
   * - LEF
     - the abstract: outline, pins, supply pins and obstructions on met1
       to met4
   * - Liberty
     - a timing model of the slice at the slow, typical and fast corners
   * - netlist
     - the final Verilog netlist with scan chains and power connections
   * - SPEF
     - parasitics of the routed slice at each corner
   * - SDC
     - the ``func`` and ``shift`` constraints, with the port budgets

The SRAM macros have a typical-only timing view. Every timing figure that
passes through a macro, including those in the Liberty model, is an
estimate taken with a 10% derate.
