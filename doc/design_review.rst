========================
Catmint-L2 design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. They worked cases through it and reported the
faults they could show. A second review worked single upsets and synthesis
through the fault-tolerance design. The plan in the Catmint-L2 specification carries
every fix below. Runs are named by their testbench argument, and models by
``make model``.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A store to clean X waits in an entry; a miss to Y in the same set
       picks X as victim without a writeback, so the store is lost or lands
       in Y
     - high
     - fill entry reserves its victim slot; lookups of a reserved slot
       replay; a victim with a pending store is dirty
     - ``+test=collide`` (store to the victim of a pending miss), pipeline model
   * - O2
     - Two outstanding misses to one set both pick way 0; the second fill
       overwrites a dirty line
     - high
     - one fill in flight per set; later misses replay until its tag is
       written
     - ``+test=collide`` (two and four misses to one set), ``+test=miss_evict``, both models
   * - O3
     - Counters on ``pclk`` miss the second of two upsets seen 12 ns apart
     - medium
     - every register on ``clk``, reached through one handshake
     - ``+test=apb_counters``
   * - O4
     - Speculative reads of unwritten lines count power-up contents
     - medium
     - count only lookups that hit and scrubs of valid lines; tags swept
       after reset
     - ``+test=apb_counters`` (zero without upsets), ``+test=random`` on
       the netlist from random macro contents
   * - O5
     - A 64-bit INCR4 at 0x1000 puts two beats in another slice, which sees
       a SEQ first
     - medium
     - every beat accepted by its own address; streaming within a line
     - ``+test=workload`` (INCR, INCR4, WRAP4 from either beat)
   * - L1
     - Four stores to one set before any fill returns pick one victim;
       choosing at install time deadlocks a full line buffer
     - high
     - one fill per set; fill and eviction entries taken together or not
       at all
     - ``+test=lb_full``, message model
   * - L2
     - A store to X merges after X's writeback left, or a read of X passes
       the writeback on AXI
     - high
     - lookups of a line held by an eviction replay until its write
       response; evictions wait for store entries
     - ``+test=collide`` (reads returned ahead of writes), message model
   * - L3
     - Power-up tags vote valid and dirty, and the first misses write back
       garbage
     - high
     - 256-cycle tag sweep after ``rst_n``; ``rst_n`` discards the cache
     - ``+test=reset_clk``, ``+test=random`` from random contents
   * - L4
     - SLVERR on a writeback or fill has no outcome, and a failed fill
       would install undefined data as dirty
     - high
     - failed fill never installed, waiting read gets ERROR; merged bytes
       written back under WSTRB; sticky first error raises ``apb_irq``
     - ``+test=axi_error``
   * - L5
     - A store to beat 0 every 8 cycles cancels every rewrite of an upset
       in beat 1
     - medium
     - a store cancels the rewrite only for its bytes
     - ``+test=scrub``
   * - O-a
     - A fill of the scrubbed slot with another line is missed by a watch
       on the line alone
     - medium
     - the interlock watches the slot and the line
     - ``+test=scrub``
   * - O-b
     - ``presetn`` resets settings held on ``pclk``
     - low
     - every register on ``clk``, reset by ``rst_n`` only
     - ``+test=reset_apb``
   * - L-a
     - An address phase in the reset synchroniser's tail has no outcome
     - medium
     - held while ``hreadyout`` is low, accepted in the first cycle after
       the sweep
     - ``+test=reset_clk``
   * - L-b
     - AXI responses outstanding across ``rst_n`` alone reach freed
       entries
     - medium
     - responses with no waiting entry are accepted and dropped; ID reuse
       is an integration note
     - ``+test=reset_clk``
   * - L-c
     - One upset in the S2 address sends an access to the wrong word of
       all three copies
     - medium
     - none: a voter in S2 does not fit its margin; listed as a weakness
     - none
   * - B1
     - Clock insertion 3.6 to 3.9 ns with the line buffer 2.9 to 3.4 mm
       from the pin
     - high
     - logic in an L along the west and north edges, line buffer within
       about 1.3 mm
     - clock tree run record in ``runs/``, clock tree skew script
   * - B2
     - The flight ECO cannot repair every net between 1.0 and 1.5 ns
       within 4% of instances
     - high
     - base flow repairs transitions to 1.0 ns and hold to a correlated
       margin; whitespace at register clusters
     - flight ECO run record in ``runs/`` (changed and moved cells), its
       sign-off
   * - B3
     - 0.7 ns of skew between tag and data macro clocks fails S2 by up to
       0.35 ns
     - medium
     - twelve macro clock pins on one subtree, within 0.15 ns
     - clock tree skew script (macro figure), S2 paths in sign-off timing
   * - B4
     - 3.0 x 2.0 mm gives 44.3%, not 46%
     - medium
     - core 2.95 x 1.96 mm, sized again from the first synthesis
     - utilization script in CI
   * - B5
     - same as O3
     - medium
     - as O3
     - as O3
   * - B-a
     - Data macro control and address pins lie on the side face, not the
       pin edge
     - low
     - side faces within 185 um of the pin edge; set bits through the
       gaps between columns
     - floorplan run record in ``runs/``
   * - B-b
     - 210 to 350 nets at the data channel's mouth against about 470
       tracks
     - medium
     - only the voted beat crosses the mouth; channel density at most 60%
     - global routing overflow in the routing run record in ``runs/``

Fault-tolerance review
======================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A store to clean X sits in a store entry (or S2, S3) when a miss
       picks X as victim; X is dropped clean
     - high
     - a victim with a pending store is dirty; its eviction waits for the
       store entries
     - ``+test=collide`` (store to the victim of a pending miss); the pipeline model found no trace with the store-entry term removed, so it covers the reserved-slot replay only
   * - F2
     - A fill writes the victim slot before the eviction has read both
       beats; Y's data is written back to X
     - high
     - the fill writes its slot only after the eviction holds both old
       beats
     - ``+test=collide`` (zero-latency memory, busy ports); the pipeline model found no trace with the rule removed, so it does not cover this case
   * - F3
     - Another port's store splits a locked read-modify-write; stopping
       every requester would stall a locked miss
     - high
     - a lock stops only the other ports; fills, evictions, store writes
       and scrub go on
     - ``+test=lock``, pipeline model
   * - F4
     - One upset in a single store or eviction data register reaches all
       three copies or the bus
     - high
     - port write data, S3 beat into the line buffer and AXI write data
       triplicated; AXI data voted after its registers
     - copy count script on the synthesized netlist; ``+test=upset_registers`` (one copy of every triplicated register) and ``+test=upset_entries`` (one copy of line buffer entries), both from the testbench's upset wrapper (``make upset-sim``)
   * - F5
     - Synthesis merges registers with equal inputs and removes the
       redundancy
     - high
     - copies are kept module instances
     - copy count script on the synthesized netlist
   * - F6
     - An upset in an invalid entry's tag is never repaired; a partial
       sweep leaves power-up tag bits
     - medium
     - the scrub reads every tag word; the sweep writes whole words
     - ``+test=scrub``, ``+test=random``

Review of the later changes
===========================

The architecture changes made after the first two reviews were worked
through in the same way. They are the line buffer's read ports and its S2
line compare, the registered AXI picks, the line buffer held whole in the
west column with the wider channels and the centred tag row, full scan, and
the way-1 compare built from kit cells. Two faults could be shown. The fix
of C2 is in the floorplan, and so is that of C1, whose S2 paths still wait for a routed layout. C3 came
from the first routed layouts; its first step is in the floorplan and the
rest is open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Address bit 1 of the data macros lies 85.7 um from each macro's
       west edge (x 962.6, 1705.9 and 2448.4 um), so the six pins centre on
       x 1706 um, while tag copy 1's way-1 bits lie at x 1930 to 2060 um and
       each voter takes two copies from 540 um away. Tag copy 0 to data
       copy 0 low is 0.54 mm into the voter and 2.0 mm on through the gap
       at x 1590 um, where the budget has 1.6 mm, so its 0.75 to 1.25 ns
       margin becomes -0.7 to +0.1 ns. Runs 11 and 13 give -0.27 and
       -0.29 ns with ideal clocks, before the measured 0.24 ns of macro
       skew.
     - high
     - Mirror data copy 0 (MY above, R180 below), which puts its address
       bit 1 at x 1474 um, 85.7 um from a gap like the other five, and
       keeps every leg under 1.5 mm. Rewrite the S2 budget with the voter
       wires and the real pin positions. It then leaves about 0.1 to
       0.8 ns with 0.15 ns of macro skew, so the macro subtree must reach
       that figure. Copy 0's longest S3 vote wire grows from 0.74 to
       1.12 mm, which S3's margin covers.
     - mirror made in the floorplan from run 48 (commit 9b0425d) and held by
       check_floorplan; open: the S2 paths in sign-off timing on a routed
       layout
   * - C2
     - Holding every cell of ``l2_line_buffer`` in the west column puts
       the three write registers west of the data channel's mouth, so
       their 192 outputs cross it with the 24 mask bits instead of one
       64-bit beat. The plan counts about 410 nets there against about
       470 tracks (87%), where B-b allowed 60%, and runs 12 and 14 still
       overflow in the lane beside the upper data row, just north of that
       mouth. The channel table still shows the write registers in the
       data channel, and the read ports alone return about 230 nets, not
       150.
     - high
     - Leave the write register copies (``g_write_copy``) out of the line
       buffer group, so that each is placed in the data channel beside its
       own macro copy. Only the 64-bit write beat and its load then cross,
       about 280 nets (60%). The load is decoded from the S1 grant, which
       already reaches the line buffer late, so its path must be checked
       after the move.
     - run 19: the overflow of the estimate at placement fell from 34,323
       to 22,956 and WNS went from -0.257 to -0.229 ns; the global routing
       stage on it is in the run table
   * - C3
     - The line buffer holds 25,821 of the 33,506 cells, and its nets (the
       write beats broadcast to every entry copy, the read multiplexers,
       and the buffers that repair puts on both) make up most of the
       slice's wire, all of it inside the west column. With the platform's
       20% reserve the global route showed no overflow but put 4.87 of
       7.16 m on met1 and met2, and the detailed router left 69,643
       violations after two passes (run 24). Under a reserve that leaves
       met1 and met2 room for pin access, the column's demand equals the
       capacity of met1 to met4 over it.
     - high
     - First step, made: one capacity model from the placement estimate
       to the last global route, now the flat-block reserve (0.45, 0.35,
       0.1 and 0.1 on met1 to met4), and the region taken up to the north
       edge at a placement density of 0.32 (runs 30 to 46). The
       60-iteration global route still keeps 1,424 overflow in the column
       (runs 46 and 47), where every entry copy is spread over the whole
       column, so that each entry's enables, voted control and gated clock
       run its full height. The global placer cannot be made to keep the
       entries compact: regions per entry or of several boxes make it
       diverge, and it reads neither instance padding nor a seeded start
       (runs 31, 32, 41, 43 and 47). A detailed-routing probe on run 47's
       route cleared every overflowing edge but one net that the route led
       across ``u_data.u_copy0_hi``. Open: a route without overflow at that
       corner, with the repair on it, or a macro field that leaves the
       line buffer a wider column, or entries placed as blocks of their own
       (a hardened entry or a partition with its own floorplan), or fewer
       write sources or read ports into the entries, each to be reviewed
       before it is made.
     - runs 30 to 37 and the routing probe on run 37's placement (record
       ``30_routability.rst``), runs 44 to 46 (``44_reserve.rst``), run 47
       and its trials (``47_structure.rst``)
