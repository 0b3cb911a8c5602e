# tonatiuh-ibc

tonatiuh-ibc is the intra block copy search engine of one slice of a
screen-content video encoder. For each 8x8 source block it finds the best
vector into the reconstructed luma of the current and left 64x64 CTU, by a
1-D match of row and column means followed by a full luma SAD on four
survivors, and returns the vector, its SAD and the block class (text or
graphics). It sustains one block per 128 cycles at 1.06 GHz. The block is
implemented flat in ASAP7 with 8 lanes, about 70,000 cells and 12 SRAM
macros.

![Routed layout](runs/layout.png)

The picture is the final database of the second full pass,
`runs/006-second-pass.rst` (tables in orange, luma banks in green, cell
density in blue, the M8 and M9 straps in red).

**Status: signed off.** `make signoff` on commit b730d7a gave SIGNOFF
PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record were not applicable. The project's own checks passed too. A later
`signoff run --release` on the same databases gave SIGNOFF PASS with 29
checks, the record of `runs/signoff.csv` among them. The RTL
is frozen, with the outline 229.824 x 164.160 um. That run used a build
folder whose stages were made during this work from the same file
contents: make found every stage key current and rebuilt nothing before
the hand-off views, the project's checks and `signoff run --record`. A
rebuild from a clean checkout (about three and a half hours) has not been
run yet. Figures below come from that sign-off run unless the row names
another source.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, every mode | 943 ps, slack at least 0 | +4.5 ps (`func`, `capture`), +1976 ps (`shift`), extracted parasitics | sign-off slack |
| Hold at SS, TT, FF, every mode | slack at least 0 | +20.5, +12.9, +0.7 ps | sign-off slack |
| Block period | at most 128 cycles | 116 cycles (`cycles_per_block`) | bench workload run in sign-off |
| Reconstructed block searchable | at most 24 cycles | 18 cycles inside the block (`U`), 14 at the ports (`update_visible_cycles`) | bench visibility run in sign-off |
| Size | 48,000 cells planned | 70,913 cells after synthesis at 8 lanes; plan corrected to 70,000 | sign-off size, `runs/001-first-synthesis.rst` |
| Outline | 1.4:1, fixed at RTL freeze | 229.824 x 164.160 um (1.400) | floorplan check |
| Utilization | 53% | 53.1% (cells, taps and macros over the core) | `make check-final` |
| SLVT share | at most 32% of cells | 20.2% of the cells | `make check-final` |
| Static IR drop at 1.25 x power-virus power | 3% per rail | 1.67% (VDD 1.25%, VSS 1.34% at the power itself, against 2.4%) | sign-off ir and goals |
| Power on the workload | -- | 75.8 mW, 46.7 mW of it in the SRAMs (estimate) | sign-off power |
| Clock slew, port skew | 60 ps at TT; 5% of the period | 45.1 ps at the worst clock pin; 40.2 ps on `core_clk` (limit 47.2 ps), 14.8 ps on `ctl_clk` | sign-off clocks |
| Clock tree targets | specification, Clocking | all met: insertion at most 339.3 ps, flop spread 80.4 ps (`core_clk`) and 61.4 ps (`ctl_clk`), SRAMs 15.7 ps after the flops, crossing skew 4.1 ps | `scripts/check_clocks.tcl` on the ECO's clock report |
| Slew, capacitance | Liberty's limits | no pin over | sign-off electrical |
| Netlist against RTL and synthesis, structure, crossings | proved | pass | sign-off rtl, equiv, structure, crossings |
| DRC, LVS, routing | no marker | pass | sign-off drc, lvs, routing |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 (survivors under Open) | sign-off mutants |
| Coverage | 90% lines and branches | 99.8% of lines, 99.1% of branches | sign-off coverage |
| Bench on the netlists, MBIST included | pass | 24 of 24 (synthesized and final netlist) | sign-off gatesim |
| Scan shift through every chain | pass | 16 of 16 chains agree with the stitching report, on the final netlist | `make scan-shift` |
| No control output unknown after reset | pass | pass on RTL in Icarus, and the check fails on its fault | `make reset-x reset-x-fault` |

Timing paths through the SRAMs rest on their typical-only Liberty views,
and the SRAM power on their Liberty models plus the specification's
full-access figure, which the IR analysis adds to each macro (3.6 mW for
each `256x32` and 4.5 mW for each `256x128`, against 0.6 and 1.5 mW in
the specification). Those figures are estimates, and the drop figures are
pessimistic by that much of the macro power.

## Open

- Four mutants survive. Each changes nothing that the design uses in the
  mutated netlist, so no test through the ports can catch it: the key of
  the merge's unused ninth comparison slot (7), a lane's pass bit when a pop
  meets a search start, which an assertion rules out (96), a source buffer
  row written again while it fills and before anything reads it (97), and
  the signature captured in the cycle after the handshake, when it cannot
  yet have changed (102). This rests on probes of internal signals, not on
  a proof.
- The frame-geometry rule: the map's slot tags carry one parity bit, so a
  core reset is needed between frames of different `FRAME_SIZE` or
  `FRAME_START` (interface specification, Registers).
- Margins are thin: setup +4.5 ps at SS and hold +0.7 ps at FF, both on
  paths into or out of the SRAMs, whose views are typical only.
- The hold repair adds about 5,500 buffers (7% of the cells), mostly on
  the SRAM inputs, which need about 50 ps of hold.
- The hand-off timing models carry no derate and only the latest
  clock-to-output path, also at the fast corner (integration notes,
  Hand-off views).
- `make handoff` writes the layout, abstract, netlists, SPEF, SDC and
  timing models. The IR and timing reports stay in the sign-off's own
  folder (`build/signoff/tonatiuh_ibc/ir` and `timing`) and are not copied
  into the hand-off folder.
- The wire length grew from 466,000 um to 552,000 um when the placement
  density went from 0.60 to 0.50 to fill the east band.

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges everything the
  project builds (`signoff help`)
- OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, tclsh
- Python 3 with pytest (installed by `.ci/run`) and NumPy
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`

## Use

```
make ci        # the test command: model tests, case check, bench and mutants, checks and their faults, flow to global placement, early sign-off
make synth     # synthesis at the slow corner, LANES=8 by default
make place     # floorplan, power grid, scan, placement and repair
make final     # clock tree, routing, fill and the final database
make eco       # ECO on the routed database, hold swaps after it, and the GDS
make handoff   # GDS, LEF, Liberty for each corner, netlists, SPEF and SDC
make signoff   # all of the above from a clean checkout, the project's own checks, and the whole sign-off
```

Results go to `build/tonatiuh_ibc/`, one database a stage. A stage reruns
when the content of its inputs changes. On 8 threads the flow takes about
three hours, half of it in detailed routing, and the sign-off about 20
minutes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, units, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, its reference model, corrected SRAM models |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated cases and the fault cases of the project's own checks |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow, one script a stage, and the hand-off views |
| `scripts/` | CI driver, floorplan and clock checks, reset and scan simulations, clock report, bump points, power by band, layout picture |
| `signoff/` | sign-off configuration, the locked limits and the bump feed points |
| `runs/` | run table, run records and the layout picture |
