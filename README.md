# tonatiuh-ibc

tonatiuh-ibc is the intra block copy search engine of one slice of a
screen-content video encoder. For each 8x8 source block it finds the best
vector into the reconstructed luma of the current and left 64x64 CTU, by a
1-D match of row and column means followed by a full luma SAD on four
survivors, and returns the vector, its SAD and the block class (text or
graphics). It sustains one block per 128 cycles at 1.06 GHz. The block is
implemented flat in ASAP7 with 8 lanes, 70,000 cells and 12 SRAM macros.

![Routed layout](runs/layout.png)

The picture is the routed and filled database of the first full sign-off,
`runs/004-first-signoff.rst` (tables in orange, luma banks in green, cell
density in blue, the M8 and M9 straps in red).

**Status: not signed off.** The design is routed to GDS, and the first full
`signoff run signoff/tonatiuh_ibc.toml` gave SIGNOFF FAIL with 22 checks
passed and seven failed. Each miss stands in `signoff/pending` with its
figure. Figures below come from that run unless the row names another.
Its databases were built from the RTL of commit 7a4f4b0 by a working copy
of the flow that the committed flow has since extended (extraction stage,
hold swap in the fill stage), and they have not been rebuilt with it.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, every mode | 943 ps, slack at least 0 | +5.8 ps, extracted parasitics | sign-off, `runs/004-first-signoff.rst` |
| Hold at SS, TT, FF | slack at least 0 | +15.4, +8.6, -5.0 ps (one endpoint at FF) | sign-off, pending |
| Block period | at most 128 cycles | 116 cycles (`cycles_per_block`) | bench workload run in sign-off |
| Reconstructed block searchable | at most 24 cycles | 18 cycles inside the block (`U`), 14 at the ports (`update_visible_cycles`) | bench visibility run in sign-off |
| Size | 48,000 cells planned | 70,025 cells after synthesis at 8 lanes; plan corrected to 70,000 | `runs/001-first-synthesis.rst` |
| Outline | 1.4:1 | 226.8 x 162.0 um (1.400) | floorplan check in CI |
| Utilization | 53% | 53.8% (cells, taps and macros over the core) | sign-off placement |
| SLVT share | at most 32% of cells | 25.2% after placement | `runs/003-placement.rst` |
| Static IR drop at 1.25 x power-virus power | 3% per rail | 6.07% (VDD 4.85%, VSS 3.47% at the power itself, against 2.4%) | sign-off ir and goals, pending |
| Power on the workload | -- | 74.7 mW, 46.7 mW of it in the SRAM models (estimate) | sign-off power |
| Clock slew and port skew | 60 ps at TT; 5% of the period | 69.8 ps at 14 pins; 48.4 ps for 2 of 231 port registers | sign-off clocks, pending |
| Slew | Liberty's 320 ps | 18 pins over, worst 428 ps | sign-off electrical, pending |
| Netlist against RTL | proved | 152 registers pair wrongly by name (palette colour table) | sign-off rtl, pending |
| Netlist against synthesis, structure, crossings | pass | pass | sign-off equiv, structure, crossings |
| DRC and LVS | no marker | pass | sign-off drc, lvs |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90% lines and branches | 99.8% of lines, 99.1% of branches | sign-off coverage |
| Bench on the netlists, MBIST included | pass | 24 of 24 (synthesized and final netlist, four starts each) | sign-off gatesim |
| Scan shift through every chain | pass | 16 of 16 chains agree with the stitching report, on the final netlist | `scripts/scan_shift.sh` on `6_final.odb` |
| No control output unknown after reset | pass | pass on RTL in Icarus | `make reset-x` in CI |

Timing paths through the SRAMs rest on their typical-only Liberty views,
and the macro power on their models, so those figures are estimates.

## Open

- The misses in `signoff/pending`: IR drop (the grid was sized before any
  power figure), one hold endpoint at the fast corner, 18 slew pins, clock
  slew and port skew, and the register names of the palette colour table.
  `flow/eco.tcl` repairs slew and hold on the routed database; its first
  run was stopped in its detailed route to land this work.
- Hand-off views (`make handoff`) are not written.
- RTL freeze is not declared.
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

## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges everything the
  project builds (`signoff help`)
- OpenROAD, Yosys with `read_slang`, Verilator, KLayout
- Python 3 with pytest (installed by `.ci/run`) and NumPy
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`

## Use

```
make ci        # the test command: model tests, case check, bench and mutants, flow to global placement, early sign-off
make synth     # synthesis at the slow corner, LANES=8 by default
make place     # floorplan, power grid, scan, placement and repair
make final     # clock tree, routing, fill and the final database
make gds       # the GDS of the final database
signoff run signoff/tonatiuh_ibc.toml   # the whole sign-off
```

Results go to `build/tonatiuh_ibc/`, one database a stage. A stage reruns
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, units, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench, its reference model, corrected SRAM models |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated cases and the floorplan check's fault cases |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | Tcl flow, one script a stage |
| `scripts/` | CI driver, floorplan check, reset and scan simulations, clock report, bump points, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
