Design review
=============

The plan was reviewed before design work by reading the requirements and
the plan alone and working concrete cases through it. A second reading of
the plan later added cases S1 to S3, and a reading of the SRAM clock lead
(specification, Clocks) added C1 to C5. Each finding below was fixed in the
plan, and the specification carries the fix. The last column names the
testbench run (``+test=NAME``) or flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``vec_ready`` seen a cycle late: the output register presents the same result twice. AXI4-Lite B and R alike.
     - critical
     - ``vec_ready``, ``s_axil_bready`` and ``s_axil_rready`` reach their output register's load enable through one gate
     - ``random`` (ready toggled and held), ``regs``
   * - R2
     - Back-to-back blocks of one coding unit: the second block's updater reads the first block's columns before they are written, so its row means use stale luma
     - major
     - rows are written to the banks when accepted, neighbour reads follow the last row, ``rec_ready`` holds the rows back meanwhile
     - ``burst``
   * - R3
     - A running search reads a tile that an update is writing while its validity comes from the live map
     - major
     - the search copies the map at its first table read and uses only the copy; visibility stated in port cycles with an either window
     - ``random``, ``visibility``
   * - R4
     - A reset with a clock gate closed: gated flops keep their state, so the first result after reset is an old block's
     - major
     - every gate enable is ORed with its domain's reset; unused lanes are cleared at pass start and masked
     - ``reset_core``
   * - R5
     - A memory test started in mid-traffic corrupts the map and the tables
     - major
     - a start waits for the engine to be idle, the ports take no new block meanwhile, the map is cleared at the end
     - ``mbist``
   * - R6
     - Portrait outline (0.71) against the required 1.4:1
     - major
     - landscape core, tables along the north edge, banks in the east
     - floorplan check in CI
   * - R7
     - One feed point a bump reads 2.7% of drop at 1.6 W/mm2, over the 2.4% allowed
     - major
     - feed points on the M9 straps under each landing pad, grid sized from the first sign-off's power by band
     - sign-off IR run: 4.85% on the first grid, 1.34% on the sized grid (runs/005-power-grid.rst, runs/006-second-pass.rst)
   * - R8
     - Unit estimates undercount the wrappers' input registers and the updater's storage
     - minor
     - corrected estimates; ``LANES`` set from the first synthesis
     - first synthesis count (runs/001-first-synthesis.rst)
   * - R9
     - Ingesting block N+1 at the start of the search of N overwrites the buffer that the SAD check of N-1 still reads
     - minor
     - N+1 goes into the buffer that the SAD check of N-1 releases
     - ``random`` (source beats offered early), ``workload``
   * - S1
     - The wait rule for a new CTU in a slot held back late blocks of the left CTU, and with mode decision holding ``vec_ready`` the intra loop locked up
     - major
     - a block waits only when its CTU differs from the slot's tag and a block still in the search or SAD check uses the old CTU
     - ``ctu_late``
   * - S2
     - Each rail on its own 50 um bump array, offset by 25 um, gives twice the bumps that a 50 um pitch allows
     - major
     - one 50 um array with VDD and VSS in a checkerboard; IR fed from those positions only
     - sign-off IR run fed from the checkerboard's pads (signoff/bumps.toml): 1.34% (runs/006-second-pass.rst)
   * - S3
     - Skew between the ``clk`` and ``ctl_clk`` pins is unbounded, so a path across the domains can pass hold in the block and fail on the chip
     - major
     - at most 20 ps between the pins, stated for the integrator and added to the uncertainty of paths between the clocks
     - ``signoff`` timing (sdc and slack checks)
   * - C1
     - A lead of 250 ps at SS, the first window's upper end, fails hold on a read path with little logic: read data 196 ps after the clock with the early derate, less uncertainty and clock variation, against the lead
     - major
     - upper end of the window set from that path to 160 ps
     - ``scripts/check_clocks.tcl`` on the final clock report; sign-off hold at SS
   * - C2
     - The window counts from the mean of all flops, so an SRAM at a lead of 0 can still miss input hold by about 50 ps at FF against early wrapper registers
     - minor
     - none in the window, which holds the plan; the tree stage climbs on each SRAM's own input hold slack
     - sign-off hold at FF; hold buffer count by load (runs/007-clock-lead-and-placement.rst)
   * - C3
     - The climb's setup floor (150 ps) allows a lead far past the window's upper end
     - minor
     - none; the climb stops at 20 ps of hold slack, which the trials reached below a lead of 133 ps
     - ``Clock:`` lines of the tree stage's log, and the clock check
   * - C4
     - The stop rule accepts any ``clkbuf_<n>_`` driver, so an SRAM could reach the first net of the clock gates' tree, which feeds every gate
     - minor
     - none; the SRAMs start on leaves of the register tree, whose nets end at ``clk_regs``
     - ``scripts/check_clock_taps.tcl`` on the final database (``make check-final``), which fails on ``tests/cases/clock_fault_gate_tap.tcl``
   * - C5
     - The wire from a moved buffer to the SRAM has no length limit, and its delay and slew are estimated on M5
     - minor
     - the clean rebuild met it: six SRAM clock pins read 57 to 179 ps of slew at SS after routing, so the ECO stage drives each clock pin over 55 ps by ``BUFx12f`` repeaters, one every 35 um
     - sign-off clock slew and hold at FF (runs/008-clean-rebuild.rst)

A correction without a fault: a pass reads 55 columns in 56 cycles, so a
text search takes 116 cycles with one update inside it, within 128.

Revision 1.2
------------

The plan of revision 1.2 (specification, Frame geometry) was reviewed by
working concrete cases through it. Every finding below held. None of them
needed an RTL change, because the RTL already required the valid bit
wherever it reads a tag, and the fixes are in the specification, the
interface specification and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Widths 2, 1, 2 from CTU row 0, each one CTU row, under an intra loop that takes result k + 1 only after reconstructed block k. The third frame drops slot 1's tag, whose row and column still match the frame's CTU (1, 0). If the retag wait compared them without the valid bit, the first block of CTU (1, 0) would wait for that CTU's own searches and the loop would lock up
     - critical
     - stated that the search match, the retag decision and the retag wait all require the valid bit and compare parity, row and column, and that a slot with no valid tag never makes a block wait; the interface's wait rule is written for every frame
     - ``frame_edge``, sequence ``serial loop`` (widths 2, 1, 2 and repeated width 1 under that loop, with the bench's deadline for a block whose CTU a slot holds)
   * - G2
     - A memory test requested under the same serial loop: the reconstruction port closes at the next block boundary, results stay in the engine, and the test and the loop wait for each other. The cause is in revision 1.1's test rule
     - major
     - none in the RTL, to keep the ECO to the frame-geometry change; the interface specification now requires every result to be taken without waiting for the reconstruction port from a test request until the test starts, for both revisions, and the lock-up argument names that rule
     - ``mbist`` and ``frame_edge`` (memory tests with a block waiting at a frame start), whose vector port takes every result
   * - G3
     - ``FRAME_SIZE`` and ``FRAME_START`` written one after the other, with a frame start between them: from height 24 at row 2 to height 8 at row 0, the frame takes height 8 at row 2, outside the ranges
     - major
     - write order in the interface specification: ``FRAME_START`` first when the start row falls, ``FRAME_SIZE`` first when it rises
     - ``frame_edge``, which writes both while the frame's first source block is held back, and whose frame plans stop on a geometry outside the ranges
   * - G4
     - Frames of two blocks and a write accepted 250 cycles after a frame start: the write applies to the frame after next, against the rule that it applies to the next. A control reset has no acceptance edge, and in the window where either value is allowed the bench cannot tell which was taken
     - minor
     - the rule says that such a write does not apply to that frame and applies to the first frame offered after its response; a control reset is placed by the edges at which it acts; the testbench keeps its writes and resets outside the window
     - ``frame_edge``, sequence ``writes between the frame starts`` (writes from 0 to 121 cycles after the first source block, writes 0 to 3 cycles before the first reconstructed row, control resets at 5 and 70 cycles)
   * - G5
     - A reconstructed block that waits at a frame start through a memory test: the interface did not say whether it counts as reconstructed before the test
     - minor
     - a block counts as reconstructed at its last row, so it counts after the test
     - ``frame_edge``, sequence ``waiting streams``: a memory test runs while a frame's first reconstructed row waits, and the results after it are checked against the model
   * - G6
     - The plan's test list drew start rows 0 to 3 with heights 1 to 24, which includes start rows outside the frame
     - minor
     - every frame of the test lies inside the ranges (row 3 with height 25, row 2 with 17 and 18, row 1 with 9 to 12), and a frame plan outside them stops the run
     - ``frame_edge``
   * - G7
     - ``ID[15:0]`` read 0x0100 in revision 1.1 and 0x0102 in revision 1.2 with no stated encoding, so firmware could not tell which revision needs the core reset
     - minor
     - ``[15:8]`` and ``[7:0]`` are the major and minor RTL revision; revision 1.1 carries the RTL of release 1.0; firmware tests ``ID[15:0]`` against 0x0102
     - ``regs`` and every run that reads ``ID``

Release 1.3
-----------

The spare-cell plan of release 1.3 (specification, Spare cells) was read
with the specification, the interface specification and the plan's own
files (``eco/spares_settings.tcl``, ``eco/spares_fix_case.sv`` and its
connection list), and three cases were worked through it: the candidate
fix wired from the nearest clusters, a spare flop put on a ``ctl_clk``
leaf and a chain, and a cluster whose only free sites are under dense
routing. The figures were recomputed from the kit's LEF and Liberty and
from queries on the placed ECO database. The findings below held, and
each was fixed in the plan or is listed as open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A cluster under dense routing: the placement rule checked the flop's inner M2 but not its M2 ``SE`` pin, so 8 spare flops overlapped revision 1.2 wires by 23 to 77 nm (``spare_c057_flop_0`` with ``bank_rdata[80]``) and 3 more stood 13 nm from one, against 18 nm of spacing
     - major
     - a site is taken only where every M2 shape of the cell, pins and inner wiring, clears revision 1.2's wires and via pads by the M2 spacing
     - run 024 (the last start, with no marker against revision 1.2 left on another net), the sign-off's ``routing`` and ``drc``
   * - P2
     - The flop lands far from its cluster's centre (17.4 um for ``c004``), beyond the stated 6 um, because the search doubles its reach where no free site is clear
     - major
     - the plan states that the reach doubles up to the grid pitch and that the flop goes farthest; each kind's farthest cell is given in the run record
     - run 024, the floorplan check's ``spare distance``
   * - P3
     - With RVT spares, the worked case's 102.3 ps of joined slack covers only about 1.7 um of routing beyond the half perimeter of each inner net (the 30 um case gives -217.3 ps), with mean wire values, no detour factor and no OCV derate on about 1.2 ns of delay
     - major
     - with the spares LVT (P4) the joined slack is 427.1 ps, about 10 um of routing beyond the half perimeter of each inner net; the figures are marked as estimates, and the fix job must route the fix and time it in its own sign-off
     - ``make spares-fix-case`` (estimate only); open for the fix job
   * - P4
     - The south band holds 1,396 ``core_clk`` sinks (852 in ``sig_gen``) against 244 ``ctl_clk`` ones, so RVT spares chosen "among the ``ctl_clk`` registers" would serve a core-clock fix 30% slower (``NOR2xp33`` 40.5 against 30.9 ps)
     - major
     - every spare is LVT
     - the floorplan check's ``spare mix``
   * - P5
     - The plan said every input ties low and the TIEHIx1 stays open, while the database ties the NOR2 and BUF inputs to the TIEHIx1's net, so a fix list written from the plan would cut the wrong net
     - major
     - the tie-offs are written for two tie nets, with the leakage that chose them
     - the floorplan check's ``no open spare input``
   * - P6
     - The flop's clock tied low is not its lowest-leakage state (21,594 against 18,000 pW in LVT at SS), and the settings gave leakage without its unit
     - minor
     - the clock stays low, with the reason written, and the units are given in pW
     - ``eco/spares_settings.tcl``
   * - P7
     - The fix taps bit 3 of the start row after an isolation buffer that leads only to ``u_src_ingress.start_row[3]``, a ``core_clk`` register, so that tap joins a crossing path that the plan said its taps avoid
     - minor
     - stated in the worked case, for the fix job to time
     - open for the fix job
   * - P8
     - The distance metric was not stated: the bounds hold in a straight line (18.2 um at most), not as Manhattan distance (25.6 um), and only three gaps leave 2.5 um (the other bank gaps leave 3.8 um and hold clusters); two first-row clusters of the worked case lie beyond half a pitch of the taps
     - minor
     - the plan states the straight-line metric, names the three narrow gaps, and corrects the reach text
     - the floorplan check's ``spare distance``
