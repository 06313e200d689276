# Catmint-L2

Catmint-L2 is one slice of the triple-redundant L2 cache of a radiation-tolerant quad-core processor, built in
sky130hd at 83.3 MHz. The slice is a two-way set-associative cache of 128 sets of 16-byte lines, and it holds every tag
and data bit three times in nine SRAM macros. Every read returns the bitwise majority of the three copies, a scrub
sweeper rewrites outvoted copies, and line buffers keep dirty data in three copies behind voters. Four cores reach it
through 64-bit AHB-Lite slaves, misses go to the memory controller through a 64-bit AXI4 master, and scrub control and
correction counters sit behind an APB slave on its own clock.

![Routed layout of run 69](runs/69_route.png)

Routed layout of run 69 (commits 3be5601 and 5f00516): the line buffer fills the west column from the south to the
north edge beside the clock pin, the tag row stands over the two data rows in the east, data copy 0 is mirrored, and
the ports sit along the north edge. Detailed routing used 7.69 m of wire on met1 to met4 (signoff's figure).

## Status

Catmint-L2 is not signed off. The sign-off of record is run 69 ([record](runs/69_signoff.rst)): the flow rebuilt
from a clean checkout at 8 threads (commit 3be5601, and 5f00516 from detailed routing on), with detailed routing on a
fresh global route of the repaired netlist, and one whole `make signoff` at commit e782fc4 on its layout, with verdict
SIGNOFF OPEN. It passed 24 checks: design, size, structure, bench, equiv, crossings, coverage, placement, gatesim,
grid, parasitics, corners, power, macros, ir, routing, constrained, exceptions, sdc, lvs, rtl, mutants, drc (the kit's
deck) and goals. Open are setup (-0.530 ns at ss, 48 of 28,806 endpoints, -7.459 ns in all), 28 antenna nets, 311
pins over the slew limit at ss and 15 over their capacitance limit, and 3 clock pins over 150 ps at tt. Hold passes
at every corner (+0.015 ns at ff). Of the project's own checks `scan-sim`, `xcheck`, `check-floorplan` and
`check-copies` pass on run 69's database, and `check-clocks` fails (insertion 3.820 ns and skew 1.003 ns at ss, 0.623
ns among the macro clock pins). The run before, run 62 (commit 9675ab9), read -3.086 ns of setup and 949 slew pins
([record](runs/62_route_order.rst)); run 24 (commit 5bdb0a0) was the first whole `make signoff`, on a layout whose
detailed routing was stopped after two passes with 69,643 violations ([record](runs/24_first_routing.rst)).

The flight ECO ran to the end on run 62 (run 71, [record](runs/68_fresh_antennas.rst)): its `make signoff-flight`
passes routing, drc, lvs, hold at 60 ps and every `check-flight` item, and leaves setup at -5.789 ns, 1,498 slew pins
and 78 antenna nets open. A macro clock balance in the closing ECO (run 70) cost the data macros' reads more than it
gained, so it was taken out again.

Runs 73 to 78 ([record](runs/69_signoff.rst)) tried the next steps on run 69's layout and netlist, and none of them
moved to the main line. Repairing antennas on the route that the router follows and running the diode rounds in a
session of their own (run 77, branch run73) leaves 3 antenna nets against 28, but the repair's congested reroute
costs setup (-1.040 ns at signoff, 24 checks passed). The closing ECO (run 74) repairs setup to -0.157 ns on its
estimate, but its incremental route detours nets and it reads -2.802 ns once routed, and a fresh route in the same
session (run 78) reads -7.899 ns. A second clock gate per line
buffer entry copy (run 76, branch gate74) made the tree later (4.08 ns at the tree stage against 3.81), because each
gate's registers still cover the whole column. The flight ECO on run 69 (run 75) was stopped, since its diode rounds
route every net again and would not have ended within the session.
The branches that the run table and the records name lived only in the earlier build machine's checkout, so their commits are not in
this repository; their records say what each one changed. Run 69's own commits (3be5601 and 5f00516) are among
them, and run 79 repeats run 69 on the main line's flow at commit 716d293.

Run 79 ([record](runs/69_signoff.rst)) rebuilt the flow from a clean checkout of commit 716d293 on a new build machine
at 8 threads and repeats run 69 wherever both were read, through the routing stage, the antenna session, the router's
own passes and the first diode round. It was stopped in the second diode round, so it has no sign-off figure, and run
69 stays the sign-off of record. The pending rows for slack, electrical and clocks name the failing items of run 69
one by one (`setup/func/ss_100C_1v60`, `slew/*/ss_100C_1v60` and so on), so a miss of any other item, such as hold
at ff, fails the verdict. A closing ECO whose repaired netlist is routed afresh in a session of its own was tried
to the end of that fresh route on a probe layout (one router pass): the repair's -0.174 ns estimate became -0.808 ns
with 51 detoured nets, worse than the unrepaired netlist's fresh route in run 69 (-0.554 ns), so it stays off the main
line ([record](runs/69_signoff.rst)).

The cause of the routing failure is now known (design review finding C3, [runs 30 to 43](runs/30_routability.rst)).
The global route that run 24 followed reserved only 20% of met1 to met3 and put 4.87 of its 7.16 m of wire on met1 and
met2, where every pin also needs its access. The flow now uses one capacity model from the placement estimate to the
last global route (0.6, 0.45, 0.2 and 0.15 on met1 to met4), places the line buffer in the west column up to the north
edge at a density of 0.32 (run 37, commit 4df0ad6), repairs antennas on the fresh global route and then repairs
timing on incremental routes, so that detailed routing follows the route that the repair saw. With that placement the
router's first five passes on a probe leave 72,199, 38,914, 35,527, 21,527 and 18,520 violations against run 24's
97,759 and 69,643 after two, and met1 shorts fall from 47,218 to 9,926, but the line buffer's wire now fills met3 and
met4 over the column as well, and the full global route under the shared model did not clear its overflow within
three and a half hours (run 37, stopped). Whether the router converges on this placement is not yet known. If it does not, the column needs about a third more area or a third less
wire, which is a floorplan or architecture change to be reviewed first.

Since then (runs 44 to 46, [record](runs/44_reserve.rst)) the flow takes the reserve that routes a flat sky130hd block
with SRAMs (0.45, 0.35, 0.1 and 0.1 on met1 to met4), and the tree builder moves the entry clock gates before the trunk
is built. Run 47 (commit d821a21, 8 threads, [record](runs/47_structure.rst)) repeats run 46 exactly: ss insertion
3.54 ns, setup -0.252 ns and hold +0.080 ns at the tree stage, and a 60-iteration global route (a probe at 4 threads)
that keeps 1,424 overflow in the line buffer column and reads -8.55 ns of setup on the route's parasitics, so the flow
does not start detailed routing. The overflow comes from the line buffer's structure: every entry copy is spread over
the whole column, so each entry's enables, voted control and gated clock run its full height. The global placer could
not be made to keep the entries compact (regions per entry diverge, and it reads neither instance padding nor a seeded
start), and a wider column needs a new macro field. Both are changes to be reviewed under design review finding C3.
A detailed-routing probe on run 47's route (8 threads, no antenna rounds, no timing repair) ended its own passes with
2 violations, both one net (`data_addr[4]`) that the global route led across the macro `u_data.u_copy0_hi`. Every
other overflowing edge, the column's included, was cleared by the detailed router. Rerouting that net alone left 6
shorts on the same net.

Runs 48 to 51 ([record](runs/48_mirror_straps.rst), 8 threads) removed that overflow at its two causes. Data copy 0 is
mirrored (design review finding C1), so its address pins no longer face the column's corner, and the met4 straps stand
at 434.24 um for each net instead of 54.28 um, because each strap and its via stacks took about five upright tracks
from the column. With the placer also kept out of the lane beside `u_data.u_copy0_hi`'s west face, run 51's fresh
global route (commit cdbfdbd) is the first under the shared capacity model with no overflow, at -2.80 ns of setup and
-0.46 ns of hold before repair. A detailed-routing probe on run 48's route (764 overflow, no timing repair, 3 threads)
converged to no violations in 15 passes.

Runs 52 to 54 ([record](runs/52_routing_stage.rst), 8 threads, run 51's placement) take the routing stage through.
Three tool faults were found and worked round: the antenna repair leaves its nets marked stale, which only a placement
estimate clears (EST-0104); a repair wrapped in an incremental route of its own drove an edge's usage below zero
(GRT-0228); and the tree builder's long-wire repair had put a buffer into the north trunk line, which is why run 51's
tree read 4.31 ns (run 53's tree reads 3.56 ns again). Run 53's route repaired setup to -0.886 ns by the resizer's
figures, but about 150 nets in every route made under the full negotiation take long detours round the mouth between
the line buffer column and the tag row (one 0.76 mm net has guides over the whole die), and the stage report reads
-2.50 ns (run 53) and -2.80 ns (run 54, commit 52754d5, a fresh final route with no overflow). A detailed-routing
probe on run 53's route converged to no violations in 13 passes and three antenna rounds (8 antenna nets left), and
its extraction reads -3.61 ns of setup and 8,651 pins over the 1.0 ns transition limit at ss. Run 54 is the flow's
first detailed route: the router and its three antenna rounds converged to no violations (8 threads, 77 minutes),
and on its layout signoff's routing and lvs checks pass every item (`--only`, commit 52754d5). It misses setup by
5.42 ns at ss (893 endpoints), hold by 0.22 ns (six endpoints), the slew limit on 1,737 pins and the antenna rule on
29 nets, and its clock pins reach 1,039 ps of slew at tt. The kit's deck finds 6 npc.2 markers and nothing else. A closing ECO
probe on run 53's layout made setup worse (-3.61 to -4.91 ns), because its incremental routes detour as well, so it
is not merged. The detours round the column's mouth come first, then the closing ECO.

Runs 55 to 58 ([record](runs/55_reserve.rst), 8 threads, run 53's placement and tree) trace the detours to the
reserve of the global routes. A map of the guides' demand shows met2 full over the whole line buffer column, so the
router reached zero overflow by sending the nets that lost the negotiation round the die. With 0.35 on met1 and 0.25
on met2 instead of 0.45 and 0.35 (commit d86e29b), a route of run 54's netlist keeps 45 detoured nets instead of 147
and reads -0.81 ns instead of -2.80 ns, for 15% more violations in the detailed router's first pass. The routing stage
now takes 25 minutes, and the antenna repair runs on the final global route (commit 0c43452). Run 57's router
converged to no violations in 13 passes (12 minutes) on 7.44 m of wire, and its diode rounds found 639, 269 and 124
violations against run 54's 1,775, 377 and 147. On run 57's layout (`signoff --only`, its own folder) routing and
lvs pass, hold passes at every corner, and setup misses by 3.98 ns at ss (950 endpoints), mostly behind repair
buffers that were sized for the first global route. 21 nets break the antenna rule, and the kit's deck finds 5 npc.2
markers where an `o21ai_0` abuts an `and2_0`. The closing ECO (`make route_eco`, run 58) repaired the
routed layout on its own extraction and routed every net again along the guides, but its incremental global route
sent a changed net round the column (1.34 pF) and setup went to -10.29 ns, so `finish` still reads the detailed
route and the ECO stays a trial.

Runs 59 to 61 ([record](runs/59_parasitics.rst)) find why signoff read so much worse than the flow. The flow had
estimated wires with the platform's per-layer figures, which lie near the typical extraction rules, while signoff
extracts ss with the maximum rules. A fit to run 57's extraction (`scripts/rc_fit.py`) gives met1 and met2 1.87 times
the platform's resistance at ss, and the flow now uses the fitted figures for each corner (commit 92237fa). With them,
run 57's own route reads -4.25 ns, close to signoff's -3.98 ns. The global routes also left long nets on met1 and
met2, and on run 57's netlist a fresh route that assigns layers by resistance reads -1.60 ns and -232 ns of TNS
against -2.86 ns and -643 ns for the plain assignment, with 41 detoured nets instead of 71 (commit 8983b3a).
`o21ai_0` now keeps one free site on its right for npc.2 (commit ab6a313). Run 60 (8 threads) places, builds the tree
and routes with all three. Its router converged to no violations in 13 passes on 7.73 m of wire. Its global routing stage read -3.05 ns after the repair on the final route, where a net rerouted by the resizer's own incremental route drives 0.83 pF. After three antenna rounds (13 nets left over the rule) the finish stage's own extraction reads setup -2.868 ns, -59.4 ns of TNS and hold +0.025 ns, against -3.965 ns on run 57's layout; signoff has not yet read run 60's layout. Run 61 (6 threads, run 60's placement) splits the clock tree's overloaded
leaf buffers and uses smaller leaf clusters (commit de6a07c), which leaves 3 of 9,963 clock pins over the ss
equivalent of signoff's 150 ps at tt on the tree's estimate, against 3,568 in run 60; its global routing stage
reads -3.32 ns, and its detailed routing was stopped to leave the machine to run 60.

Runs 62 to 67 ([record](runs/62_route_order.rst)) are the first whole sign-off on that flow and a change to the
order of the routing stage's last steps. Run 62 (above) repeats run 61 exactly up to the routing stage, and its
layout removes the npc.2 markers, cuts the antenna nets from 21 to 7 and the clock pins over 150 ps at tt from
2,609 to 3, and passes the port registers' arrival. Its setup of -3.086 ns comes from the routing stage's antenna
repair: the timing repair had read -1.00 ns, and the antenna repair then legalised the placement and rerouted the
moved cells' nets incrementally, which sent a 1.0 mm net (`net14815`) over 6.1 mm of guides, 3.8 mm of them on met1.
The antenna repair now runs ahead of the timing repair on the final route (commit 85c9b39), which leaves -2.10 ns
(run 65), because the timing repair's own incremental route detours the `err_addr` nets. Fresh routes made after the
repairs in the same session read -3.10 and -3.43 ns (runs 63 and 66), each sending one `buf_12` net round the
column, while a fresh route of the same netlist in a session of its own reads -0.603 ns and -6.2 ns of TNS with 51
detoured nets. So detailed routing now starts with a fresh global route in its own session (commit bcf327d), and
run 67 (run 65's routing stage, 6 threads) reads -0.603 ns on that route. Its detailed router converged to no violations in 17 passes, but that route
left 1,032 nets over the antenna rule for the diode rounds (5,945 diodes in the first round against run 62's 1,213),
whose reroute was still running at this landing.

![Routed layout of run 57](runs/57_route.png)

Routed layout of run 57 (commit 0c43452): the line buffer column (west) and the channels round the tag row and the
two data rows, on 7.44 m of wire against run 54's 8.04 m.

![Guide demand of run 54's final route](runs/54_demand.png)

Guide demand against the derated capacity of run 54's final global route, 20 um bins (met1 and met2 on top, met3
and met4 below; blue under 70%, yellow to 90%, red to 110%, magenta above), made by `scripts/guide_demand.tcl` and
`scripts/demand_png.py`.


What is closed:
- the specification, interface, design review and integration notes (`doc/`), and both Murphi models (`make model`);
- the RTL of every unit at full size with all nine macros, frozen (below), and the bench on it: hit latency 5 and
  beat interval 1, all twelve runs passing at 8, 11, 12 and 16 entries;
- `LB_ENTRIES` = 11, the size nearest the planned 34,000 cells (33,506 cells after synthesis, run 16);
- mutants 90% of 30 and 90% of 20 in control, coverage 100% of lines and 99.5% of branches, both in CI;
- full scan: every flop swapped for its scan twin, nine chains stitched by location (eight of 1,234 or 1,235 flops on
  `clk`, one of 70 on `pclk`), held by `scripts/check_floorplan.tcl`, and shifted through every chain by
  `make scan-sim` on run 69's final netlist;
- the four-state reset check under Icarus (`make xcheck`): no control output unknown in or after reset, on run 69's
  hand-off netlist (29 outputs over 320 cycles after reset);
- constraints for `func` and `shift` that pass sdc, constrained and exceptions on the routed layout, and the floorplan
  held to its targets (utilization, outline, macro orientation, keep-outs, pin sides, chains, layers);
- the final netlist proved equal to the synthesised netlist and to the RTL (3 of 30,771 compare points on random
  cycles), and gate-level simulation of every bench run on both netlists (run 24);
- upsets in one copy of line buffer entries and of every triplicated register are outvoted under traffic, and the same
  runs fail with two copies upset (`make upset-sim`, `make upset-sim-bad`, commit 3d81dd7);
- the supply feed points: both rails are fed only at the met5 strap ends on the west and east die edges (151 VDD and
  150 VSS points, `[power] sources`), where the chip's straps join the slice's. Run 24's layout reads 0.48% on VDD and
  0.49% on VSS at 161 mW (estimate), `signoff --only ir` on commit 6832a73;
- routing, DRC and LVS: on run 69's layout (whole `make signoff` at commit e782fc4) signoff's routing and lvs checks
  pass and the kit's DRC deck finds nothing, as on run 62's, since every legalisation keeps a free site on the right
  of `o21ai_0` (commit ab6a313). Detailed routing converges to no violations within the router's own passes and three
  diode rounds;
- hold at every corner on run 69's layout (+0.015 ns at worst, at ff), and the port registers' arrival;
- the hand-off views: GDS, LEF, Liberty for each corner (one session a corner), the netlist, SPEF for each corner
  (the kit's max, nominal and min extraction rules for ss, tt and ff) and SDC for each mode, built by `make handoff`
  on run 69's database, the Liberty views without the constraints' driving cells (commit b0a5e66).

What is open (each in `signoff/pending` with its figure):
- setup on run 69's layout: -0.530 ns at ss (48 endpoints, -7.459 ns in all). By class, worst first: an entry's
  voted control through the entry select into the miss controller's error address (`err_addr`, 14 endpoints,
  -0.530 ns) and into the line buffer entries' own clock gate enables (14, -0.323 ns); the line buffer into a
  response register (-0.427 ns); the tag macros' reads into every data macro's way bit (`addr0[1]`, 6, -0.084 to
  -0.343 ns, design review finding C1); an AHB address into a port's ready (-0.290 ns); and the AXI write id into the
  miss controller's write data copies (6, -0.235 ns). The closing ECO (`make route_eco`, run 74) repaired these to
  -0.157 ns on its estimate, but its incremental global route of the 837 changed nets detoured 61 nets, and after
  routing every net again it read -2.802 ns on its own extraction. A fresh global route of the whole repaired
  netlist in the same session (run 78) read -7.899 ns, as the routing stage's same-session fresh routes did (runs 63
  and 66), so the round's fresh route needs a session of its own, as detailed routing's has; that has not been run.
  Run 62 read -3.086 ns, run 57 -3.98 ns and run 24 -6.57 ns;
- electrical on run 69's layout: 311 pins over the 1.5 ns slew limit at ss (worst `_4427_/A` 3.324 ns) and 23 at tt,
  15 over their capacitance limit at ss, 6 at tt, and one tag macro output (`u_tag.u_copy1/dout1[26]`) at 28.73 fF
  against its 27.56 fF at ff;
- antennas: 28 nets over the rule on run 69's layout after the three diode rounds, most of them long met3 nets
  into the response and error registers, because diodes placed on one fresh route do not carry to the next, and
  detailed routing follows a route made after the repair (7 on run 62's). Run 77 (branch run73) repairs on the
  route that the router follows and runs the diode rounds in a session of their own: 3 nets are left, but the
  repair's legalisation reroutes nets with congestion allowed, and setup reads -1.040 ns, so it stays off the main
  line;
- the clock tree on run 69's extracted layout (`check-clocks`): insertion 3.820 ns at ss against 3.5 (the line
  buffer's gated flops), skew 1.003 ns against 0.7 (0.957 ns inside the line buffer), and 0.623 ns between the macro
  clock pins at ss (0.335 ns at tt, 0.189 ns at ff) against about 0.15. Each entry copy's 194 registers sit behind
  one clock gate and lie over the whole column (about 800 by 1,800 um on run 69's placement; the control bits in
  its east third, the low and high data halves west of them), so each gated tree takes four levels of buf_16 after
  its gate. The macro skew comes from the tree's estimate of the data macros' branches: their long nets extract at
  0.13 to 0.15 fF/um against the 0.22 fF/um that the tree stage assumes, so the data macros arrive about 0.6 ns
  early. A balance of the macro pins on the extracted layout (run 70) costs the data macros' reads more than it
  gains on their way bit. signoff's clocks check finds 3 clock pins over 150 ps at tt (299.8 ps), on inner nets of
  the tree builder that the leaf split does not treat;
- the S2 way select (design review finding C1): data copy 0 is mirrored from run 48 on. On run 69's layout the way
  bit (`addr0[1]`) of every data macro misses, by 0.084 to 0.343 ns at ss (signoff, an estimate as the SRAM views are
  typical only), from the tag reads of `u_tag.u_copy0`, because the data macros' clocks arrive about 0.6 ns before
  the tag macros';
- the flight-model ECO: its stage, sign-off configuration, limits and own checks exist (`eco/`, `make flight`,
  `make signoff-flight`, `check-flight`). On run 62, its first routed base (run 71), it ran to the end: `make
  signoff-flight` passes routing, drc, lvs, hold at 60 ps at ss and ff, and every `check-flight` item (3.33% of the
  cells changed, largest move 9.91 um, hold buffers 0.27% of the cell area, no clock net changed), and leaves setup
  at -5.789 ns (base -3.086 ns), 1,498 pins over the 1.0 ns slew limit and 78 antenna nets open, since its reroute
  detours nets and each diode round makes new antenna nets;
- the pipeline model decides a lookup one edge earlier than the RTL and has no replay after a lookup ahead in the same
  set allocated or merged. The specification's verification section says what this leaves to the testbench.

### RTL freeze

The RTL is frozen at commit f91f392, the RTL of every flow run from run 16 on (`rtl/` and the design's file list have
not changed since). From here, an RTL change needs a reason from a report, a review finding or a failing test, given in
its commit message. The one candidate that the runs show is a second clock gate for each line buffer entry copy, which
run 25's tree record names as the remaining way to the 3.5 ns insertion delay at ss if placement cannot bring each
entry copy's flops nearer their gate.

### Outline

The outline is set by the floorplan stage and held by `scripts/check_floorplan.tcl`, so it can join the limits as a
goal on `die_area_um2`:

| item | value |
| --- | --- |
| die | 3086.14 x 2064.48 um (6.371 mm<sup>2</sup>, `die_area_um2` 6.3713e6) |
| core | 3065.90 x 2042.72 um (6.263 mm<sup>2</sup>, aspect 1.501) |
| utilization at the start of placement | 46% at the floorplan, 47.1% after scan stitching |

The die and core figures are signoff's own (`placement` figures of run 24) and the utilization is
`check_floorplan`'s on run 24's stitched database.

### Limits of the verification

- upsets are injected into the SRAM models, and into one copy of line buffer entries 0 to 7 and of every triplicated
  register by `make upset-sim` (27 and 45 upsets, in CI). Those two runs stand outside the sign-off, so they count for
  neither coverage nor mutants;
- racing stores from several ports to one byte accept any of the racing values, and a lock is checked for atomicity,
  not for holding off the other ports cycle by cycle;
- exact latency is checked only in the workload's quiet phase, and `apb_irq` is timed against the specification's 3
  `pclk` cycles, which its rise reaches with no margin;
- Verilator is two-state, so unknown control outputs are seen only by `make xcheck`, which runs idle traffic only;
- the scan simulation checks shift, not capture;
- surviving mutants that no test derived from the specification can see are listed with their reasons in the
  specification's verification section.

## Targets and results

Figures name the commit and run that produced them. Run 69's figures are signoff's, from one whole `make signoff` at
commit e782fc4 on the layout that the flow built from a clean checkout of commit 3be5601 (5f00516 from detailed
routing on, 8 threads), which detailed routing finished with no violations. Timing rests on the SRAMs'
typical-only Liberty with a 10% derate, and power and IR drop on the specification's 6 mW a macro, so they are
estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock | 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C | setup -0.530 ns at ss, 48 of 28,806 endpoints (estimate): **open** | e782fc4, run 69, `make signoff` |
| hold at ss and ff | 40 ps uncertainty | +0.015 ns at worst, at ff (estimate) | e782fc4, run 69, `make signoff` |
| hit latency | at most 8 cycles | 5 | e782fc4, run 69, `make signoff` |
| beat interval of a hitting burst | 1 | 1 | e782fc4, run 69, `make signoff` |
| mutants caught | 85% of 30, 70% of 20 in control | 90% of 30, 90% of 20 in control; survivors listed in the specification's verification section | e782fc4, run 69, `make signoff` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | e782fc4, run 69, `make signoff` |
| cells | about 34,000 | 33,497 after synthesis at `LB_ENTRIES` = 11 | e782fc4, run 69, `make signoff` |
| starting utilization | 46% | 47.5% of the core after stitching (46 +- 2) | e782fc4, run 69, `check-floorplan` |
| outline | about 3:2 | core 3065.9 x 2042.7 um (1.501), die 3086.1 x 2064.5 um | e782fc4, run 69, `make signoff` |
| clock insertion | at most 3.5 ns | 3.820 ns at ss, 2.118 ns at tt, 1.372 ns at ff: **open** | e782fc4, run 69, `check-clocks` |
| clock skew | at most 0.7 ns | 1.003 ns at ss, 0.514 ns at tt, 0.306 ns at ff: **open** | e782fc4, run 69, `check-clocks` |
| skew among the 12 macro clock pins | about 0.15 ns (plan) | 0.623 ns at ss, 0.335 ns at tt, 0.189 ns at ff: **open** | e782fc4, run 69, `check-clocks` |
| clock-pin slew | at most 150 ps at tt | 299.8 ps on 3 of 9,945 pins: **open** | e782fc4, run 69, `make signoff` |
| max transition | 1.5 ns | 311 pins over at ss, 23 at tt; 15 pins over their capacitance limit at ss: **open** | e782fc4, run 69, `make signoff` |
| port budgets, uncertainty, derates | AHB 6.0, AXI 4.5, APB 16 ns; 0.3 and 0.04 ns; 5% | in the SDCs; sdc, constrained and exceptions pass | e782fc4, run 69, `make signoff` |
| signal layers | met1 to met4 | held by `check_floorplan`, and by signoff's routing check | e782fc4, run 69, `make signoff` |
| global routing overflow | none before detailed routing | 0 at every route | 3be5601 and 5f00516, run 69 |
| detailed routing | clean | 0 violations in 12 passes and after each of three diode rounds, 7.69 m of wire | 3be5601 and 5f00516, run 69 |
| static IR drop | under 3% per rail | 0.74% on VDD, 0.74% on VSS, fed at the met5 strap ends on the west and east edges (estimate) | e782fc4, run 69, `make signoff` |
| power | none given | 168 mW at tt on the bench's workload (estimate) | e782fc4, run 69, `make signoff` |
| DRC, LVS | clean | the kit's deck and LVS pass | e782fc4, run 69, `make signoff` |
| antennas | clean | 28 nets over the rule: **open** | e782fc4, run 69, `make signoff` |

With one flat level, flat timing is the sign-off timing itself.

The flight model (`catmint_l2_flight`) is the same logic after a hold and transition ECO on the engineering model's
routed database. Its figures come from run 71, the ECO on run 62's layout (commits ec625fb and 4402b68, 6 threads,
`make signoff-flight`), since run 62 was the best routed base when it ran.

| target | specification | measured | source |
| --- | --- | --- | --- |
| hold at ss and ff | 60 ps uncertainty | passes at ss and ff (estimate) | run 71, `make signoff-flight` |
| max transition | 1.0 ns on core nets | 1,498 pins over at ss, 38 over their capacitance limit: **open** | run 71, `make signoff-flight` |
| setup | kept (12.0 ns at ss, 0.3 ns, 5% OCV) | -5.789 ns at ss, 160 endpoints (base -3.086 ns): **open** | run 71, `make signoff-flight` |
| changed cells | at most 4% of the base's instances | 3.33% | run 71, `check-flight` |
| largest move of a base cell | at most 10 um | 9.91 um | run 71, `check-flight` |
| hold buffer area | under 8% of cell area | 0.27%, the base's hold buffers included | run 71, `check-flight` |
| clock tree | topology frozen, buffers may be resized | no clock net changed | run 71, `check-flight` |
| antennas, DRC, LVS | clean | routing, drc and lvs pass; 78 antenna nets: **open** | run 71, `make signoff-flight` |

Cells after synthesis of the current RTL, with the line buffer kept as one module:

| `LB_ENTRIES` | 10 | 11 | 12 |
| --- | --- | --- | --- |
| cells | 32,014 | 33,803 | 37,053 |

These come from commit 8feb06c. The final RTL gives 33,506 cells at 11 entries (run 16). The first trial synthesis
(commit 6b4fbc7) gave 26,873, 31,678, 33,890 and 36,190 cells at 8, 10, 11 and 12 entries.

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks that CI runs (`.ci/run` installs the packages and calls it) |
| `make synth`, `floorplan`, `scan_swap`, `pdn`, `global_place`, `scan_stitch`, `place` | one flow stage each, with a database saved after each; a stage runs again when the content of its inputs changes |
| `make cts`, `global_route`, `detail_route`, `finish`, `gds`, `handoff` | the clock tree, global routing with antenna repair and then the timing repair on incremental routes, detailed routing after a fresh global route in its own session, the final database and GDS, and the hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode); `DRT_END_ITERATION` and `DRT_ANTENNA_ROUNDS` cap the detailed router for a trial |
| `make route_eco` | a trial of the closing ECO on the routed layout, outside the flow (`finish` reads the detailed route, because on run 57 the stage made setup worse), which repairs transitions (to 1.0 ns), capacitance, setup and hold (to 0.05 ns) on the layout's own extraction at ss and ff and reroutes globally only the nets that it changed and then routes every net in detail along the guides, in `ECO_ROUNDS` rounds (one by default); its figures are in `reports/eco_*.rpt` and on the `route_eco:` line of its log |
| `make check-floorplan`, `check-copies`, `check-clocks` | floorplan, pin, macro and scan targets; the three copies of every redundant register; clock insertion and skew at every corner |
| `make scan-sim`, `xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make flight`, `flight-gds`, `flight-handoff`, `signoff-flight` | the flight model's ECO on a copy of the routed engineering model, its GDS and hand-off views, and its sign-off with `check-flight` (changed cells, moves, hold buffer area, clock tree) and `check-flight-limits` |
| `make upset-sim`, `upset-sim-bad` | register upset runs on the RTL, and the same runs with two copies upset, which must fail |
| `make signoff` | rebuilds every result and runs `signoff run signoff/catmint_l2.toml`, the project's own checks and the flight model's sign-off; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make model` | the Murphi models of the ordering rules (outside CI, needs the `rumur` package) |

The test command is `make ci`. It needs these tools on the path: `signoff` (the project's sign-off), `yosys` with
`read_slang`, `openroad`, `verilator`, `iverilog`, `python3` and the sky130A PDK under `$PDK_ROOT` with
`sky130_fd_sc_hd` and `sky130_sram_macros`. `make model` also needs `rumur` and a C compiler, and `make gds` the
`klayout` Python module. The build folder is `build/`.

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/l2_ref_pkg.sv` | the self-checking testbench, its SRAM simulation models and the reference model; `tb/xcheck/` holds the four-state check |
| `model/` | Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each is seen to fail on |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), port interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
