# tonatiuh-ibc

tonatiuh-ibc is the intra block copy search engine of one slice of a
screen-content video encoder. For each 8x8 source block it finds the best
vector into the reconstructed luma of the current and left 64x64 CTU, by a
1-D match of row and column means followed by a full luma SAD on four
survivors, and returns the vector, its SAD and the block class (text or
graphics). It sustains one block per 128 cycles at 1.06 GHz. The block is
implemented flat in ASAP7 with 8 lanes, 70,000 cells and 12 SRAM macros.

![Placed layout](runs/layout.png)

The picture is the placed design of the run in `runs/003-placement.rst`.

**Status: not signed off.** The design is placed with scan chains stitched.
The clock tree, routing and GDS stages are not yet complete, so no full
`signoff run` has been made.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, setup at SS, func | 943 ps | WNS -7.5 ps, TNS -15.3 ps after placement, ideal clocks | placement run, `runs/003-placement.rst` |
| Hold at SS | 0 ps | +18.9 ps after placement, ideal clocks (FF corner not run) | same run |
| Block period | at most 128 cycles | 116 cycles (`cycles_per_block`) | bench workload run, CI of commit 94e4ae5 |
| Reconstructed block searchable | at most 24 cycles | 18 cycles inside the block (`U`), 14 at the ports (`update_visible_cycles`) | bench visibility run, same CI run |
| Size | 48,000 cells planned | 70,025 cells after synthesis at 8 lanes; plan corrected to 70,000 | `runs/001-first-synthesis.rst` |
| Outline | 1.4:1 | 226.8 x 162.0 um (1.400) | floorplan check, CI of commit 94e4ae5 |
| Utilization | 53% | 51.2% at global placement, 52% after repair | floorplan check and placement run |
| SLVT share | at most 32% of cells | 25.2% after placement | placement run |
| Static IR drop at 1.25 x power-virus power | 3% per rail | not run | -- |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `signoff` mutants at commit 5539548 |
| Coverage | 90% lines and branches | 99.8% of lines, 99.1% of branches | `signoff` coverage at commit 5539548 |
| Scan shift through every chain | pass | 16 of 16 chains agree with the stitching report, on the placed netlist | `scripts/scan_shift.sh`, commit 6bb394d |
| No control output unknown after reset | pass | pass on RTL in Icarus | `make reset-x`, commit 863e0cc |
| MBIST on the final netlist | pass | not run (passes on RTL) | -- |

## Open

- Clock tree, routing, GDS and hand-off views (`make handoff` is not
  written yet).
- The full `signoff run signoff/tonatiuh_ibc.toml`, so no timing with
  parasitics, no fast corner, no gate-level simulation, equivalence, power,
  IR drop, DRC or LVS has been judged. `signoff/pending` is not written
  until the first full run lists its misses.
- The scan shift and the MBIST run on the final netlist, and the clock skew
  and insertion report, which wait for the clock tree and routing.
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
| `scripts/` | CI driver, floorplan check, clock report |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
