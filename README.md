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

The picture is release 1.3's final database (`runs/024-spares-eco.rst`):
tables in orange, luma banks in green, cell density in blue, the M8 and M9
straps in red, and the 92 spare clusters in magenta. Releases 1.2 and 1.3
keep release 1.1's floorplan, macro and cell placement and clock tree.

## Releases

| Release | Commit | What it is | Status and record |
|---|---|---|---|
| 1.1 | 3dec400 | the frozen RTL and flow | released, SIGNOFF PASS from a fresh clone (`runs/015-rebuild-3dec400.rst`), again at 71f1d67 and 911b764 (`runs/023-rebuild-71f1d67.rst`, `runs/027-rebuild-911b764.rst`) |
| 1.2 | 71f1d67 | frame geometry changes without a core reset, an ECO on release 1.1's database | released, the current release: SIGNOFF PASS from a fresh clone beside release 1.1's (`runs/023-rebuild-71f1d67.rst`, `runs/018-geometry-function.rst`, `runs/020-geometry-eco.rst`), again at 911b764 with the restored frame-start bounds of its bench (`runs/027-rebuild-911b764.rst`, `runs/025-frame-start-waits.rst`) |
| 1.3 | none yet (stages at 271b49f) | 92 clusters of 22 spare cells for metal-only fixes, an ECO on release 1.2's database | SIGNOFF PASS with 30 checks, `[frozen]` and goals included, and every project check on its database, from stages run one by one on run 023's databases (`runs/024-spares-eco.rst`); the fresh clone at 911b764 was stopped in its route stage (`runs/027-rebuild-911b764.rst`), so it is not released |

A fresh clone holds no tags, so releases are named by commit. One `make
signoff` in a fresh clone of 911b764 signed off release 1.1 with 28 checks
and revision 1.2 with 30 (`lock`, `[frozen]`, the goals and both bench
faults included), every project check passing on both databases and every
figure equal to run 023's (`runs/027-rebuild-911b764.rst`). Revision 1.2 removes release 1.1's rule
that the firmware must reset the core between frames of different
geometry, and its `ID` reads `0x1BC00102`. The specification (Frame
geometry) and the interface specification give the rules,
`doc/design_review.rst` the review of the change (G1 to G7), and
`runs/history.rst` release 1.0, the earlier fresh-clone runs, the ECO
attempts and release 1.1's results.

## Targets and results

The targets are the specification's and `signoff/tonatiuh_ibc.limits.toml`'s.
The results are release 1.2's. Run 023 is the fresh clone at commit
71f1d67 (`runs/023-rebuild-71f1d67.rst`), whose figures equal the
`tonatiuh_ibc_geometry` rows of `runs/signoff.csv` and those of run 027 at
911b764. Run 020 is run 12 of
the ECO, with its sign-off at commit cb2e01b (`runs/020-geometry-eco.rst`),
and run 018 the function checks of the patched RTL at commit aeca813
(`runs/018-geometry-function.rst`). Release 1.1's figures are in
`runs/history.rst`.

| Target | Limit | Release 1.2 | Run |
|---|---|---|---|
| Setup, `core_clk` 943 ps and `ctl_clk` 1886 ps in `func` and `capture`, 5 ns in `shift` | slack at least 0 with 28 ps of uncertainty, extracted parasitics, 5% OCV | +5.2 ps at SS, +138.6 ps at TT, +178.7 ps at FF | 023 (SS), 020 |
| Hold at SS, TT, FF | slack at least 0 with 8 ps of uncertainty | +12.9, +9.7, +3.7 ps | 020, 023 (FF) |
| Port budgets | `rec_*` 610 ps, `src_*` 420 ps, `vec_*` 380 ps, `s_axil_*` and every other port half its clock's period, `BUFx4` driver, 10 fF load | met, in the sign-off's 54 slack items | 020 |
| Block period | at most 128 cycles | 116 cycles (`cycles_per_block`); about 117 with 64-block reconstruction bursts, about 62 for graphics blocks each followed by its reconstruction | 023, 028 |
| Reconstructed block searchable | at most 24 cycles | 14 cycles (`update_visible_cycles`) | 023 |
| Size | 48,000 cells planned, at most 96,000 | 70,400 after synthesis, 76,779 placed, 10,240 um2 of cells | 023, 020 (placed) |
| Outline | 1.4:1, `die_area_um2` at most 37,728 um2 | 37,728 um2, release 1.1's outline | 023 |
| Utilization | 53% within 4 points | 52.4% | 023 |
| SLVT share | at most 32% of cells | 22.1% | 023 |
| Static IR drop | 3% per rail at 1.25 x power-virus power (2.4% at the power) | 1.4992% at 1.25 x, and VDD 1.06%, VSS 1.20% at the power (estimates) | 023, 020 (rails) |
| Power on the power-virus run | -- | 75.406 mW (estimate) | 023 |
| Clock slew, port skew | 60 ps at TT, 5% of the period | pass (sign-off `clocks`) | 023 |
| Clock tree targets | insertion 400 ps, spread 94 ps, SRAM lead 0 to 160 ps, crossings 15 ps | 330.5 ps insertion, spread 62.9 ps on `core_clk`, SRAMs 26.2 to 120.4 ps ahead, crossings 7.9 ps | 020 (insertion), 023 |
| SRAM clock taps | on the register tree, no clock gate below | 12 of 12 | 020, 023 |
| Slew, capacitance | Liberty's limits | pass (sign-off `electrical`) | 023 |
| Netlist against RTL and synthesis, structure, crossings | proved | pass, with `u_recon_map.map_tag[0]` on 20,000 random cycles | 023 |
| DRC, LVS, routing | no marker | pass | 023 |
| Change from release 1.1 | cells added at most 559, nets routed again at most 1,218, no cell moved, `[frozen]` items unchanged | 532, 1,160, 0, every item 0 changes | 023 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20; 31 of 33 hand-made mutants of the changed lines caught, the other two answered | 018 |
| Coverage | 90% of lines and branches | 100% of lines, 99.32% of branches | 018 |
| Bench on the netlists, fault cases | pass, faults caught | pass (`gatesim`); stale-tag and frame-start stall faults caught by `frame_edge` | 027, 025 |
| Scan shift, reset checks | pass | 16 of 16 chains, no control output unknown on the patched RTL and the final netlist | 023 |
| Timing models against flat timing | within 2 ps | 2,240 arcs within 2.0 ps at SS and FF | 023 |

### Release 1.3

Release 1.3 changes these figures of release 1.2 (sign-off of run 024,
`runs/024-spares-eco.rst`); every other result above holds for it.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Setup at SS, hold at FF | +5.21 ps, +3.67 ps | +4.80 ps, +3.70 ps |
| Placed cells, cell area | 76,779, 10,239.7 um2 | 78,803 (2,024 spares), 10,403.4 um2 |
| Utilization | 52.4% | 52.9% |
| Power on the power virus, leakage | 75.406 mW, 3.056 mW | 75.420 mW, 3.065 mW |
| Static IR drop at 1.25 x power | 1.4992% | 1.4992% |
| Change from release 1.2 | -- | 2,024 cells added (goal 2,024), 232 nets routed again (at most 261), none moved |
| Spare rules of the floorplan check | -- | mix, tie-offs, no chain or clock net, distance 16.6 um (at most 17) and 18.2 um in channels (19), access and free M2 on 6,072 of 6,072 pins |
| Worked case (range check on the frame registers) | -- | 86 cells in reach of `axil_regs` kind by kind, 427.1 ps of joined slack at SS (estimate) |

## Open items

- Margins are thin: setup +5.2 ps at SS and hold +3.7 ps at FF, with 2,005
  hold buffers in release 1.1 against an aim of fewer than 1,000
  (`runs/023-rebuild-71f1d67.rst`, `runs/015-rebuild-3dec400.rst`).
- The SRAM views are typical only, so every SRAM path is an estimate, and
  the hand-off timing models carry no derate (integration notes, Timing
  models). The IR analysis counts the SRAM power twice, so its power and
  drop are upper bounds.
- The moved SRAM clock buffers stand up to 115 um from their SRAMs, and the
  ECO stage mends the slew with repeaters (`runs/008-clean-rebuild.rst`).
- The sign-off's mutant check counts 7, 96, 97 and 102 as survivors, since
  it does not read their proof, which passed in 327 s but once ran past its
  one-hour bound on a shared machine. Three answers of the further mutant
  draws are partial, two source path rules compare `search_ctl`'s state
  with fixed encodings, and `make formal-bad-inputs` reaches one search and
  its merge only (`runs/019-mutant-draws.rst`). Neither it nor `make
  mutant-equiv-geometry` ran again for release 1.3, whose RTL is revision
  1.2's. The `rtl` check rests
  `u_recon_map.map_tag[0]` on 20,000 random cycles
  (`runs/023-rebuild-71f1d67.rst`).
- Revision 1.2's ECO leaves four end-of-line markers on `net4185` to the
  sign-off, its scratch router does not see the rules against held wiring,
  and its repair stage sizes and swaps flavours only
  (`runs/020-geometry-eco.rst`). The release ECO stage's retry on
  `DRT-1231` has not been seen to run (`runs/012-eco-route-retry.rst`).
- A memory-test request under an intra loop that waits for the
  reconstruction port before taking a result locks up in both revisions.
  Taking every result is a firmware rule (interface specification, Memory
  test). Register values outside their stated ranges can stop a stream
  until a core reset (specification, Frame geometry).
- Release 1.3 has not yet been signed off by `make signoff` in a fresh
  clone: run 027 stopped in its route stage, so its sign-off rests on
  stages run one by one on run 023's databases. Its held route leaves 8
  markers on `spare_c014_tie_low` to the sign-off, which passes them, and
  moves 52 of revision 1.2's nets. The spare access fault also fails the clearance
  rule. The worked case's timing is an estimate, and one of its taps joins
  a `ctl_clk` to `core_clk` path (design review, P3 and P7;
  `runs/024-spares-eco.rst`).
- The block period figures under reconstruction bursts and for graphics
  blocks come from a patch to revision 1.2's bench that `make` does not
  run, and the time from a block's last beat to its result under a burst
  is bounded only by the burst's length (`runs/028-block-period-bursts.rst`).

## Tools and use

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges everything the
  project builds (`signoff help`)
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, tclsh
- SymbiYosys with ABC, for `make mutant-equiv`
- Python 3 with pytest (installed by `.ci/run`) and NumPy
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`

```
make ci            # the test command: model tests, case check, bench and mutants, checks and their faults, flow to global placement, early sign-off
make synth         # synthesis at the slow corner, LANES=8 by default
make place         # floorplan, power grid, scan, placement and repair
make final         # clock tree, routing, fill and the final database
make eco           # ECO on the routed database, hold swaps after it, and the GDS
make handoff       # GDS, LEF, setup and hold timing models for each corner, netlists, SPEF and SDC
make signoff       # release 1.1 from a clean checkout, then side by side its checks and sign-off, revision 1.2's and release 1.3's
make eco-source    # revision 1.2's RTL and bench: the patches in eco/ applied to a copy in build/eco_geometry/
make eco-geometry  # revision 1.2: synthesis of the patched RTL, the ECO on release 1.1's database, its GDS and views
make signoff-geometry  # revision 1.2's ECO, the project's checks on its database, and its sign-off
make eco-spares    # release 1.3: spare clusters placed and routed on revision 1.2's database, its GDS, views and spare list
make signoff-spares  # release 1.3's ECO, the project's checks and spare rules with their faults, the worked case, and its sign-off
make check-spares  # the floorplan check with the spare rules on release 1.3's database
make mutant-equiv  # formal equivalence of the surviving mutants, one to two hours on one thread
make mutant-equiv-geometry  # the same for revision 1.2's hand-made mutants, on the patched copy
make formal-bad-inputs  # bounded runs of the source path and pop_clear checks on RTL that breaks each rule, which must fail
make virus-activity  # unit activity of the power-virus run against the specification's ceilings
make layout-picture  # runs/layout.png from the final DEF, with the spare clusters of PICTURE_SPARES=FILE marked if given
```

Results go to `build/tonatiuh_ibc/`, one database a stage, revision 1.2's
to `build/tonatiuh_ibc_geometry/` and release 1.3's to
`build/tonatiuh_ibc_spares/`, each with a `handoff/` folder
whose `MANIFEST.txt` names the run and commit of every view. A stage reruns
when the content of its inputs changes. On 8 threads of a 15-core machine,
`make signoff` from a fresh clone took 3 hours 8 minutes for releases 1.1 and 1.2
(`runs/023-rebuild-71f1d67.rst`), and 4 hours on a slower machine
(`runs/027-rebuild-911b764.rst`).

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
| `eco/` | revision 1.2's patches, netlist difference and ECO stages; release 1.3's spare settings, stages and worked case |
| `scripts/` | CI driver, floorplan, clock and model checks, reset and scan simulations, clock report, bump points, IR by band and hot spots, hand-off reports, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records, release history and the layout picture |
