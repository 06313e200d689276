# Catmint-L2

Catmint-L2 is one slice of the triple-redundant L2 cache of a radiation-tolerant quad-core processor, built in
sky130hd at 83.3 MHz. The slice is a two-way set-associative cache of 128 sets of 16-byte lines, and it holds every tag
and data bit three times in nine SRAM macros. Every read returns the bitwise majority of the three copies, a scrub
sweeper rewrites outvoted copies, and line buffers keep dirty data in three copies behind voters. Four cores reach it
through 64-bit AHB-Lite slaves, misses go to the memory controller through a 64-bit AXI4 master, and scrub control and
correction counters sit behind an APB slave on its own clock.

![Placed layout, run 19](runs/19_place.png)

Placed layout of run 19, the current design: the tag row centred over the two data rows in the southeast, the line
buffer in the west column beside the clock pin, the ports along the north edge.

## Status

Catmint-L2 is not signed off, and no `signoff run` of every check has been made yet. The flow now runs from synthesis
through full scan, placement, the clock tree and global routing without overflow on the current RTL (runs 19 to
22), and its detailed routing, finishing and GDS stages are written but have not yet run.

What is closed:
- the specification, interface, design review and integration notes (`doc/`), and both Murphi models (`make model`);
- the RTL of every unit at full size with all nine macros, and the bench on it: hit latency 5 and beat interval 1,
  all twelve runs passing at 8, 11, 12 and 16 entries, coverage passing;
- `LB_ENTRIES` = 11, the size nearest the planned 34,000 cells (33,506 cells after synthesis, run 16);
- placed setup timing within the stage's bound of -0.6 ns: WNS -0.229 ns at ss with ideal clocks (run 19, estimate);
- mutants 90% of 30 and 90% of 20 in control, coverage 100% of lines and 99.5% of branches (commit 69e10b4);
- full scan: every flop swapped for its scan twin, nine chains stitched by location (eight of 1,234 or 1,235 flops on
  `clk`, one of 70 on `pclk`), held by `scripts/check_floorplan.tcl`, and shifted through every chain by
  `make scan-sim` on the placed netlist;
- the four-state reset check under Icarus (`make xcheck`): no control output unknown in or after reset, on the
  synthesised netlist;
- constraints for `func` and `shift` that pass `signoff --early` on the stitched database, and the floorplan held to its
  targets (utilization, outline, macro orientation, keep-outs, pin sides, chains, layers).

What is open:
- the clock tree misses its insertion limit at ss: 4.32 ns against 3.5 ns, and 0.184 ns of skew among the twelve
  macro clock pins against the plan's 0.15 ns (run 22). Skew (0.589 ns) passes, and tt and ff pass every limit. The
  slowest sinks are the line buffer's gated registers, because each of the 33 entry clock gates drives about 194 flops
  spread over the whole line buffer region;
- after the tree and its repair, setup WNS is -0.53 ns at the gating checks of those clock gates (run 22, estimate),
  with hold +0.080 ns;
- the S2 way select has less wire budget than the plan gave it (design review finding C1, fix proposed, not made);
- timing after global routing: the global route now converges without overflow (run 22), but with its parasitics
  setup falls to -3.85 ns and hold to -0.245 ns, and 3,095 pins break the 1.0 ns slew target, because the stage does
  not yet repair with routed parasitics. A trial of that repair (run 23) brought setup to -0.75 ns and fixed hold,
  but the antenna repair after it stopped with GRT-0228. Detailed routing, fill, GDS, the hand-off views and
  `make signoff` have therefore not run;
- every sign-off check that needs a routed database, listed in `signoff/pending` with the reason;
- the flight-model ECO;
- the pipeline model decides a lookup at S2, one edge earlier than the RTL, which decides at S3 (see the
  specification's verification section); the RTL's replay of a lookup to a set that the previous lookup just
  allocated is not modelled.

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

The die and core figures are signoff's own (`placement` figures of the rehearsal on run 22's database) and the
utilization is `check_floorplan`'s on run 24's stitched database.

Known limits of the verification:
- upsets are injected only into the SRAM models, never into line buffer copies or triplicated registers;
- racing stores from several ports to one byte accept any of the racing values, and a lock is checked for atomicity,
  not for holding off the other ports cycle by cycle;
- exact latency is checked only in the workload's quiet phase, and `apb_irq` within 4 `pclk` cycles where the
  specification gives 3;
- Verilator is two-state, so unknown control outputs are seen only by `make xcheck`, which runs idle traffic only;
- the scan simulation checks shift, not capture;
- surviving mutants that no test derived from the specification can see are listed with their reasons in the
  specification's verification section.

## Targets and results

Figures name the commit and run that produced them. Timing figures are at ss_100C_1v60 with estimated parasitics and
rest on the SRAMs' typical-only Liberty with a 10% derate, so they are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock | 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C | WNS -0.530 ns, TNS -1.83 ns after the tree (estimate) | fbe6ad6, run 22 |
| placed timing for the trial netlist | WNS no worse than -0.6 ns | -0.229 ns (estimate, ideal clocks) | 9c56170, run 19 |
| hold at ss and ff | 40 ps uncertainty | worst +0.080 ns after the tree (estimate) | fbe6ad6, run 22 |
| hit latency | at most 8 cycles | 5 | f91f392, `signoff --only bench` |
| beat interval of a hitting burst | 1 | 1 | f91f392, `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 90%, 90% | 69e10b4, `signoff --only mutants` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | 69e10b4, `signoff --only coverage` |
| cells | about 34,000 | 33,506 at `LB_ENTRIES` = 11 | f91f392, run 16 |
| starting utilization | 46% | 46% at the floorplan, 47.2% after stitching | 07bf9e0, run 13 |
| outline | about 3:2 | core 3065.9 x 2042.7 um (1.501), die 3086.1 x 2064.5 um | 07bf9e0, run 13 |
| clock insertion | at most 3.5 ns | ss 4.32, tt 2.51, ff 1.75 ns: **open** at ss | fbe6ad6, run 22 |
| clock skew | at most 0.7 ns | ss 0.589, tt 0.371, ff 0.275 ns | fbe6ad6, run 22 |
| skew among the 12 macro clock pins | about 0.15 ns (plan) | ss 0.184, tt 0.071, ff 0.050 ns | fbe6ad6, run 22 |
| max transition | 1.5 ns | repaired to 1.0 ns in the flow; not yet measured after routing | |
| port budgets, uncertainty, derates | AHB 6.0, AXI 4.5, APB 16 ns; 0.3 and 0.04 ns; 5% | in the SDCs; `signoff --early` passes sdc, constrained and exceptions | 07bf9e0, run 13 database |
| signal layers | met1 to met4 | flow setting, held by `check_floorplan` | 07bf9e0, run 13 |
| global routing overflow | none before detailed routing | 0 after 30 congestion iterations | fbe6ad6, run 22 |
| static IR drop | under 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not reached | |

With one flat level, flat timing is the sign-off timing itself.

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
| `make cts`, `global_route`, `detail_route`, `finish`, `gds`, `handoff` | the clock tree, routing, final database and GDS, and the hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make check-floorplan`, `check-copies`, `check-clocks` | floorplan, pin, macro and scan targets; the three copies of every redundant register; clock insertion and skew at every corner |
| `make scan-sim`, `xcheck` | the scan shift simulation through every chain and the four-state reset check |
| `make signoff` | rebuilds every result and runs `signoff run signoff/catmint_l2.toml` and the project's own checks |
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
