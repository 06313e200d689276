========================
Catmint-L2 specification
========================

Catmint-L2 is one slice of the shared L2 cache of a radiation-tolerant
quad-core processor. The chip carries four slices, interleaved by line
address, so a slice only sees lines whose address bits 5:4 select it. A
slice is a two-way set-associative cache of 128 sets of 16-byte lines
(4 KB), and it holds every tag and data bit three times, in nine SRAM
macros. Every read returns the bitwise majority of the three copies, and a
scrub sweeper rewrites outvoted copies in idle macro cycles.

Four cores reach the slice through four 64-bit AHB-Lite slave ports. Misses
and writebacks go to the memory controller through one 64-bit AXI4 master,
and an APB slave on its own asynchronous clock holds the scrub control and
the correction counters. The slice is built in sky130hd at 83.3 MHz
(``clk``, 12.0 ns) with about 34,000 standard cells, as one flat level
named ``catmint_l2``.

The ports, the registers and every outcome that a testbench can observe
are specified in the Catmint-L2 port interface. Notes for chip integration are in
the Catmint-L2 integration notes, and the review of this plan is kept in
the Catmint-L2 design review.


Function
========

Organisation
------------

A byte address is split as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - use
   * - 3:0
     - offset
     - byte in the line; bit 3 selects the beat (64-bit word)
   * - 5:4
     - slice
     - selects one of the four slices; stored in the tag word
   * - 12:6
     - set
     - one of 128 sets
   * - 31:13
     - tag
     - compared with the stored tag

A tag word is 32 bits, one for each set and way. It stores the slice bits
as well as the tag. A writeback rebuilds the full line address from it,
without a strap input.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 18:0
     - ``haddr[31:13]`` of the line
   * - 20:19
     - ``haddr[5:4]`` of the line
   * - 21
     - valid
   * - 22
     - dirty
   * - 23
     - replacement bit
   * - 31:24
     - zero

A lookup reads both ways' tag words of its set, votes each, and compares
the voted tag and slice bits of each valid way with the request. A line is
never held in both ways of a set.

Replacement is round robin per set with one bit per entry. The victim is
the first invalid way (way 0 first) and, when both ways are valid, the way
given by the XOR of the two ways' replacement bits. Only a fill writes a
replacement bit. A fill into way ``v`` writes its own bit as the other
way's bit XOR NOT ``v``, so that the XOR then names the other way. Hits
never write a tag macro.

The cache is write-back and write-allocate. A store that misses allocates
the line, and the first store to a clean line sets its dirty bit.

Voting
------

Each copy of the cache is a complete set of macros (one tag macro and a low
and a high data macro), and the three copies are always written together,
except by a scrub rewrite. Every macro read goes through ``l2_voter``,
which gives the bitwise majority of the three copies and a flag for each
copy that differs from it. A single upset in one copy is therefore masked
and reported, and the scrub later rewrites the voted value into that copy.
Two upsets in the same bit of two copies of one word are not corrected,
because the vote then takes the wrong value. The scrub interval bounds how
long a first upset can wait for a second.

This is triple modular redundancy applied to storage. As "A Fault Tolerant
Microarchitecture for Safety-Related Automotive Control" explains in
section 2.4.4 (hardware fault tolerance, static redundancy), the voter and
the inputs shared by the three modules remain single points of failure.
In the slice the voters are small and sit next to the registers they feed,
and the shared inputs are listed under `Known weaknesses`_.

Dirty data is never held in a single copy. The line buffer keeps each bit
three times behind voters, and every register that carries store or
eviction data is triplicated (rule 4 below).

Line buffer
-----------

The line buffer has ``LB_ENTRIES`` entries, 11 in this design. Twelve were
planned and 8 to 16 are allowed. The synthesis of the restructured RTL (with
the line buffer kept as one module) gave 32,014 cells at 10 entries, 33,803 at
11 and 37,053 at 12, so 11 comes nearest the planned 34,000. Each entry costs
about 1,800 to 3,250 cells, most of them its three copies and their voters.
An entry is one of three kinds:

fill
   holds a line being read from memory, with any store bytes merged into
   it while the read is in flight, and records its victim slot (set and
   way);
eviction
   holds a dirty victim line until its writeback response returns;
store
   holds the bytes of one or more stores to one line that hit, until they
   are written to the macros.

Every entry copy holds the line address (bits 31:4), the way, the kind and
state, two 64-bit beats and a 16-bit byte-valid mask. Each entry copy is a
kept module instance with its own clock gate, and every read of an entry
votes its three copies. The entry index is the AXI ID of the entry's
transaction, and the number of entries bounds the outstanding misses and
writebacks. It does not change the hit rate.

The voted beats and masks stay inside the line buffer. Other units read
them through small read ports placed beside the entries, so about 150 data
nets leave the west column instead of the 3,456 that twelve whole voted
lines and masks, sent to two units, would need.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - port
     - reader
     - inputs
     - outputs
   * - forwarding
     - lookup, S3
     - S2 line compare (one bit per entry), beat
     - 64-bit beat, 8 byte flags
   * - writeback
     - AXI master, W
     - entry number, beat
     - 64-bit beat, 8 mask bits, eviction flag
   * - address
     - AXI master, AR, AW and error capture
     - one-hot AR and AW picks, entry number of the error
     - three 28-bit line addresses

The forwarding port selects the valid fill and store entries of the line
from the lookup's registered compare and ORs their beats. A fill entry
flags all eight bytes, and a store entry only the bytes it holds. The AXI
master also gets four status bits per entry (needs AR, needs AW, waits for
R, waits for B), computed from the voted state next to the entries.

Every lookup compares its line with every valid entry. A store entry that
holds newer bytes of the line supplies them, and the bytes from the macros
fill the rest (forwarding in S3).

Stores
------

A store completes on the AHB port once its bytes are merged into a line
buffer entry. A store that hits merges into the store entry of its line,
or allocates one. A store that misses starts a fill and merges into the
fill entry. A line has at most one store entry that accepts merges. A
store entry closes to merges after 7 cycles without one, or at once when
an eviction waits for it or fewer than three entries are free, and only a
closed entry is given write slots. A store to a line whose store entry has
closed waits until that entry is free. A fill entry closes to merges when
both beats have arrived and its eviction, if any, holds the old line.

A store entry writes the changed bytes of each beat to all three data
copies under the byte mask (one slot per beat that has changed bytes) and,
if the line was clean, writes the tag word with the dirty bit set (one
more slot). It stays visible to forwarding until a lookup can see its last
write in the macros. No read can then miss the new bytes in both places.

Misses and writebacks
---------------------

A lookup that misses chooses its victim way from the voted tag words. If
the victim is valid and dirty, or a store to the victim line is pending
(rule 1), the miss needs an eviction entry as well as a fill entry. It
takes both in the same cycle or neither, and replays when it cannot. A
full line buffer therefore cannot deadlock, because every allocated entry
waits only on memory responses and macro slots.

The fill entry sends one AXI read of the line. The eviction entry first
waits until every store entry on the victim line has written the macros,
then reads both beats of the victim in two slots and sends one AXI write
of the line. It is freed when its write response returns.

The AXI master registers its AR and AW picks. In one cycle it picks the
lowest-numbered entry that needs a request, and in the next it sends the
request and marks the entry issued. A held pick is masked out of the next
pick until its issued bit is set, so no entry is sent twice. AR therefore
goes out two cycles after its fill entry is allocated, and AW two cycles
after the eviction entry has both beats (or the failed fill its error).
Each miss and writeback leaves one cycle later than a combinational pick
would send it. The specification bounds only the hit latency, and this
cycle keeps the entry state, the pick and the address mux out of one path
to the AXI registers at the east edge.

When both read beats have arrived and the eviction entry has captured
both old beats (rule 2), the fill writes beat 0 and beat 1 into all three
copies of its victim slot and then writes the tag word (valid, dirty if
store bytes were merged, and the new replacement bit). The fill entry is
freed after the tag write. A read of the line is served from the fill
entry as soon as its beat has arrived, and from the macros after the
install. AXI read beats enter the line buffer through three fill
registers, one for each entry copy.

Memory errors
-------------

An AXI response of SLVERR or DECERR is an error. A fill with an error on
either beat is never installed. Every read that waits on it gets the
two-cycle AHB ERROR response, and the victim slot is released unchanged
(a dirty victim stays dirty, although its writeback has gone out).
If store bytes were merged into the failed fill, the entry turns into a
writeback of those bytes alone (write strobes only on the stored bytes)
and is freed on its write response. Lookups of that line wait until
then, and a later read fetches the stored bytes from memory. A failed fill
without store bytes is freed at its last beat. A writeback that fails
loses its data. Every entry is freed on its last response, errors
included.

The first error is kept in a sticky register with its address, response
and direction, and raises ``apb_irq`` until it is cleared over APB. Later
errors are not recorded while it is set. A fill reports its first failing
beat, and a fill error wins over a writeback error in the same cycle.

Scrub
-----

When enabled, the sweeper steps through all 256 tag entries in the order
of the tag macro address ``{set, way}``. A step starts
``SCRUB_INTERVAL`` + 1 cycles after the previous one has ended. It reads
the entry's tag word, valid or not (rule 6), and, if the voted word is
valid, both data beats of the line. Each outvoted copy is counted. Later
slots rewrite the voted value into the outvoted copies only (tag word
whole, data under the byte mask).
A pass ends after entry 255, and the pass counter steps.

The scrub request has the lowest priority in S1 and takes the macro cycles
that nothing else wants. A request that has waited a further
``SCRUB_INTERVAL`` + 1 cycles joins the port round robin as a fifth
member, so that a saturating load slows the scrub but cannot stop it.

Interlock
---------

A scrub rewrite must never restore stale data. From the grant of a scrub
step's tag read until its rewrite, ``l2_interlock`` watches the step's slot
(set and way) and its line. A write granted after the read is therefore
caught even when it lands before the read's vote.

Slots granted in that time act on the pending rewrite as follows:

* a fill or an eviction of the slot cancels the whole rewrite;
* a tag write to the slot (a fill's tag or a store's dirty bit) cancels
  the tag rewrite;
* a store entry's write to the line removes the bytes it writes from the
  rewrite's byte mask, and the rest of the rewrite goes ahead.

A busy line is therefore still repaired, because a store cancels only the
bytes it writes. Lookups and the scrub need no ordering, since a lookup
votes the copies in any case.

Ordering rules
--------------

The slice keeps these rules. The Murphi models of ``make model`` check
them.

1. A set has at most one fill in flight without an error. A miss to a set
   whose fill has neither written its tag nor had an error waits, and then
   sees the replacement bits that the fill left.
2. A miss takes its fill entry and, for a dirty victim, its eviction entry
   in the same cycle or not at all.
3. A lookup that hits a reserved victim slot, or whose line is held by an
   eviction entry or by a failed fill's writeback, waits until the fill
   has installed or the write response has returned. A miss whose victim
   line is held by an eviction entry waits for that write response too.
   This happens after a failed fill, which leaves its victim in place,
   valid and dirty, while the victim's writeback is still in flight. The
   line is later written back a second time with the same data.
4. An eviction reads its line only after every store entry on that line
   has written the macros.
5. A fill writes its data beats only after its eviction entry holds both
   old beats, and its tag only after both data beats.
6. At most one AXI transaction per line is outstanding. A read of a line
   is sent only after the write response of any writeback of that line.
7. An entry stays visible to lookups until its last macro write can be
   seen by a lookup.
8. A read returns, beat by beat, the bytes of every store whose merge
   preceded the read's S3 cycle, and of none that followed.

Fault-tolerance rules
---------------------

A second review of the plan worked single upsets and synthesis through the
design and found six failing cases. Each is settled by one rule.

1. **A victim with a pending store is dirty.** A store to clean line X is
   merged into a store entry but its dirty bit is not yet written, and a
   miss to Y in the same set picks X as victim. Without the rule X is
   dropped and the store is lost. The victim is treated as dirty when any
   store entry, or any store still in S2 or S3, targets its line. The miss
   then takes an eviction entry, and the eviction waits for those store
   entries to write the macros.
2. **A fill waits for its eviction's read.** If Y's fill wrote the victim
   slot before X's eviction entry had read both beats, the writeback would
   carry Y's data to X's address. A fill writes its victim slot only after
   its eviction entry has captured both old beats.
3. **Locked transfers stop only the other ports.** After the arbiter
   grants a locked transfer it records that port and admits no other
   port until that port's lock ends (a transfer or IDLE without
   ``hmastlock``). Another port's lock has no effect until that port is
   granted, so two ports that start locked sequences together run one
   after the other. Fills, evictions,
   store writes and the scrub keep being granted. A locked transfer that
   misses therefore still completes.
4. **Store and eviction data registers are triplicated.** One upset in a
   single register that carries store data would put wrong dirty data into
   all three copies. The port's write data and strobes, the S3 beat as it
   enters the line buffer (one register per line buffer copy) and the AXI
   write data are each held in three registers. The AXI read data enters
   the line buffer through three fill registers in the same way. The AXI
   write data is voted after its registers. Each line buffer copy is fed
   from its own register, and the data written to the macros leaves the
   line buffer voter through one write register for each macro copy. Each
   write register loads the voted entry, so an upset entry copy is
   corrected on its way to the macros, and one upset register corrupts at
   most one copy.
5. **Redundant copies are kept instances.** Synthesis merges registers
   with equal inputs, which would silently remove the redundancy. Each
   redundant register copy (``l2_copy_reg``) and each line buffer entry
   copy with its clock gate is a module instance kept through synthesis
   (``keep_hierarchy``), and synthesis reads the RTL with its hierarchy
   kept so that the attribute holds. A script counts the ``l2_copy_reg``
   and ``l2_lb_entry`` cells in the synthesized netlist and fails when any
   copy is missing.
6. **The scrub reads every tag word.** An upset in the valid bit of an
   invalid entry was never repaired, and a second one in another copy
   made a line of power-up data valid. The scrub reads the tag word of
   every entry, valid or not, and the data beats only of valid lines. The
   reset sweep writes the whole tag word (zero) in all three copies, so
   no tag bit keeps its power-up value.

Cases left to this specification
---------------------------------

**Address phase in the reset tail.** While ``rst_n`` is asserted and at
the first and second rising edges that sample it high (its synchroniser's
tail), the ports are in reset, hold ``hreadyout`` low and accept nothing.
During the tag sweep ``hreadyout`` stays low. An address phase held on the
bus in that time (``hready`` low) is accepted in the first cycle after the
sweep. An address phase that
the bus completes during the sweep anyway is registered, and its request
is passed on only after the sweep.

**AXI transactions across** ``rst_n`` **alone.** A reset of the ``clk``
domain forgets every line buffer entry. From the end of the reset the
slice keeps ``axi_rready`` and ``axi_bready`` high and accepts and drops
every response whose ID names no entry waiting for that response. The
memory controller must not return a response for a transaction sent
before the reset after the slice has sent a new one with that ID
(see the Catmint-L2 integration notes).

**Upset in a shared control register.** Some registers feed all three
copies and are not triplicated (next section). The S2 address is the
example. An upset in its set or beat bits sends one lookup or one macro
write to the wrong word in all three copies. The vote cannot see it. A
read then returns wrong data or a store, fill or scrub write lands in another
line of all three copies. The register is loaded every cycle, so the fault
lasts one access. We accept this weakness. Triplicating the S2 address
alone would not remove it, because the slot's operation, the write
enables, the way select and the arbiter state feed all copies in the same
way, and the whole control path from S1 to every macro pin would have to
be triplicated. "A Fault Tolerant Microarchitecture for Safety-Related
Automotive Control", section 4.3.5, reports the same failure for cache
address errors.

Known weaknesses
----------------

These single registers feed every copy or the outside. An upset in one of
them is not corrected.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - register
     - effect of one upset
   * - S1 and S2 address and control
     - one lookup or macro write at the wrong word of all copies
   * - arbiter grant, replay and lock state
     - one request served out of order, or replayed once more
   * - S3 voted read beat, port output register
     - one wrong read response
   * - AXI address and control registers
     - a fill from, or a writeback to, a wrong address
   * - scrub and interlock state
     - a skipped step, or a rewrite that should have been cancelled
   * - APB registers and counters
     - a wrong setting or count until rewritten

Adjacent flip-flops of one group can also be upset by one particle, as
section 4.1 of "A Fault Tolerant Microarchitecture for Safety-Related
Automotive Control" notes. The macro copies stand in separate columns, but
the placer may put the copies of one line buffer register side by side.


Pipeline
========

Every stage is one ``clk`` cycle. Edge 0 is the rising edge that ends the
AHB address phase.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - stage
     - edge
     - work
   * - A
     - 0
     - the port registers the request
   * - S1
     - 1
     - arbitration; the winner's address is captured by all six tag macro
       ports
   * - S2
     - 2
     - tag data after the falling edge, vote, compare, way select into the
       data macros' address (captured by the data macros); hit, way, state,
       line buffer match and outvoted flags registered
   * - S3
     - 3
     - data after the falling edge, 3 x 64-bit vote, outvoted flags, line
       buffer forwarding; voted beat registered beside the macros
   * - S4
     - 4
     - the beat moves to the port's output register
   * - data
     - 5
     - ``hreadyout`` high with the beat

The hit latency is therefore five edges, against the specification's limit
of eight. Tag vote, compare and way select stay in one cycle. Only the way
bit of the data address waits for the compare, and it is the compare of
way 1, whose tag port faces the data macros. The set and beat bits come
straight from the S2 register, and every lookup reads the data macros
speculatively.

**Streaming.** A read with an incrementing burst (INCR, INCR4, INCR8 or
INCR16), size 3, at beat 0 of a line also looks up beat 1 in the next
cycle. The port keeps that beat and uses it only if the next address phase
is a SEQ to ``haddr`` + 8, which then completes at edge 6. A burst that
crosses into the next line moves to another slice, so streaming is
promised within a line only. Beat 1 is ordered at its own lookup, before
its address phase, so a store from another port that completes in
between may or may not be seen by it. The port has no means to drop the
staged beat, and the window is stated in the Catmint-L2 port interface.

**Stores.** The port captures the write data at edge 1. A store enters
S1 at edge 2, merges into an entry in S3 at edge 4 and completes at edge 6.

**Slots.** Each S1 grant is one slot, and every slot passes S1, S2 and S3.
A slot is a lookup (tag read of both ways, speculative data read), a tag
write on tag port 0, a data write, or a data read for an eviction. A tag
write never shares its cycle with a lookup.

**Arbitration.** While the reset sweep runs, S1 grants nothing else.
Then it grants in this order: a streamed beat 1 (always in the slot after
its beat 0), fill writes, eviction reads, store entry writes (each class
in round robin over the entries), the four ports in round robin (with a
waiting scrub step as fifth member), then the scrub. After a port is
granted, the next port in the order 0, 1, 2, 3 comes first, and after
``rst_n`` port 0 comes first. The internal requesters cannot starve a
port, because the line buffer bounds their work.

**Waiting and replay.** Every outcome of a lookup is decided in S3
against the line buffer as it is then. A request that must wait for an
entry (a reserved victim slot, a line under eviction, a fill in its set, a
store entry that is being written) is parked on that entry, and its port
asks again when the entry moves on. A request that cannot be served for
another reason (a full line buffer, or a lookup to the set in which the
previous lookup has just allocated) asks again in the next cycle.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - module
     - job
   * - ``catmint_l2``
     - top; wrappers and units only
   * - ``l2_ahb_port`` (x4)
     - AHB-Lite front-end, request and triplicated write data registers,
       output register with beat staging, lock hold
   * - ``l2_arbiter``
     - S1 grant over ports and internal requesters
   * - ``l2_lookup``
     - S1 to S4 control, tag vote and compare, way select, hit, miss and
       replay decisions, correction flags
   * - ``l2_voter``
     - bitwise three-way majority and outvoted flags, any width
   * - ``l2_line_buffer``, ``l2_lb_entry``
     - entries, each copy behind voters with its own clock gate
   * - ``l2_miss_ctrl``
     - fill and eviction sequencing, AXI4 channels, error capture
   * - ``l2_scrub``
     - sweeper over the 256 tag entries, reset sweep
   * - ``l2_interlock``
     - watch of the scrub step's slot and line
   * - ``l2_apb_regs``
     - APB handshake on ``pclk``; every register on ``clk``
   * - ``l2_cdc_handshake``, ``l2_sync``, ``l2_reset_sync``,
       ``l2_clock_gate``, ``l2_copy_reg``
     - crossing, synchroniser, reset synchroniser, clock gate and kept
       register copy wrappers
   * - ``l2_tag_ram``, ``l2_data_ram``
     - macro wrappers


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 40

   * - memory
     - kit macro (size)
     - count
     - use
   * - tag
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50 um)
     - 3
     - address ``{set, way}``; lookups read way 0 on port 0 and way 1 on
       port 1; writes use port 0 in a cycle without a lookup
   * - data
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54 um)
     - 6
     - low and high word of each copy; address ``{set, way, beat}``;
       port 0 only, byte mask from ``wmask0``; port 1 deselected
       (``csb1`` high, address tied low, clock from ``clk``)

The wrapper ``l2_tag_ram`` (instance ``u_tag``) holds the tag macros as
``u_copy0`` to ``u_copy2``, and ``l2_data_ram`` (instance ``u_data``) holds
``u_copy0_lo`` to ``u_copy2_hi``. Floorplan scripts find the macros by
master and instance name. Inputs are captured at the rising edge, and a
write lands and read data appears after the falling edge of the same
cycle. The macros' Liberty is typical only, and each macro timing figure
below is an estimate with a 10% derate. Their pins obstruct met1 to met4
over the whole macro, so no signal may cross a macro.

The tag macros' port 1 read data, clock, select and address bit 0 lie on
the port 1 edge, but its other address bits lie on the port 0 edge and the
adjacent side face. The data macros' data and mask pins and address bits
1:0 lie on the port 0 edge, and the other address bits, select, write
enable and clock on the adjacent side face within 185 um of that edge.


Clocks, resets and test modes
=============================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - clock
     - period
     - drives
   * - ``clk``
     - 12.0 ns
     - everything except the APB side below
   * - ``pclk``
     - 40.0 ns
     - APB handshake source side, ``apb_irq`` synchroniser, scan chain 8

Every clock gate is the kit's integrated clock gate
(``sky130_fd_sc_hd__sdlclkp_1``) behind ``l2_clock_gate``, with
``scan_mode`` on its test enable.

The clocks are asynchronous. An APB access crosses into ``clk`` as one
request and acknowledge toggle handshake (``l2_cdc_handshake``), and
``apb_irq`` crosses back through a two-stage synchroniser. No other
signal crosses.

Each domain has its own reset, asserted asynchronously and released by a
two-stage synchroniser (``l2_reset_sync``). After ``rst_n`` a sweep writes
zero to all 256 tag words of every copy in 256 cycles. While ``rst_n``, its
synchroniser tail or the sweep is active, no AHB port completes a
transfer, the AXI master drives no valid, and an APB access completes
with ``apb_pslverr``. An APB access in progress when ``rst_n`` asserts
completes, normally or with ``apb_pslverr``. While ``presetn`` or its tail
is active, the APB port accepts nothing, and the cache runs on with its
settings. ``presetn`` changes no setting, because every register lives on
``clk`` and is reset by ``rst_n`` only. A reset of ``clk`` therefore
discards the cache, dirty lines included.

The modes are ``func`` and ``shift`` (scan shift, both clocks at 50 ns).
``scan_mode`` holds every clock gate open through the gate's test enable
and bypasses both reset synchronisers, and ``scan_en`` selects the shift
path. The macros are not in the chains. The RTL ties ``scan_out`` low, and
the flow inserts and stitches the scan flops after synthesis.

Scan chains
-----------

Every flip-flop is a scan flop. Right after the floorplan, the flow
replaces each flop by the kit's scan twin of the same drive (``sdfrtp_1``
in place of ``dfrtp_1``, ``sedfxtp_1`` in place of ``edfxtp_1``, and so
on). The twin keeps the flop's name, and its SCE pin joins ``scan_en``.
The floorplan already counts every flop at its twin's area, so the swap
leaves the starting utilization at 46%. The chains are stitched after
global placement and before repair and legalisation, so that each hop
follows the placed flops.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 60

   * - chain
     - clock
     - flops
     - holds
   * - 0 to 7
     - ``clk``
     - 1,302 or 1,303
     - every ``clk`` flop, cut into eight chains of equal length
   * - 8
     - ``pclk``
     - 70
     - every ``pclk`` flop (the APB response registers, the handshake
       source side, the ``apb_irq`` and ``presetn`` synchronisers)

Chain ``K`` runs from ``scan_in[K]`` to ``scan_out[K]``. The flops of one
clock are ordered by a greedy walk that starts at the scan pins on the west
edge and always takes the nearest flop not yet visited. The ``clk`` walk is
then cut into eight parts. A load or unload of the longest chain takes
1,303 shift cycles, 65 us at 20 MHz. The flop counts follow the netlist
(12 line buffer entries), and they are given here as an example.

Flops behind a clock gate stay in the chains of their clock, because with
``scan_mode`` high the gate passes every edge. Every flop takes the rising
edge and no chain changes clock, so no lockup latch is needed. The skew
between a free and a gated branch of ``clk`` is left to hold repair, which
sees the shift paths because the flow keeps ``scan_en`` and ``scan_mode``
free.

A synchroniser's first stage must not end a chain, and it must feed its
second stage and nothing else. The stitch therefore keeps the two stages
of every ``l2_sync`` instance together, first stage first. There are five
of them: the two reset synchronisers, both handshake synchronisers and the
``apb_irq`` synchroniser.

``scan_en`` reaches about 10,500 SCE pins. Left to the repair step, it got
a chain of slew buffers 45 deep and arrived 11 ns late at the functional
clock. Both scan stages therefore build its tree themselves, 24 pins to a
leaf buffer and 16 buffers to each buffer above. The leaves take the flops
in name order on the floorplan, where nothing is placed yet, and in chain
order once the chains are stitched, so that each leaf serves neighbouring
flops.

The placed design is held to these rules:

- Every flip-flop is a scan flop and lies on one chain only.
- Each chain reaches its own ``scan_out`` through buffers, with one SCD
  load at every hop.
- Every flop of chains 0 to 7 takes the rising edge of ``clk``, every flop
  of chain 8 that of ``pclk``, and every SCE pin is driven from
  ``scan_en``.
- Chains 0 to 7 differ in length by two flops at most.
- Every synchroniser first stage shifts into its own second stage.

A shift simulation of the netlist loads a random pattern into every chain
at 50 ns, compares each flop with the bit that should have reached it, and
compares the pattern as it leaves at ``scan_out``. It uses the kit's cell
and SRAM models and checks shift only, not capture.


Floorplan
=========

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - data macros, 6 x 683.10 x 416.54 um
     - 1.707 mm\ :sup:`2`
   * - tag macros, 3 x 479.78 x 397.50 um
     - 0.572 mm\ :sup:`2`
   * - standard cells after synthesis, each flop at its scan twin's area
     - 0.54 mm\ :sup:`2`
   * - total
     - 2.82 mm\ :sup:`2`
   * - core at 46% utilization
     - 6.26 mm\ :sup:`2`
   * - core at 3:2
     - 3065.90 x 2042.72 um
   * - die, with a margin of 22 sites and 4 rows for the pins
     - 3086.14 x 2064.48 um

Utilization is cells plus macros over the core, as the floorplan tool and
sign-off count it. Tap and tie cells add about one point. The floorplan
script sizes the core from the synthesised netlist at every run, counting
each flop at the area of the scan flop that replaces it. The figures here
are those of run 13 (11 entries). Coordinates below are in the core, from its
southwest corner, and the scripts snap them to the site grid.

Macro placement
---------------

The clock pin is at the southwest corner, so the logic takes an L along the
west and north edges and the macro field sits in the southeast. The line
buffer, which holds about three quarters of the flip-flops, then lies
within about 1.3 mm of the clock pin. Each row of macros faces a
horizontal channel with its pin edge.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - instances
     - orient
     - row (y)
     - x of copies 0, 1, 2
     - faces
   * - ``u_data.u_copyK_lo``
     - R180 (copy 0), MX
     - 21.9
     - 876.9, 1620.2, 2362.7
     - data channel (north)
   * - ``u_data.u_copyK_hi``
     - MY (copy 0), R0
     - 740.0
     - 876.9, 1620.2, 2362.7
     - data channel (south)
   * - ``u_tag.u_copyK``
     - R180
     - 1407.7
     - 1182.1, 1721.2, 2261.2
     - port 1 to tag channel, port 0 to north strip

Macros stand 60 um apart sideways, and each row's top edge is raised to
0.8 um above a multiple of 6.9 um, which leaves the router whole tracks
above it. Tag macros are turned R180 so that port 1 (way 1, the way-select
compare) faces the tag channel. Data copy 0 is mirrored (MY above, R180
below), so that its port 0 faces the gap to copy 1 like the ports of the
other copies (design review C1). Its address pins then lie within 1.5 mm of
the way-select compare, and its address and clock wires stay out of the
corner where the tag channel opens into the line buffer column. The tag row is centred over the data rows.
Its compare then lies over the middle of the six data address pins that it
drives, and a strip about 300 um wide opens west of it for the traffic
between the AHB ports, the line buffer and the two channels. With the tag
row flush with the field's west edge, that traffic met in the 40 um beside
tag copy 0 and overflowed global routing there (runs 10 and 11).

.. code-block:: text

   north edge: AHB ports 0..3 over x = 0 .. 1970
   +------------------------------------------------+-------------+
   | port front-ends, arbiter, S1, way 0 tag vote   |             |
   |-------------+----------------------------------+ AXI         |  y 1600
   | APB, CDC    | [T0 R180]  [T1 R180]  [T2 R180]  | front-end   |  east edge:
   | lookup      |  tag channel: tag votes, compare |             |  AXI4
   | scrub,      |----------------------------------+-------------|  y 1053
   | interlock   | [D0H MY]     [D1H R0]     [D2H R0]             |
   | line buffer |  data channel: data votes, write registers     |
   | miss control| [D0L R180]   [D1L MX]     [D2L MX]             |
   +-------------+------------------------------------------------+
   clk (southwest corner), rst_n, APB and scan on the west edge


Channels and keep-outs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - region
     - size
     - holds
   * - line buffer region (west column)
     - 817 x 1785 um
     - the line buffer's entries, voters, read ports and slot logic, with
       other cells free to share it
   * - strip west of the tag row
     - 305 x 638 um
     - lookup control, arbiter, scrub and interlock, the routes between
       the north strip, the line buffer and the channels
   * - north strip
     - 3066 x 237 um
     - AHB front-ends below their pins, S1 address drivers,
       way 0 tag vote and compare (tag port 0 faces north)
   * - AXI region
     - 325 x 875 um
     - AXI front-end registers west of their pins
   * - tag channel
     - 250 um tall
     - tag votes, compares, way select
   * - data channel
     - 300 um tall
     - data votes, S3 beat register, three write registers
   * - gaps between columns
     - 60 um wide
     - data macros' clock and control pins, set address bits
   * - south and east edges
     - 20 um
     - tap rows and the port 1 tie-offs on the macros' far faces

Synthesis keeps ``l2_line_buffer`` as one module, and the floorplan puts
every cell of it in the line buffer region, which ends 40 um west of the
macro field, except the three write registers. Only the unit's ports and the
voted write beat then leave the region, and each write register sits in the
data channel beside its own copy's two macros (run 19). Holding only the
entry copies there let the placer draw the flattened voters and read ports
towards their loads, so three wires a bit crossed to the channels instead
of one, and global routing overflowed by about 300,000 (runs 08 and 09).
Global placement aims at a density of 0.42.

Every macro has a 5 um halo with no rows inside it. Soft blockages keep
the global placer off the 60 um gaps between macros and off the west mouths
of both channels. The data channel's mouth
at the west column carries the 216 write register inputs, the 64-bit voted
read beat, the forwarding port's 12 line compares and 72 returned nets,
and about 40 address and control nets, about 410 nets against about 470
usable met1 and met3 tracks. The three registers that load the line buffer
copies from the S3 beat therefore sit at the line buffer, so that only the
voted beat crosses the mouth. The data macros' set address
bits reach their side faces through the gaps between the columns.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 56

   * - edge
     - pins
     - layer
     - placement
   * - north
     - 712
     - met2
     - AHB port ``N`` over x = 490N .. 490N + 480, 178 pins at about
       2.7 um pitch, above its front-end
   * - east
     - 274
     - met3
     - AXI4 over y = 1060 .. 1700, about 2.3 um pitch, grouped by
       channel
   * - west
     - 105
     - met3
     - ``rst_n`` beside the corner, then scan (20), then APB with
       ``pclk`` (84) over the APB block
   * - southwest
     - 1
     - met2
     - ``clk`` on the south edge within 20 um of the corner, beside the
       chip's clock root

AHB front-ends sit under their pins, and AXI front-end registers sit west
of theirs, because the port budgets leave 5.7 ns and 7.2 ns for wire and
logic.


Clock tree
==========

The tree starts at ``clk`` in the southwest corner and is built by the
flow's own script in three layers: a trunk of shared repeaters along the
channels, taps that each serve one tile of registers, one group of macro
pins or the line buffer's clock gates, and leaf trees that the tree
builder makes below each tap. The specification allows 3.5 ns of insertion
delay and 0.7 ns of skew at every corner, macro clock pins included, and the
twelve used macro clock pins should lie within 0.15 ns of each other. The
project's clock check measures all three at ss, tt and ff.

Taps
----

Registers are sorted by where they were placed into the west column, the
north strip, the AXI region, the data channel and the tag channel, and
each region is cut into tiles of 400 x 400 um. A tile of fewer than 50
registers joins its nearest neighbour, which leaves about 20 register
taps. Each register tap is a buf_16, and the tree builder makes a tree of
clkbuf_8 and clkbuf_16 below it in clusters of up to 30 registers within
120 um. The builder skips any net that one of its own cells already
drives, which is why the taps are buf_16.

The builder moves each tap to the centre of its registers, which would
leave the wire into the tree on the trunk net. The script therefore puts
every register tap back where its route leaves the trunk, and the tap drives
that wire itself into the builder's first buffer at the registers' centre.

Each line buffer entry copy has its own clock gate, 33 at 11 entries. The
flops behind one gate are spread over the whole line buffer region (about
650 x 1500 um), so each gate's own tree is four levels deep. The gates
share one clkbuf_16 tap at their centre, which drives their clock pins
directly. Splitting it into one tap for each band of 600 um gave a later
band (3.90 ns against 3.85 ns before balance), because the root then drove
four buffers and the northern band's branch needed a repeater. The gates
are swapped from sdlclkp_1 to sdlclkp_4 (same pins), because the small cell
took 0.85 ns at ss to drive the first buffer of its tree.

Macro clock pins
----------------

Each of the 18 macro clock pins has a clkbuf_8 beside it. The drivers are
grouped by the gap or edge that they stand in (the west edge of the field,
the two 60 um gaps, the east edge, and the tag row's lower and upper
faces), and each of the six groups has a clkbuf_16 column driver, which is
a tap like the others. Every macro pin is thus two equal stages below its
tap, and the twelve active pins (six data ``clk0``, three tag ``clk0`` and
three tag ``clk1``) are balanced among themselves by the same step that
balances the taps. The data macros' idle ``clk1`` pins also take ``clk``,
because a clock pin tied low leaves that port's input registers unclocked
in timing analysis. The S2 path runs from the tag macros' falling-edge data
to the data macros' address setup, so any skew between the two groups
comes straight out of its margin.

Trunk
-----

A buf_16 beside the pin (``clk_root``) drives three buffers beside it, one
for each spine and one for the gates. Every tap has a route from the root,
and no route crosses a macro.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - taps
     - route
   * - west column
     - up the west edge, then east to the tap
   * - north strip, tag row's upper face
     - up the west edge to the middle of the north strip, then east
   * - tag channel, AXI region, tag row's lower face
     - east along the south edge, up beside the field to the tag channel,
       then east
   * - data channel, data macro groups
     - east along the south edge, up beside the field to the data
       channel, then east to the nearest gap
   * - line buffer gates
     - straight from the root to the gates' centre

The script walks every route in steps of 10 um. Two routes share their
points while they have come the same way, so the shared points form a
tree. A repeater stands every 1,800 um along it, and where routes part,
each branch that still serves several taps gets a buffer of its own. A
branch to one register tap ends in the tap, which stands where less than
one spacing is left. Column drivers and the gates' tap stand at their
loads, and a branch of more than 300 um to one of them gets a buffer where
it parts.
The gates get their own buffer at the root because their subtree is the
deepest (tap, gate and four levels). Hung on the west spine, the gated
registers arrived 0.6 ns later.

The platform's clock wire is met3, at 0.157 ohm and 0.215 fF per um. At
these lengths the wire's own RC adds less than 0.05 ns to a stage, so the
load on the driver sets the cost, and a longer step spends the buffer's
intrinsic delay fewer times. The table gives a chain of equal stages at ss,
from the kit's Liberty tables and the platform's wire RC. On the database a
clkbuf_16 stage over 1,200 um measured 0.69 ns (0.58 ns a mm).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - repeater
     - spacing
     - delay at ss
     - output slew
   * - clkbuf_16
     - 1200 um
     - 0.55 ns a mm
     - 0.42 ns
   * - buf_16
     - 1200 um
     - 0.49 ns a mm
     - 0.43 ns
   * - buf_16
     - 1800 um
     - 0.45 ns a mm
     - 0.63 ns
   * - buf_16 on met4
     - 1800 um
     - 0.34 ns a mm
     - 0.45 ns

The trunk uses buf_16 every 1,800 um. Met4 has the same resistance as met3
and 0.148 fF per um, but global routing picks the clock layer between met3
and met4, and the flow's estimates and the clock check assume met3, so we
don't count on it. A double-width rule would halve a resistance that hardly
matters here and add capacitance.

Balance
-------

After the leaf trees are built, the script measures the mean late arrival
at each tap's registers (for the gates' tap, at the gated registers; for a
column driver, at its macro pins) at ss. The latest tap sets the target,
and clkbuf_8 delay stages are added in front of every earlier tap, in five
rounds that each measure again. A stage beside its tap costs about 0.22 ns
at ss, and a stage is added only if it leaves the tap at most 0.07 ns past
the target. Rounding the stage count up lifted the target by one overshoot
in every round.

Results
-------

The figures below are from the current placed database (11 entries),
with parasitics estimated from placement. Insertion is the latest late
arrival, and a sink's latency for skew is taken midway between its early
and late arrival. Each row adds one change to the row above it.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - tree
     - insertion ss
     - skew ss
     - 12 macro pins ss
     - insertion tt
     - insertion ff
     - line buffer mean ss
   * - a chain per tap from the root, clkbuf_16 every 1,200 um
     - 4.72 ns
     - 0.76 ns
     - 0.21 ns
     - 2.69 ns
     - 1.89 ns
     - 4.14 ns
   * - shared trunk, taps kept at their branch points
     - 4.69 ns
     - 0.66 ns
     - 0.16 ns
     - 2.69 ns
     - 1.86 ns
     - 4.21 ns
   * - balance stages rounded against 0.22 ns
     - 4.45 ns
     - 0.64 ns
     - 0.16 ns
     - 2.56 ns
     - 1.78 ns
     - 4.00 ns
   * - buf_16 every 1,800 um
     - 4.58 ns
     - 0.63 ns
     - 0.15 ns
     - 2.64 ns
     - 1.83 ns
     - 4.14 ns
   * - the gates' own branch from the root
     - 4.10 ns
     - 0.62 ns
     - 0.16 ns
     - 2.38 ns
     - 1.66 ns
     - 3.68 ns

Skew is 0.36 ns at tt and 0.27 ns at ff in the last row, and the macro pins
lie within 0.07 ns at tt and 0.05 ns at ff.

At ss the insertion delay is still about 0.6 ns over the specification's
3.5 ns, and the macro pin skew is about 0.01 ns over 0.15 ns. Before
balance the gated registers are the latest taps (3.85 ns mean), followed
by the large north strip tile (3.68 ns) and the tag row's upper face
(3.60 ns), and balancing lifts the others to about 3.9 ns. The gated path
is the root, the gate tap's branch buffer, the gate tap, the gate (0.48 ns)
and four levels of the gate's tree (1.2 to 1.8 ns). The last part can only
shrink if each entry copy's flops are placed closer to their gate, which
is a placement change. The late derate of 1.05 puts every late arrival 5%
above its nominal value, so the latest sink must arrive within 3.33 ns at
ss before the derate.

The gates arrive about 1.7 to 2.3 ns before the registers that they clock,
so the enable paths into them lose that much of the cycle. That is the
price of a gate ahead of a deep tree.

The ``pclk`` tree is local to the APB block in the west column and is built
by the tree builder from the pin.

Repair after the tree
---------------------

Once the tree is built, the flow sets ``::clock_tree_built`` and reads the
constraints again, so that port budgets count from the mean clock arrival.
It repairs slew, setup and hold at both corners (ss_100C_1v60 and
ff_n40C_1v95), hold with a margin of 0.08 ns over the 40 ps uncertainty.
Setup repair stops after 100 passes over a tenth of the failing endpoints.
On the current placement, with parasitics estimated from placement:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - after the tree
     - WNS (setup)
     - TNS (setup)
     - worst hold
   * - before repair
     - -1.62 ns
     - -31.4 ns
     - -0.05 ns
   * - after repair
     - -0.19 ns
     - -0.98 ns
     - +0.08 ns


Routing
=======

Signals and clocks route on met1 to met4 (clocks on met3 and met4), and
met5 carries only the grid. Global routing takes the platform's layer
adjustment of 0.2 on met1 to met3 and 0.1 on met4, and runs at most 60
congestion iterations. The estimate at placement keeps its stricter 0.45 on
met1 and met2 and 0.35 on met3, which with 30 iterations did not converge
in 75 minutes (run 17), so its overflow is a relative figure for comparing
placements. Pin access is left to detailed
routing, because ahead of global routing it ran for over ten minutes on one
thread at the SRAM pins. Detailed routing starts only from a global route
without overflow.

The SRAM views carry a gate area of 0.06 um\ :sup:`2` on every input pin,
so antenna repair sees the nets into the macros as well. Diodes are
inserted after global routing with a ratio margin of 30%, and after
detailed routing up to three more rounds follow, each with another routing
pass. The finished layout gets plain fill cells only, because decap cells
placed after routing can break spacing to the wires already there.

Global routing runs in two sessions. The first routes, then repairs slew,
capacitance, setup and hold with the routes' parasitics and reroutes only
the nets that change. The second routes that design afresh and repairs
antennas, because antenna repair on incrementally rerouted nets stopped the
router (GRT-0228, run 23). Detailed routing follows the second route.

On the current floorplan global routing reaches zero overflow, but the
detailed router does not converge: run 24 left 97,759 violations after its
first pass and 69,643 after its second, nearly all met1 and met2 shorts,
where the global route had used only 34% and 37%. The global route must
therefore keep more of met1 and met2 for pin access. Run 24 also showed
that a repair holds only on the route that it saw, since the fresh route
lengthened some repaired nets (setup from -0.70 to -4.28 ns), so the last
repair belongs after the last global route.


Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - layer
     - shape
     - role
   * - met1
     - rails, 0.48 um
     - standard cell rows (2.72 um pitch)
   * - met4
     - vertical straps, 1.6 um, each net at 434.24 um pitch
     - outside the macros; feed the rails, carry the grid north and south
   * - met5
     - horizontal straps, 1.6 um, each net at 27.2 um pitch
     - across the whole core, over the macros, where they reach each
       macro's met4 supply ring at its west and east faces

The planned 153.6 um pitch was tightened for the met5 straps when the grid
was built. The met4 straps first stood at 54.28 um for each net. Every met4
strap blocks about two met4 tracks and, with its via stacks down to the
rails, about four met2 tracks, all upright, so from run 50 on they stand at
434.24 um to give the line buffer column back upright tracks. A rail is
still fed every 434.24 um, where it drops under a millivolt.

The macros' supply pins are met4 rings on their west and east faces, and
met3 rings along the other two. A met5 strap that crosses a macro
therefore connects to it twice. The supply pins of the slice are the met5 strap
ends on the west and east edges. Signals use met1 to met4.

The specification allows a static IR drop under 3% per rail. We plan to
the lowest supply, 3% of 1.60 V or 48 mV, with 36 mV for the met5 and met4
mesh and 12 mV for vias and rails. The load is nine macros at 6 mW each
(54 mW) and an estimated 60 mW of cells, about 64 mA at 1.8 V. With 13
met5 straps of 26 ohm (2.95 mm of 3.2 um met5 at 0.0285 ohm per square)
fed from both ends, each carries about 5 mA and drops about 16 mV at its
middle. The cell figure is replaced by the workload's activity when it
exists, and the sign-off IR check gives the measured drop.


Sizes and margins
=================

Core and utilization
--------------------

0.38 mm\ :sup:`2` of cells and 2.28 mm\ :sup:`2` of macros give
2.66 mm\ :sup:`2`. At 46% the core is 5.78 mm\ :sup:`2`, and at 3:2 it is
2950 x 1960 um (46.0%). The macro field takes 2170 x 1580 um, which leaves
a 760 um west column, a 359 um north strip and a 630 um wide region
east of the tag macros for the logic. The wider channels of the final
floorplan (300 and 250 um) and the synthesised area (0.54 mm\ :sup:`2`
with scan flops) give the 3065.90 x 2042.72 um core of the Outline table,
with a 877 um west column and a 237 um north strip.

S2 timing budget
----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item (ss, 100 C, 1.60 V)
     - ns
   * - tag macro data valid after the falling edge (6.0 + 0.48 x 1.1)
     - 6.5 (est.)
   * - data macro address setup
     - 0.1
   * - setup uncertainty
     - 0.3
   * - skew allowed between tag and data macro clocks
     - 0.15
   * - available for vote, compare, way select and wire
     - 4.95
   * - used: vote 0.3, 21-bit compare 1.0, way select 0.4, 1.6 mm
       buffered net to six address pins 2.0 to 2.5
     - 3.7 - 4.2
   * - margin
     - 0.75 - 1.25

With the full 0.7 ns of skew and OCV on the unshared clock path the S2 path
would fail by up to 0.35 ns, which is why the macro pins share one
subtree. The way-1 vote and compare are instantiated from kit cells
(a majority cell and an XNOR per bit, then a NAND, NOR and AND tree over
22 bits). Synthesis maps every cone against the full 12 ns period and
would trade this half-cycle cone's depth for area, as it did with a
1.3 ns four-input OR on one placed run.

S3 has the same 4.95 ns from the data macros' output and uses about 1.5 ns
(vote, the byte select against the forwarded beat and a short wire to its
register). The forwarded beat starts from the S3 registers, so
its trip to the line buffer's read port and back has the whole cycle.
The port finds its entries next to them and folds the beat into one select
per entry and beat, because a select that crossed the die twice, or a beat
bit that fanned out to every entry, missed the cycle by up to 1.05 ns in
placement.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - interface
     - outside
     - inside
     - use
   * - AHB
     - 6.0 ns
     - 5.7 ns
     - input wire and the streaming compare (``haddr`` to the
       ``hreadyout`` register, 32-bit equality); outputs straight from
       registers
   * - AXI4
     - 4.5 ns
     - 7.2 ns
     - handshake logic; outputs from registers, write data through its
       voter
   * - APB
     - 16 ns
     - 23.7 ns
     - on ``pclk``; outputs from registers

Inside is the period less the outside delay and the 0.3 ns setup
uncertainty, counted from the mean clock arrival at the port registers.
With the minimum outside delay of 0 ns, a port register whose clock
arrives later than the mean needs the difference as data delay to meet
hold, which is why skew at the port registers is kept small.

Line buffer and cells
---------------------

An entry copy holds 128 data bits, 16 byte-valid bits and 50 bits of
control (line address, way, kind and state). Twelve entries of three
copies hold about 7,000 flip-flops, about three quarters of the slice's.
At 8 entries the slice has about 26,000 cells and at 16 about 42,000,
against the specification's count of 34,000.

ECO budget
----------

The flight-model ECO may add or resize 4% of about 34,000 instances,
about 1,360, and add hold buffers up to 8% of 0.38 mm\ :sup:`2`, about
30,000 um\ :sup:`2`. It must tighten hold uncertainty from 40 ps to 60 ps
and the transition limit from 1.5 ns to 1.0 ns. A sky130 flip-flop output
reaches 1.0 ns at about 330 um of load and 1.5 ns at about 510 um, so every
long net left between the two would need a change, far more than 1,360.
The base flow therefore repairs transitions to 1.0 ns and hold to a margin
taken from its correlation with sign-off, while sign-off judges the base at
its own targets. The base layout keeps whitespace beside its register
clusters, so that the ECO can place hold buffers within 10 um of where
they are needed.


Verification
============

The ordering rules are model-checked with two Murphi models, run by
``make model``: a message model of line buffer entries and AXI
transactions, and a cycle model of the lookup pipeline with its tables and
only the stalls and replays stated here. Each counterexample that the
models gave led to the rule named below and has a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - counterexample
     - rule
     - testbench case
   * - a failed fill leaves its dirty victim in place, and a second miss
       to the set opens a second eviction of the same line
     - a miss whose victim line is held by an eviction entry waits for
       its write response (ordering rule 3)
     - ``+test=axi_error``: second miss at once after a failed fill, also
       with the eviction in the top entry and free entries below it; one
       AW per line in flight
   * - a store's dirty-bit write lands between a scrub read and its tag
       rewrite, which restores the clean word
     - any tag write to the slot cancels the tag rewrite (interlock)
     - ``+test=scrub``: store between scrub read and rewrite; all tag
       copies dirty afterwards
   * - two ports send locked reads in the same cycle, and a lock keyed to
       every port's hold grants neither
     - only the granted locking port holds the others off
       (fault-tolerance rule 3)
     - ``+test=lock``: two locked read-modify-writes started together
   * - a store merges into its entry at the edge its write slot is
       granted, and the bytes are freed unwritten
     - only a closed store entry gets write slots; a store to a closed
       entry waits
     - ``+test=stores``: back-to-back stores to both beats of one line

The models also confirmed, without a counterexample, that a read of the
victim line never sees the new line's data between the fill's data and tag
writes (``+test=collide``), that no read of a line passes its writeback on
AXI (``+test=collide``, with reads answered before writes), and that a full
line buffer does not deadlock (``+test=lb_full``).

To finish within five minutes each, the models are cut down. Both have one
set (so every line collides), three lines, two ports, three line buffer
entries, lines of two one-bit beats (a beat stands for a byte lane), stores
that always write 1, and a fixed budget of requests per run (4 in the
message model, 3 in the pipeline model). They leave out the counters, the
reset sweep, APB and streaming, and they do not check livelock (endless
replays). The message model treats a lookup as one atomic event and has no
scrub. The pipeline model allows one upset per run, in a valid slot,
scrubs only that slot, and lets only fills fail.

The pipeline model decides a lookup one edge earlier than the RTL. In the
model a lookup is granted and reads the tags at one edge, and at the next
(the end of S2) it reads the data macros, decides against the line buffer
and applies its allocation or merge. The RTL reads the data macros at the
end of S2 too, but decides at the end of S3, and its allocation or merge
lands in the entries one edge after that. This leaves out two things:

* The edge between the data read and the decision. Line buffer changes at
  that edge (a fill beat arriving, a macro slot granted, an entry freed)
  are seen by the RTL's decision but not by its data read. Ordering rule 7
  is what keeps this safe, and the model does not check it across that
  edge.
* The replay that the later decision needs. A lookup replays when the slot
  one edge ahead of it was a lookup in the same set that allocated an
  entry or merged a store, because that command has not yet landed in the
  entries. The model has no such replay, since every lookup in it already
  sees the command of the lookup ahead.

A replay itself only sends the request back to arbitration, which the
model allows at any time. What the model cannot show is that the replay
condition is wide enough, because it never holds a lookup that decides
against entries still missing the previous command. That rests on the
testbench alone: its runs reach the replay (the lookup's ``conflict``
branch is covered), and ``+test=collide`` sends two and four ports to one
set at once.

The self-checking testbench is written from the Catmint-L2 port interface against
a reference model of the slice's function. Its own SRAM models flip chosen
bits on request and can start at random contents. Voting, counting and
scrubbing are checked against injected upsets. The workload run prints
``FIGURE hit_latency_cycles`` and ``FIGURE beat_interval_cycles``. The
runs and the cases each covers are listed in the Catmint-L2 design review.

Upsets in registers are made by a wrapper around the testbench
(``catmint_l2_upset_tb``), run by ``make upset-sim`` in CI. At a falling
``clk`` edge the wrapper deposits a flipped bit into one copy of a register
that holds live data, so the next rising edge reads the flipped copy. It
prints every upset with its cycle, copy and bit. The wrapper reaches into
the RTL's hierarchy, so it cannot be one of the sign-off's benches. The
design's own bench must stay outside the design, and the sign-off builds
an extra bench for its mutants on a flattened netlist, in which the copies
have no names. The two runs therefore count for neither coverage nor
mutants.

* ``+test=upset_entries`` makes 27 upsets in entries 0 to 7 of the line
  buffer, nine in each copy: bytes that a store or an arrived fill beat
  holds, byte-valid bits of stores, and control bits. Four ports run
  traffic with stores and evictions, and the scrub runs.
* ``+test=upset_registers`` makes 45 upsets in every copy of the write data
  and strobes of each port, of the line buffer's fill, eviction, event and
  write registers, and of the AXI write data and strobes.

The voters hide every upset except those in a write register, which
reach one macro copy. Those are aimed at port 3's store misses in sets 100
to 123, which no other access reaches, so that the read-back of the
touched lines counts each of them once, and a scrub pass counts it again
and repairs it. Both runs then check every read, writeback and memory byte
against the reference model, all nine counters, and that the three copies
of every valid word are equal. With ``+upset_copies=2`` the wrapper puts
the same bit into two copies, and both runs fail, on wrong read data,
writeback strobes that are not all ones, and in ``+test=upset_entries`` a
port that never completes (``make upset-sim-bad``, in CI). Both runs pass
with ``LB_ENTRIES`` at 8, 11 and 16.

The testbench times ``apb_irq`` against the interface's 3 ``pclk``
cycles. The rise is counted from the failing beat that sets
ERR_STATUS.valid, and the fall from the ``pclk`` edge that completes the
clearing write. ERR_STATUS.valid is set two ``clk`` edges (24 ns) after the
beat and the synchroniser adds two ``pclk`` edges, so the rise comes at the
second ``pclk`` edge after the beat, or at the third when the first edge
follows the beat by less than 24 ns. ``+test=axi_error`` and
``+test=reset_clk`` see it at the third edge at worst, so the figure holds
with no margin. It holds only while two ``clk``
cycles are shorter than one ``pclk`` cycle, which ``+test=apb_counters``
at 25 ns is not, but that run has no AXI error. A copy of the RTL with one
more ``pclk`` stage on ``apb_irq`` fails ``+test=axi_error`` on the rise.
The fall has margin: ``apb_irq`` is already low when the clearing write
completes, and a copy with four more stages still passes (eight more fail).

The testbench does not read ``LB_ENTRIES`` from the RTL, because a
synthesized netlist carries no parameter and the flow sets its own value.
The runs that walk every entry (``+test=stores``, ``+test=lb_full`` and
``+test=axi_error``) first measure it at the pins. Sixteen store misses to
empty sets, against a memory that answers after 250 cycles, leave one read
outstanding for each entry, and their IDs must be exactly 0 to that number
less one. A count outside 8 to 16 fails the run. From then on the AXI memory
model fails any ID at or above the count, and any moment with more of the
slice's transactions outstanding than entries. All twelve runs pass with
``LB_ENTRIES`` at 8, 11, 12 and 16.

The ``+test=apb_counters`` run drives ``clk`` at 25 ns instead of 12 ns.
The slice is timed at 12 ns, so it works at any longer period, and the APB
handshake holds its request word until the acknowledge whatever the ratio
of the two clocks. At 12 ns the ``clk`` side always captures the word
within three ``clk`` cycles (36 ns) of its load, before the next ``pclk``
edge at 40 ns, and a request word that did not hold would never be seen.
At 25 ns the capture comes after that edge, so the run's reads of every
register alias would return the wrong response. Every other run keeps both
clocks at their nominal periods.

Mutants that no run catches
---------------------------

A few mutants of the sign-off's draw change nothing that a test written
from the port interface can see. They are listed here, with the reason,
rather than answered with a test.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - why no run can catch it
   * - the line buffer's slot round robin pointer stuck, so the lowest
       pending entry always wins
     - it changes only the order of macro slots among entries, which the
       port interface leaves free, and no entry starves because every
       entry's work is bounded
   * - the line buffer's slot pick taking store writes level with
       eviction reads
     - it changes only whether an eviction read or a store write of another
       line gets the next macro slot. An eviction of a line already waits
       for that line's store entries by itself (ordering rule 4), and the
       port interface bounds neither an eviction's AW nor a store's macro
       write in time, so the order is free at the ports.
   * - a port's ``lock_hold`` without reset
     - the arbiter's lock record is reset, and a new lock sets
       ``lock_hold`` when its first transfer is accepted, so the stale value
       is never used
   * - the S2 data address without reset
     - it is loaded every cycle, so a stale value reaches the data macros
       only in cycles in which they are not selected
   * - one of the three copies of a port's write data loading in the
       wrong cycles
     - the copy misses the edge that captures the write data but takes
       the same data one edge later, because AHB holds ``hwdata`` through
       the data phase and the strobes follow the held address, and the
       store merges later still. A copy of the RTL with this change in all
       four ports passes ``+test=upset_registers``, whose upsets in the
       other two copies would expose a copy that held wrong data.
   * - the closed term of a fill entry's R beat accept
     - a fill closes only after both beats have arrived, which already
       stops the accept. Only an R burst with RLAST on its first beat, which
       ARLEN 1 forbids, would show a difference.
