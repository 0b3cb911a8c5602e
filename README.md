# tonatiuh-ibc

tonatiuh-ibc is the intra block copy search engine of one slice of a
screen-content video encoder. For each 8x8 source block it finds the best
vector into the reconstructed luma of the current and left 64x64 CTU, by a
1-D match of row and column means followed by a full luma SAD on four
survivors, and returns the vector, its SAD and the block class (text or
graphics). It sustains one block per 128 cycles at 1.06 GHz. The block is
implemented flat in ASAP7 with 8 lanes, about 70,000 cells after synthesis
and 12 SRAM macros.

![Routed layout](runs/layout.png)

The picture is the released database, the final database of the
fresh-clone run at commit 3dec400 (`runs/015-rebuild-3dec400.rst`):
tables in orange, luma banks in green, cell density in blue, the M8 and
M9 straps in red.

**Status: signed off from a fresh clone; release 1.1.** One `make
signoff` in a fresh clone of commit 3dec400, with an empty `build/`,
rebuilt the design from synthesis to the hand-off views in 4 hours 50
minutes and gave SIGNOFF PASS (`runs/015-rebuild-3dec400.rst`): 28
checks passed, with the lock compared, and frozen, antenna, rebuilt,
levels, faults and record not applicable. Every project check that the
target runs passed on it, and each fault case failed as it must. Figures
below come from that sign-off run (`runs/signoff.csv`) unless the row
names another source. Commit 3dec400 is tagged `v1.1`.

## Targets and results

Every row comes from the fresh-clone run at commit 3dec400
(`runs/015-rebuild-3dec400.rst`), except the mutant proofs, run at
commit 1ce9d5c, and the first synthesis.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, every mode | 943 ps, slack at least 0 | +5.9 ps (`func`, `capture`), +1987 ps (`shift`), extracted parasitics, 5% OCV | sign-off slack |
| Hold at SS, TT, FF, every mode | slack at least 0 | +12.7, +10.0, +3.7 ps | sign-off slack |
| Block period | at most 128 cycles | 116 cycles (`cycles_per_block`) | bench power-virus run (`+test=workload`) in sign-off |
| Reconstructed block searchable | at most 24 cycles | 14 cycles at the ports (`update_visible_cycles`) | bench visibility run in sign-off |
| Size | 48,000 cells planned | 70,913 cells after synthesis at 8 lanes, 76,259 placed without fill and taps | sign-off size, `runs/001-first-synthesis.rst`, `runs/015-rebuild-3dec400.rst` |
| Outline | 1.4:1, fixed at RTL freeze, `die_area_um2` at most 37,728 um2 | 229.824 x 164.160 um (1.400), 37,728 um2 | sign-off goals, floorplan check |
| Utilization | 53% | 52.3% (cells, taps and macros over the core) | `make check-final` |
| SLVT share | at most 32% of cells | 21.9% of the cells | `make check-final` |
| Static IR drop at 1.25 x power-virus power | 3% per rail | 1.50% (VDD 1.06%, VSS 1.20% at the power itself, against 2.4%) | sign-off ir and goals, `runs/016-ir-hot-spots.rst` |
| Power on the power-virus run | -- | 75.4 mW, 46.8 mW of it in the SRAMs (estimate) | sign-off power |
| Clock slew, port skew | 60 ps at TT; 5% of the period | 37.2 ps at the worst clock pin; 30.2 ps on `core_clk` (limit 47.2 ps), 19.3 ps on `ctl_clk` at SS | sign-off clocks |
| Clock tree targets | specification, Clocking | all met: insertion at most 330.5 ps, flop spread 62.9 ps (`core_clk`) and 28.0 ps (`ctl_clk`), SRAMs 25.9 to 120.1 ps ahead of the flops (window 0 to 160 ps), crossing skew 7.0 ps | `scripts/check_clocks.tcl` on the ECO's clock report |
| SRAM clock taps | on the register tree, no clock gate below (specification, Clocking) | all 12 SRAMs pass, and the fault case fails | `scripts/check_clock_taps.tcl` in `make check-final` |
| Slew, capacitance | Liberty's limits | no pin over | sign-off electrical |
| Netlist against RTL and synthesis, structure, crossings | proved | pass | sign-off rtl, equiv, structure, crossings |
| DRC, LVS, routing | no marker | pass | sign-off drc, lvs, routing |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; the four survivors proved equivalent (below) | sign-off mutants, `make mutant-equiv` |
| Coverage | 90% lines and branches | 99.8% of lines, 99.1% of branches | sign-off coverage |
| Bench on the netlists, MBIST included | pass | 24 of 24 (synthesized and final netlist) | sign-off gatesim |
| Scan shift through every chain | pass | 16 of 16 chains agree with the stitching report, on the final netlist | `make scan-shift` |
| No control output unknown after reset | pass | pass on RTL and on the final netlist in Icarus, and both checks fail on their faults | `make reset-x reset-x-final` and their `-fault` targets |
| Timing models against flat timing | within 2 ps | 2,240 arcs at each of SS and FF within 2 ps; the check fails on a model moved by 5 ps | `make check-models check-models-fault` |

Timing paths through the SRAMs rest on their typical-only Liberty views,
and the SRAM power on their Liberty models plus the specification's
full-access figure, which the IR analysis adds to each macro. Those
figures are estimates, and the drop figures are pessimistic by the
Liberty part of the macro power (36.0 mW).

The four mutants that the sign-off counts as survivors were each proved
equivalent to the original at `LANES=8` by `make mutant-equiv` (SymbiYosys,
abc pdr, no depth bound, each assumption that a check relies on proved as
a check of its own), on commit 1ce9d5c: 7 of 7 checks passed, and the
fault case, a key bit inverted on a slot that is used, failed in one step.

| Mutant | Change | Proof |
|---|---|---|
| 7 | key bit of the merge's unused ninth comparison slot | `best_merge` miter, equivalent |
| 96 | a lane's pass bit when a pop meets a search start | `lane` miter, with the pop-clear rule of `search_ctl` and `match_array` proved apart |
| 97 | a source buffer row written again while it fills | `sig_gen` miter, with the source path's order proved apart |
| 102 | the signature captured in the cycle after the handshake | `search_ctl` miter, with the signature hold and the source path proved apart |

## Open

- Hold buffers: 2,005 of the 76,259 cells, against the aim of fewer than
  1,000, and hold slack at FF +3.7 ps against the aim of +5 ps
  (`runs/015-rebuild-3dec400.rst`). The SRAM clock lead took the SRAM
  input chains from 1,119 to 155, and the scan chains regrouped by clock
  leaf took the count from 3,008 to 2,005 (`runs/010-scan-regroup.rst`).
  What remains sits on register paths between leaves, whose leaf buffers
  see the clock over 43 ps at the tree stage, mostly between the tree's
  bottom branches. Splitting the most
  loaded branches (`runs/010-scan-regroup.rst`) and sizing the early
  branches slower (`runs/014-branch-sizing.rst`) were tried at global
  route and dropped, the second because routed clock wires undid its
  balance.
- The tree stage leaves the moved SRAM clock buffers beside their taps,
  up to 115 um from the SRAM, and the ECO stage mends the slew with 19
  repeaters after routing.
- Margins are thin: setup +5.9 ps at SS, from `u_sig_update.phase[1]`
  into `u_table_0`'s address register, and hold +3.7 ps at FF on a
  register path inside the signature updater.
- The SRAM views are typical only, so every SRAM path is an estimate. The
  hand-off timing models carry no derate (integration notes, Timing
  models).
- The IR analysis counts the SRAM power twice (Liberty power plus the
  full-access figure), so its drop is an upper bound.
- The sign-off's mutant check still lists mutants 7, 96, 97 and 102 as
  survivors, since it does not read the project's proofs. The proof
  behind 97 and 102 ran 624 to over 1,800 s on one thread, so it has a
  bound of one hour.
- The frame-geometry rule: the map's slot tags carry one parity bit, so a
  core reset is needed between frames of different `FRAME_SIZE` or
  `FRAME_START` (interface specification, Registers). Revision 1.2 removes
  the rule in hardware as an ECO on the released database: its RTL and
  bench are patches in `eco/` that `make eco-source` applies to a copy in
  `build/eco_geometry/`, checked by `signoff/tonatiuh_ibc_geometry.toml`
  (`runs/018-geometry-function.rst`).
- The ECO stage's detailed route stops on `[ERROR DRT-1231]` in some runs
  (`runs/011-release-rebuild.rst`). Since commit 5c69e7a it drops the
  wires of the named cell's nets and routes again, which got past the stop
  on that run's database (`runs/012-eco-route-retry.rst`); the run of
  3dec400 did not stop, so the retry has not run inside a full rebuild.

## Release 1.1

Release 1.1 is commit 3dec400, tagged `v1.1`. One `make signoff` in a
fresh clone of it, with an empty `build/`, gave SIGNOFF PASS and every
hand-off view and report (`runs/015-rebuild-3dec400.rst`). Its figures
are that run's (`runs/signoff.csv`), and `runs/layout.png` is its final
database. Later commits add run records, the layout picture, the sign-off
figures, this README and the figures of the integration notes, and make
the power-virus run denser, with its unit activity measured by `make
virus-activity` (`runs/017-power-virus-activity.rst`). The RTL is that of
release 1.1.

The hand-off folder is `build/tonatiuh_ibc/handoff/`: GDS, LEF,
netlists, SPEF, SDC, setup and hold timing models at SS and FF, and
`reports/` with the IR, timing, clock and power reports of the sign-off
run. Its `MANIFEST.txt` lists each file with the run and commit that made
it. The integration notes (`doc/integration.rst`) describe each view and
its limits.

Release 1.0 (tag `v1.0`, commit 41bc2b2) was signed off on the clean
rebuild's database (`runs/008-clean-rebuild.rst`), a stage-by-stage
build, and its one fresh-clone run stopped in the ECO stage
(`runs/011-release-rebuild.rst`).

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges everything the
  project builds (`signoff help`)
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, tclsh
- SymbiYosys with ABC, for `make mutant-equiv`
- Python 3 with pytest (installed by `.ci/run`) and NumPy
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`

## Use

```
make ci            # the test command: model tests, case check, bench and mutants, checks and their faults, flow to global placement, early sign-off
make synth         # synthesis at the slow corner, LANES=8 by default
make place         # floorplan, power grid, scan, placement and repair
make final         # clock tree, routing, fill and the final database
make eco           # ECO on the routed database, hold swaps after it, and the GDS
make handoff       # GDS, LEF, setup and hold timing models for each corner, netlists, SPEF and SDC
make signoff       # all of the above from a clean checkout, the project's own checks, the whole sign-off and the hand-off reports
make mutant-equiv  # formal equivalence of the surviving mutants, under an hour on one thread
make virus-activity  # unit activity of the power-virus run against the specification's ceilings
```

Results go to `build/tonatiuh_ibc/`, one database a stage. A stage reruns
when the content of its inputs changes. On this machine, on 8 threads, `make signoff`
takes about five hours: under three hours to the final database, an hour and a
half of it in detailed routing, the ECO stage about 70 minutes, and the
project's checks and the sign-off about 45 minutes
(`runs/015-rebuild-3dec400.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, units, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, its reference model, corrected SRAM models, gate-level reset and flop checks |
| `model/` | Python reference model and the case generator |
| `formal/` | equivalence proofs of the surviving mutants |
| `tests/cases/` | generated cases and the fault cases of the project's own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow, one script a stage, and the hand-off views |
| `scripts/` | CI driver, floorplan, clock and model checks, reset and scan simulations, clock report, bump points, IR by band and hot spots, hand-off reports, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records and the layout picture |
