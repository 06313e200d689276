# Catmint-L2

Catmint-L2 is one slice of the triple-redundant L2 cache of a radiation-tolerant quad-core processor, built in
sky130hd at 83.3 MHz. The slice is a two-way set-associative cache of 128 sets of 16-byte lines, and it holds every tag
and data bit three times in nine SRAM macros. Every read returns the bitwise majority of the three copies, a scrub
sweeper rewrites outvoted copies, and line buffers keep dirty data in three copies behind voters. Four cores reach it
through 64-bit AHB-Lite slaves, misses go to the memory controller through a 64-bit AXI4 master, and scrub control and
correction counters sit behind an APB slave on its own clock.

![Placed layout, run 07](runs/07_place.png)

Placed layout of run 07: the tag row on top and the two data rows below it in the southeast, the line buffer in the
west column beside the clock pin, the ports and lookup control along the north edge.

## Status

Catmint-L2 is not signed off. The RTL of every unit is written at full size with all nine macros, its testbench passes
all twelve runs and the mutant and coverage bars, and the flow reaches detailed placement. Placed setup timing misses the
bound of -0.6 ns (5% of the period) set for this stage by 1.13 ns, and global routing at placement still overflows, so no clock
tree, routing, GDS or whole sign-off run exists yet. `LB_ENTRIES` is 12.

What is closed:
- the specification, interface, design review and integration notes (`doc/`), and both Murphi models (`make model`);
- the bench on the RTL: hit latency 5 and beat interval 1, mutants 26 of 30 and 15 of 20, coverage passing;
- constraints for `func` and `shift` that pass `signoff --early` on the placed database, and the floorplan held to its
  targets by `scripts/check_floorplan.tcl`;
- the three copies of every redundant register counted in the netlist (`scripts/count_copies.py`).

What is open:
- placed WNS -1.73 ns at ss (run 07). The worst paths run from an entry's control state through the AW and AR picks into
  the AXI address registers, and from one entry's valid bit into another entry's control.
- global routing overflow at placement (run 07: 379,164; best, run 03: 168,966). The demand is in the long nets between
  the line buffer and the macro channels (runs 03 to 07), and neither a lower density (run 04) nor a shorter line buffer
  region (run 06, where the router's estimate stopped with GRT-0229) helped. The floorplan's data flow needs redesign
  before detailed routing.
- `LB_ENTRIES` stays at 12 (36,030 cells), where 11 came nearer to the 34,000 estimate in the trial synthesis (33,890). The bench's
  entry sweeps assume 12 entries and fail at 11 (`axi_error`), so the change waits for the bench to follow the parameter.
- scan insertion, the clock tree, routing, the hand-off views and the flight-model ECO. Every sign-off check that needs a
  routed database is listed in `signoff/pending`.
- the pipeline model decides a lookup at S2, one edge earlier than the RTL, which decides at S3 (see the specification's
  verification section); the RTL's replay of a lookup to a set that the previous lookup just allocated is not modelled.

Known limits of the verification, found while writing and mutating the bench:
- upsets are injected only into the SRAM models, never into line buffer copies or triplicated registers;
- racing stores from several ports to one byte accept any of the racing values, and a lock is checked for atomicity,
  not for holding off the other ports cycle by cycle;
- exact latency is checked only in the workload's quiet phase, and `apb_irq` within 4 `pclk` cycles where the
  specification gives 3;
- counter saturation, an event in the same cycle as a clearing write, and an address phase completed by another slave's
  `hready` during the tag sweep are never driven;
- Verilator is two-state, so unknown control outputs are not seen in the bench;
- surviving mutants: the line buffer's slot round robin (order left free by the specification), `lock_hold` without
  reset, an APB address bit lost on the hold path (invisible at 25 MHz `pclk`), the S2 data address without reset,
  the interlock's fill-or-evict cancel (reachable with timed misses, not yet written), counter saturation, one store
  data copy loading on wrong cycles (outvoted), and two single-copy control terms of the line buffer.

## Targets and results

Figures name the commit and run that produced them. Timing figures are at ss_100C_1v60 with ideal clocks and estimated
parasitics, and rest on the SRAMs' typical-only Liberty with a 10% derate, so they are estimates.

| target | specification | measured | source |
| --- | --- | --- | --- |
| main clock | 12.0 ns (83.3 MHz) at ss, 1.60 V, 100 C | placed WNS -1.73 ns, TNS -1,082 ns (estimate) | af89e8c, run 07 |
| placed timing for this stage | WNS no worse than -0.6 ns | -1.73 ns: **open** | af89e8c, run 07 |
| hit latency | at most 8 cycles | 5 | af89e8c, `signoff --only bench` |
| beat interval of a hitting burst | 1 | 1 | af89e8c, `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 75.0% | af89e8c, `signoff --only mutants` |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | af89e8c, `signoff --only coverage` |
| cells | about 34,000 | 36,030 at `LB_ENTRIES` = 12 | af89e8c, run 07 |
| starting utilization | 46% | 46% at the floorplan, 47.3% after global placement | f62278d, `make ci` |
| outline | about 3:2 | core 3046.6 x 2031.8 um (1.499) | f62278d, `make ci` |
| max transition | 1.5 ns | 1.39 ns worst after placement repair (estimate) | af89e8c, run 07 |
| setup and hold uncertainty, port budgets, derates | 0.3 ns, 0.04 ns, AHB 6.0, AXI 4.5, APB 16 ns | in the SDCs; `signoff --early` passes sdc, constrained and exceptions | 6b4fbc7, run 03 database |
| signal layers | met1 to met4 | flow setting, held by `check_floorplan` | f62278d, `make ci` |
| global routing overflow | none before detailed routing | 379,164: **open** | af89e8c, run 07 |
| clock insertion, skew | at most 3.5 ns, 0.7 ns | not measured: no tree yet | |
| hold at ss and ff | 40 ps uncertainty | not measured: no tree yet | |
| static IR drop | under 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not reached | |

With one flat level, flat timing is the sign-off timing itself. The run table and the record of each decisive run are in
`runs/runs.rst`.

The LB_ENTRIES trial synthesis (commit 6b4fbc7, before the RTL timing pass) gave these counts:

| `LB_ENTRIES` | 8 | 10 | 11 | 12 |
| --- | --- | --- | --- | --- |
| cells | 26,873 | 31,678 | 33,890 | 36,190 |

After the RTL timing work, 12 entries give 36,030 cells (run 07).

## Using the repository

| command | what it does |
| --- | --- |
| `make ci` | the landing checks that CI runs (`.ci/run` installs the packages and calls it) |
| `make synth`, `floorplan`, `pdn`, `global_place`, `place`, `image` | one flow stage each, with a database saved after each; a stage runs again when the content of its inputs changes |
| `make check-floorplan`, `check-copies` | the floorplan, pin and macro targets on the placed database, and the three copies of every redundant register in the netlist |
| `make model` | the Murphi models of the ordering rules (outside CI, needs the `rumur` package) |
| `signoff run signoff/catmint_l2.toml` | sign-off, every check (needs a routed database, which the flow does not build yet) |

The test command is `make ci`. It needs these tools on the path: `signoff` (the project's sign-off), `yosys` with
`read_slang`, `openroad`, `verilator`, `python3` and the sky130A PDK under `$PDK_ROOT` with `sky130_fd_sc_hd` and
`sky130_sram_macros`. `make model` also needs `rumur` and a C compiler. The build folder is `build/`.

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/l2_ref_pkg.sv` | the self-checking testbench, its SRAM simulation models and the reference model |
| `model/` | Murphi models of the message protocol and the lookup pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each is seen to fail on |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), port interface, design review, integration notes |
| `runs/` | the run table, run records and layout pictures |
