==========================
Catmint-L2 port interface
==========================

This is what the slice shows at its pins: four AHB-Lite slaves, one AXI4
master, one APB slave and its registers. It is written so that a
self-checking testbench can be built from it alone. The design behind the
ports is specified in the Catmint-L2 specification.

A cycle is one ``clk`` period (12.0 ns) unless ``pclk`` is named. For an
AHB transfer, edge 0 is the rising ``clk`` edge that ends its address
phase, and "completes at edge n" means that ``hreadyout`` is high in the
cycle that ends at edge n. The slice is *ready* once the tag sweep after
``rst_n`` has finished. Every number that a testbench needs is given once,
in the section where it applies.


Ports
=====

The module is ``catmint_l2`` with one parameter, ``LB_ENTRIES`` (line
buffer entries, default 11, 8 to 16 allowed). It bounds the outstanding
AXI transactions and sets the range of the AXI IDs.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - signal
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - main clock, 83.3 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` domain, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - test mode (clock gates open, reset synchronisers bypassed); 0 in
       functional use
   * - ``scan_in``
     - in
     - 9
     - chain inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - chain outputs; 0 in the RTL, where no chain is stitched

AHB-Lite slaves
---------------

Ports ``ahb0_`` to ``ahb3_`` are identical. Each connects to one core.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - function
   * - ``ahbN_hsel``
     - in
     - 1
     - slave select
   * - ``ahbN_haddr``
     - in
     - 32
     - byte address
   * - ``ahbN_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ
   * - ``ahbN_hwrite``
     - in
     - 1
     - 1 for a write
   * - ``ahbN_hsize``
     - in
     - 3
     - 0 to 3 supported (8 to 64 bits)
   * - ``ahbN_hburst``
     - in
     - 3
     - used only to recognise an incrementing burst for streaming
   * - ``ahbN_hprot``
     - in
     - 4
     - no effect on the slice's behaviour
   * - ``ahbN_hmastlock``
     - in
     - 1
     - locked sequence
   * - ``ahbN_hready``
     - in
     - 1
     - the bus ready; an address phase completes when it is high
   * - ``ahbN_hwdata``
     - in
     - 64
     - write data, byte lane i on bits 8i+7:8i (little endian)
   * - ``ahbN_hrdata``
     - out
     - 64
     - read data, the whole doubleword at ``haddr[31:3]``
   * - ``ahbN_hreadyout``
     - out
     - 1
     - the slave's ready
   * - ``ahbN_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

AXI4 master
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - channel
     - slice drives
     - slice receives
   * - AW
     - ``axi_awid[3:0]``, ``axi_awaddr[31:0]``, ``axi_awlen[7:0]``,
       ``axi_awsize[2:0]``, ``axi_awburst[1:0]``, ``axi_awlock``,
       ``axi_awcache[3:0]``, ``axi_awprot[2:0]``, ``axi_awvalid``
     - ``axi_awready``
   * - W
     - ``axi_wdata[63:0]``, ``axi_wstrb[7:0]``, ``axi_wlast``,
       ``axi_wvalid``
     - ``axi_wready``
   * - B
     - ``axi_bready``
     - ``axi_bid[3:0]``, ``axi_bresp[1:0]``, ``axi_bvalid``
   * - AR
     - ``axi_arid[3:0]``, ``axi_araddr[31:0]``, ``axi_arlen[7:0]``,
       ``axi_arsize[2:0]``, ``axi_arburst[1:0]``, ``axi_arlock``,
       ``axi_arcache[3:0]``, ``axi_arprot[2:0]``, ``axi_arvalid``
     - ``axi_arready``
   * - R
     - ``axi_rready``
     - ``axi_rid[3:0]``, ``axi_rdata[63:0]``, ``axi_rresp[1:0]``,
       ``axi_rlast``, ``axi_rvalid``

APB slave
---------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - signal
     - dir
     - width
     - function
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - memory error interrupt, level, on ``pclk``

Every control output (``hreadyout``, ``hresp``, the AXI valids and
readies, ``apb_pready``, ``apb_pslverr``, ``apb_irq``) is 0 or 1, never
unknown, from the assertion of its domain's reset on.


AHB-Lite ports
==============

Transfers
---------

An address phase is accepted at a rising edge where ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and
transfers with ``hsel`` low, get a zero-wait OKAY. When a port has no data
phase open, ``hreadyout`` is high (once the slice is ready).

Sizes 0 to 3 are served. Address bits below the size are ignored, so a
misaligned transfer acts on the aligned unit that contains it. ``hrdata``
carries the whole doubleword, and only the bytes of the transfer's size
change through a write. A transfer with ``hsize`` of 4 or more gets ERROR
and has no effect.

The ERROR response takes two cycles: ``hresp`` high with ``hreadyout``
low, then both high. A transfer with an unsupported size completes with
ERROR at edge 2. A read whose fill fails completes with ERROR when the
fill's last response has arrived. Writes get ERROR only for their size.

Reads
-----

A read that hits completes at edge 5 when no other request is granted
ahead of it. Each request granted ahead of it adds one edge. The slice
grants its own fills, evictions and store writes ahead of the ports, and
the ports in round robin: after port n is granted, port n+1 (modulo 4)
comes first. After ``rst_n``, port 0 comes first.

A read that misses completes once the line's data has arrived from
memory, and may be served from the line buffer before the line is
installed. Its latency
depends on the memory, and the testbench must not assume one.

A read that is NONSEQ or SEQ, with ``hburst`` of INCR, INCR4, INCR8 or
INCR16, ``hsize`` 3 and ``haddr[3]`` 0 streams. If the next address phase
of that port is accepted at the edge where the read completes and is a SEQ
read of size 3 to ``haddr`` + 8, it completes one edge later. Any other
next transfer, BUSY included, is served on its own, and so is the SEQ
when the lookup of beat 1 missed or was delayed by another request. A
burst that crosses a 16-byte line boundary moves to another slice, so in
this slice a burst streams at most two beats. Wrapping bursts are served
beat by beat.

Writes
------

``hwdata`` is sampled at edge 1, the end of the first data-phase cycle. A
write completes once its bytes are merged into the line buffer, at edge 6
when no other request is granted ahead of it, and later when it must wait
(a full line buffer, a line under eviction, the victim of a pending miss,
a set with a fill in flight). A write that misses completes without
waiting for memory. Writes are posted: an error on the memory side later
is reported through ``apb_irq`` and never on the port.

Locked transfers
----------------

A port's lock starts when it has a transfer accepted with ``hmastlock``
high. It ends at the first rising edge where that port's ``hready`` is
high and ``hmastlock`` is low, whatever ``htrans`` and ``hsel`` are, so
IDLE cycles with ``hmastlock`` high keep the lock. From the grant of the
first locked transfer until the lock ends, no transfer of another port is
granted. Those transfers wait with ``hreadyout`` low, and complete
afterwards. A transfer of another port is granted at the earliest in the
cycle after the edge at which the lock ends. A transfer of another port
with an unsupported size needs no grant and completes with ERROR at edge 2
during a lock as well. The slice's own work (fills, evictions, store
writes, scrub) goes on, and a locked transfer that misses completes. When
two ports start locked sequences together, the one granted first runs
first.


AXI4 master
===========

Every transaction moves one 16-byte line.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - field
     - value
   * - ``axi_arid``, ``axi_awid``
     - index of the line buffer entry, 0 to ``LB_ENTRIES`` - 1
   * - ``axi_araddr``, ``axi_awaddr``
     - line address, bits 3:0 zero; a writeback rebuilds bits 31:13 and
       5:4 from the tag word and bits 12:6 from the set
   * - ``axi_arlen``, ``axi_awlen``
     - 1 (two beats)
   * - ``axi_arsize``, ``axi_awsize``
     - 3 (8 bytes)
   * - ``axi_arburst``, ``axi_awburst``
     - INCR (2'b01)
   * - ``axi_arlock``, ``axi_awlock``
     - 0
   * - ``axi_arcache``, ``axi_awcache``
     - 4'b0011
   * - ``axi_arprot``, ``axi_awprot``
     - 3'b000
   * - ``axi_wstrb``
     - 8'hFF on both beats of an eviction; after a failed fill, only the
       bytes that stores had written (a beat without such bytes has 0)
   * - ``axi_wlast``
     - high on the second beat

Beat 0 carries bytes 0 to 7 of the line. A fill is a read, and an eviction
is a write. The slice keeps these rules, and a testbench can check them:

* at most ``LB_ENTRIES`` transactions are outstanding, with distinct IDs;
* at most one transaction per line address is outstanding, and a read of
  a line is sent only after the write response of any writeback of it;
* W beats follow the order of their AW addresses, and a transaction's two
  beats are consecutive (no beat of another transaction between them;
  ``axi_wvalid`` may fall between them); whether AW or its first W beat
  comes first is free;
* a valid stays high with its payload unchanged until its ready.

The slice picks the entry for each AR and AW one cycle before it sends the
request. For a read that misses with nothing granted ahead of it and no
earlier AR waiting, ``axi_arvalid`` is first high in the cycle that ends
at edge 7 (edge 0 ends the read's address phase). This delay is given for
throughput, and a testbench must not rely on it for ordering.

The slave may return responses of different IDs in any order, and may
interleave R beats of different IDs. ``axi_rready`` and ``axi_bready``
are high whenever ``rst_n`` and its synchroniser tail are over. A response
whose ID names no entry waiting for that channel is accepted and dropped.

RRESP or BRESP of SLVERR or DECERR is an error, and OKAY or EXOKAY is
success. A fill with an error on either beat is not installed, and every
read that waits on it completes with ERROR. A read of the line whose
address phase ended at least 8 cycles before the failing fill's last beat,
on a port not kept waiting by other requests, is such a read, except a read
of a beat that arrived without error no later than the edge after the
read's address phase ended, which completes with OKAY. A read whose
address phase ends after that beat starts a new fill, and in between the
order is free. If stores were merged into the failed fill, the slice then
writes the line with only those bytes' strobes set. A writeback with an
error loses its data. Either error is recorded
as described under ERR_STATUS.


APB port
========

Transfers
---------

The port is APB with ``pready`` and ``pslverr`` and without ``pstrb`` or
``pprot``. An access is passed into the ``clk`` domain and answered from
there. ``apb_pready`` rises after a few wait states. It is high for one
``pclk`` cycle, at most 8 ``pclk`` cycles after the setup phase.
``apb_pslverr`` is high with ``apb_pready`` when:

* the offset is not in the register map (a read then returns 0, and a
  write has no effect);
* the ``clk`` domain is in the tag sweep, and neither reads nor writes
  then have an effect; an access that arrives during ``rst_n`` or its tail
  completes this way, at once or after the tail, and has no effect.

Writes to read-only registers have no effect and no error.

Registers
---------

Every register is in the ``clk`` domain and is reset by ``rst_n`` only.
Unlisted bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - CTRL
     - RW
     - [0] ``scrub_enable``, reset 0
   * - 0x004
     - SCRUB_INTERVAL
     - RW
     - [15:0] cycles between scrub step starts, minus one; reset 0x00FF
   * - 0x008
     - STATUS
     - RO
     - [0] sweep busy (reads 0, since an access during the sweep fails);
       [1] copy of ERR_STATUS.valid
   * - 0x00C
     - SCRUB_PASSES
     - RO, write clears
     - [15:0] completed passes, saturating at 0xFFFF
   * - 0x010
     - ERR_STATUS
     - RW1C
     - [0] valid, write 1 to clear; [2:1] AXI response; [3] 1 writeback,
       0 fill; bits 3:1 and ERR_ADDR keep the last record when valid is
       cleared
   * - 0x014
     - ERR_ADDR
     - RO
     - [31:0] AXI address of the recorded error, reset 0
   * - 0x020 + 4i, i = 0..8
     - CORR_COUNT[i]
     - RO, write clears
     - [15:0] outvoted words seen on macro i, saturating at 0xFFFF

A write to SCRUB_PASSES or CORR_COUNT[i] clears it whatever the data. An
event in the same ``clk`` cycle as the clearing write is counted after the
clear, so the register then reads 1.

The first AXI error sets ERR_STATUS.valid and records its response,
direction and address. Further errors are not recorded while valid is
set. A fill records its first failing beat, and when a fill error and a
writeback error arrive in the same cycle, the fill's is recorded. Writing 1
to bit 0 clears valid. An error in the same ``clk`` cycle as the clear is
recorded, and valid stays set.

``apb_irq`` is ERR_STATUS.valid passed through a two-stage ``pclk``
synchroniser. It rises at most 3 ``pclk`` cycles after the failing
response beat is accepted on AXI, and falls at most 3 ``pclk`` cycles
after the clearing write completes.


Correction counters
===================

The macro index i of CORR_COUNT[i] is: 0 to 2 for tag copies 0 to 2, 3 and
4 for data copy 0 low and high word, 5 and 6 for copy 1, 7 and 8 for
copy 2. The low word holds bytes 0 to 3 of a beat.

A counter steps by one for each word of its macro that is read and
outvoted (differs in any bit from the majority) by:

* a lookup that hits: the tag word of the hit way, and the low and high
  words of the beat that it reads; the beat 1 lookup of a streaming read
  counts, whether or not the bus takes the beat;
* a scrub step: the tag word of its entry, valid or not, and, for a valid
  line, the low and high words of both beats.

Nothing else counts. Lookups that miss, evictions reading their line and
the reset sweep do not. The counters count observations, not upsets. An
upset read twice before the scrub rewrites it is counted twice, and a
lookup that hits counts each time it passes the pipeline, also when it
then has to wait and ask again. A testbench that checks a count therefore
reads each injected word once with a single uncontended read, or lets the
scrub find it.

Without injected upsets every counter stays 0, from any power-up contents
of the macros.


Scrub
=====

The scrub is off after ``rst_n``. Setting CTRL.scrub_enable starts a pass
at entry 0. The sweeper takes entries in the order set 0 way 0, set 0
way 1, set 1 way 0, up to set 127 way 1. A step reads the entry's tag
word and, if it is valid, both beats of the line. It then rewrites each
outvoted word into the outvoted copy only, and no other copy is written.
SCRUB_PASSES steps when the step of entry 255 ends, and the next pass
starts at entry 0. Clearing scrub_enable stops the sweeper after the step
in progress, and setting it again starts a new pass at entry 0. A new
SCRUB_INTERVAL applies from the next step.

A step starts SCRUB_INTERVAL + 1 cycles after the previous step has
ended, or later when the macros are busy. With no port traffic, a pass
takes at most 256 x (SCRUB_INTERVAL + 17) cycles. Port
traffic slows the scrub, which uses slots that no one else wants, but
cannot stop it, because a step that waits a further interval takes a
turn among the ports.

After a pass with no traffic and no new upsets, the three copies of every
tag word, and of both beats of every valid line, are equal. A rewrite never
writes data older than the line's newest store: a fill or eviction of the
slot cancels it, a tag write to the slot cancels its tag part, and a store
cancels it for the bytes that the store writes. Read data is never affected
by the scrub.


Requests that meet
==================

"Granted" refers to the slice's internal arbitration (S1). From the pins,
a transfer is ordered by the edge at which its address phase ends, with
the latency rules above.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two ports read one line
     - both get the same data; the one granted second completes one edge
       later
   * - a store and a read of one line, two ports
     - the read returns each beat either wholly without or wholly with the
       store's bytes; if the store completed at or before the edge that
       ended the read's address phase, the read has them (a streamed
       beat 1 is the exception below); otherwise the order is free
   * - a streaming read and a store from another port to its line
     - beat 1 is looked up one cycle after beat 0, before its own address
       phase; a store that completes after the edge that ended beat 0's
       address phase may or may not be seen by beat 1 (the order is free)
   * - a store, then a read, from one port
     - the read has the store's bytes
   * - two stores to the same bytes, two ports
     - the later-granted store's bytes stay; if one completed at or before
       the edge that ended the other's address phase, the other stays;
       otherwise the order is free; all bytes of one store land together
   * - two ports miss on one line
     - one AXI read; both get its data
   * - misses to two lines of one set
     - the second line's AXI read is sent only after the first line's
       fill is installed or has had an error on a beat; both are served
   * - a read or store to a line under eviction
     - waits; the line's AXI read is sent after the writeback's
       response, and the data include every store
   * - a miss whose victim line is still being written back (a failed
       fill leaves its dirty victim in place)
     - waits for that write response; the line may later be written back
       a second time with the same data
   * - a read or store to the victim line of a pending miss
     - waits until the fill is installed, then misses as above
   * - a store to a clean line that is chosen as victim while the store
       is pending
     - the line is written back with the store's bytes
   * - a full line buffer
     - a transfer that needs an entry (a miss, or a store with no entry
       for its line) waits with ``hreadyout`` low until entries free;
       hits of other ports go on; no deadlock as long as the memory
       answers
   * - scrub and a fill, eviction or store on the same line
     - read data unaffected; a store's bytes are never overwritten by the
       scrub; after the next quiet pass all copies are equal
   * - a locked sequence and other ports
     - the other ports' transfers wait until the lock ends; a locked
       read followed by a locked write of one address is atomic
   * - two ports start locked sequences together
     - the first granted completes its sequence first; the other then
       runs its own
   * - a read waiting on a fill that fails, and a new read of that line
     - ERROR for the waiting read; for the new read see the 8-cycle
       window above
   * - a clearing write to a counter, and an event in the same cycle
     - the counter reads 1
   * - an ERR_STATUS clear and a new error in the same cycle
     - the new error is recorded; valid stays 1


Resets
======

``rst_n`` alone
---------------

``rst_n`` discards the cache, dirty lines included: memory keeps only
what was written back before the reset. Its release passes a two-stage
synchroniser, and then the slice writes zero to all 256 tag words in 256
cycles. ``hreadyout`` of every port is low from the assertion of
``rst_n`` until the slice is ready. It is high again after the 259th to
262nd rising edge, counting the first edge that samples ``rst_n`` high as
the first.

* A data phase open when ``rst_n`` asserts is lost. It completes in the
  first cycle after the sweep with OKAY, ``hrdata`` zero, and a write has
  no effect. A store that completed before the reset is lost as well,
  unless its line was written back.
* An address phase that the bus completes (``hready`` high) during
  ``rst_n`` or at the first or second rising edge that samples ``rst_n``
  high (its tail) is lost in the same way. One that the bus completes
  during the sweep is registered and served once the slice is ready.
* An address phase held on the bus, because ``hready`` follows this
  slave's ``hreadyout``, is accepted at the end of the first cycle after
  the sweep and is served as a miss.
* The AXI valids fall with ``rst_n`` and stay low until the slice is
  ready. Responses to transactions from before the reset are accepted and
  dropped. Write bursts cut by the reset are not finished.
* APB accesses complete with ``apb_pslverr`` until the slice is ready, as
  above. An access in progress when ``rst_n`` asserts completes, normally
  or with ``apb_pslverr``. Every register returns to its reset value. The
  scrub stops and ``apb_irq`` falls.

``presetn`` alone
-----------------

While ``presetn`` is low and for two ``pclk`` edges after its release,
``apb_pready`` stays low and the APB port accepts nothing. ``apb_irq`` is
low during that time and then follows ERR_STATUS.valid again. No register
changes. The AHB ports, the AXI master, the scrub and the counters run on
without a pause. An APB write in progress when ``presetn`` asserts may or
may not take effect.

First access after a reset
--------------------------

An AHB transfer whose address phase is on the bus in the first cycle after
``rst_n`` rises is held (with ``hready`` following ``hreadyout``) and is
accepted in the first cycle after the sweep. An APB access whose setup
phase is in the first ``pclk`` cycle after ``presetn`` rises is held in
its access phase and completes normally. An access that a master keeps on
the bus while ``presetn`` or its tail is active is held and completes
normally after the tail. An APB access that starts in the first ``pclk``
cycle after the sweep may still complete with ``apb_pslverr``, and one
that starts 3 ``pclk`` cycles after the sweep completes normally.


Figures
=======

The workload run prints ``FIGURE hit_latency_cycles N``, the edges from
the end of a read hit's address phase to its completion without
contention, and ``FIGURE beat_interval_cycles N``, the edges between the
two beats of a streaming read. The specification's limits for them are 8
and 1.
