Release history
===============

This file keeps the account of earlier releases, fresh-clone runs, ECO
attempts and tool workarounds that the README carried up to release 1.2.
The README gives only the current release. Each fact below names the
record that holds it in full.

Releases
--------

A fresh clone holds no tags, so releases are named by commit.

=======  =======  =====================================================  ==============================
Release  Commit   What it is                                             Record
=======  =======  =====================================================  ==============================
1.0      41bc2b2  first sign-off, on a stage-by-stage clean rebuild      ``008-clean-rebuild.rst``
1.1      3dec400  SIGNOFF PASS from a fresh clone, the frozen RTL and    ``015-rebuild-3dec400.rst``
                  flow
1.2      71f1d67  SIGNOFF PASS from a fresh clone beside release 1.1's,  ``023-rebuild-71f1d67.rst``,
                  the frame geometry change as an ECO on release 1.1's   ``018-geometry-function.rst``,
                  database                                               ``020-geometry-eco.rst``
=======  =======  =====================================================  ==============================

Release 1.0 was signed off on the clean rebuild's database
(``008-clean-rebuild.rst``), a stage-by-stage build, and its one
fresh-clone run stopped in the ECO stage (``011-release-rebuild.rst``).

Release 1.1 is commit 3dec400. One ``make signoff`` in a fresh clone of
it, with an empty ``build/``, gave SIGNOFF PASS and every hand-off view
and report (``015-rebuild-3dec400.rst``). Its figures are that run's, and
``layout.png`` is its final database. Later commits add run records, the
layout picture, the sign-off figures, the README and the figures of the
integration notes, and make the power-virus run denser, with its unit
activity measured by ``make virus-activity``
(``017-power-virus-activity.rst``). The RTL stays that of release 1.1.
Its hand-off folder, ``build/tonatiuh_ibc/handoff/``, holds the GDS, LEF,
netlists, SPEF, SDC, setup and hold timing models at SS and FF, and
``reports/`` with the IR, timing, clock and power reports of the
sign-off run. Its ``MANIFEST.txt`` lists each file with the run and
commit that made it.

Release 1.1 asks for a core reset between frames of different
``FRAME_SIZE`` or ``FRAME_START``, because the map's slot tags carry one
parity bit (interface specification, Registers). Revision 1.2 removes that
rule in hardware.

Full runs
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Run
     - Result
     - Record
   * - 3dec400
     - ``make signoff``, fresh clone, empty ``build/``
     - SIGNOFF PASS, 28 checks with ``lock`` compared, and frozen, antenna,
       rebuilt, levels, faults and record not applicable. Every project
       check of the target passed and each fault case failed as it must.
     - ``015-rebuild-3dec400.rst``
   * - 0652413
     - the same flow and RTL rebuilt by ``make`` in one checkout, signed
       off with the present bench
     - SIGNOFF PASS, 28 checks
     - ``019-mutant-draws.rst``
   * - 683c233
     - ``make signoff``, fresh clone
     - Release 1.1 SIGNOFF PASS with every recorded figure equal and every
       project check passing, 27 checks (``lock`` ran apart, since the
       clone had no lock folder beside it). The ECO stopped in stage A on a
       check of its own that counted the new registers.
     - ``021-rebuild-683c233.rst``
   * - cb2e01b
     - ``make signoff``, fresh clone beside the checkout
     - Release 1.1 SIGNOFF PASS. The run ended with the session before the
       ECO's sign-off, so revision 1.2 was not signed off in it.
     - ``022-rebuild-cb2e01b.rst``
   * - 71f1d67
     - ``make signoff``, fresh clone beside the checkout, 8 threads
     - Release 1.1 rebuilt to its final database in 1 hour 20 minutes and
       signed off (28 checks, ``lock`` included). Revision 1.2's ECO built
       and signed off beside it (30 checks, ``lock``, ``[frozen]`` and the
       goals included), 3 hours 8 minutes in all. Every figure that
       ``--record`` writes came out equal to ``signoff.csv``, so release
       1.2 is this commit.
     - ``023-rebuild-71f1d67.rst``

Run times depend on the machine. On 8 threads the fresh clone of 3dec400
took 4 hours 50 minutes in all, on a machine shared for an hour, with 45
minutes of checks and sign-off. The fresh clone of 683c233, on another
15-core machine with one proof job beside it, took 1 hour 23 minutes to
release 1.1's final database and 25 minutes more for its views, checks,
sign-off and reports. The fresh clone of 71f1d67, on a 15-core machine
alone, took 1 hour 20 minutes to release 1.1's final database (28 minutes
of it in detailed route, 22 in the ECO stage), 23 minutes for its views,
checks and sign-off, and 1 hour 46 minutes for revision 1.2's side from
the same point. Of those, 14 minutes were spent waiting for release 1.1's
sign-off, 52 in the four held routes and their rule checks, 5 in repair
and 23 in the views, checks and sign-off.

Release 1.1 targets and results
-------------------------------

Every row comes from the fresh-clone run at commit 3dec400
(``015-rebuild-3dec400.rst``), except the first synthesis and the bench
rows (mutants, coverage, power and IR), which come from the sign-off of
the same database with the present bench (``019-mutant-draws.rst``,
``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Source
   * - Core clock, setup at SS, every mode
     - 943 ps, slack at least 0
     - +5.9 ps (``func``, ``capture``), +1987 ps (``shift``), extracted
       parasitics, 5% OCV
     - sign-off slack
   * - Hold at SS, TT, FF, every mode
     - slack at least 0
     - +12.7, +10.0, +3.7 ps
     - sign-off slack
   * - Block period
     - at most 128 cycles
     - 116 cycles (``cycles_per_block``)
     - bench power-virus run (``+test=workload``) in sign-off
   * - Reconstructed block searchable
     - at most 24 cycles
     - 14 cycles at the ports (``update_visible_cycles``)
     - bench visibility run in sign-off
   * - Size
     - 48,000 cells planned
     - 70,913 cells after synthesis at 8 lanes, 76,259 placed without fill
       and taps
     - sign-off size, ``001-first-synthesis.rst``,
       ``015-rebuild-3dec400.rst``
   * - Outline
     - 1.4:1, fixed at RTL freeze, ``die_area_um2`` at most 37,728 um2
     - 229.824 x 164.160 um (1.400), 37,728 um2
     - sign-off goals, floorplan check
   * - Utilization
     - 53%
     - 52.3% (cells, taps and macros over the core)
     - ``make check-final``
   * - SLVT share
     - at most 32% of cells
     - 21.9% of the cells
     - ``make check-final``
   * - Static IR drop at 1.25 x power-virus power
     - 3% per rail
     - 1.50% (1.4990%), and VDD 1.06%, VSS 1.20% at the power itself,
       against 2.4%
     - sign-off ir and goals, ``016-ir-hot-spots.rst``
   * - Power on the power-virus run
     - --
     - 75.3 mW, 46.8 mW of it in the SRAMs (estimate)
     - sign-off power, ``017-power-virus-activity.rst``
   * - Clock slew, port skew
     - 60 ps at TT, 5% of the period
     - 37.2 ps at the worst clock pin, 30.2 ps on ``core_clk`` (limit
       47.2 ps) and 19.3 ps on ``ctl_clk`` at SS
     - sign-off clocks
   * - Clock tree targets
     - specification, Clocking
     - all met: insertion at most 330.5 ps, flop spread 62.9 ps
       (``core_clk``) and 28.0 ps (``ctl_clk``), SRAMs 25.9 to 120.1 ps
       ahead of the flops (window 0 to 160 ps), crossing skew 7.0 ps
     - ``scripts/check_clocks.tcl`` on the ECO's clock report
   * - SRAM clock taps
     - on the register tree, no clock gate below (specification, Clocking)
     - all 12 SRAMs pass, and the fault case fails
     - ``scripts/check_clock_taps.tcl`` in ``make check-final``
   * - Slew, capacitance
     - Liberty's limits
     - no pin over
     - sign-off electrical
   * - Netlist against RTL and synthesis, structure, crossings
     - proved
     - pass
     - sign-off rtl, equiv, structure, crossings
   * - DRC, LVS, routing
     - no marker
     - pass
     - sign-off drc, lvs, routing
   * - Mutants
     - 26 of 30, 14 of 20
     - 29 of 30, 17 of 20, the four survivors proved equivalent (below).
       Four further draws pass too, and their survivors are answered.
     - sign-off mutants, ``make mutant-equiv``, ``019-mutant-draws.rst``
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.3% of branches
     - sign-off coverage
   * - Bench on the netlists, memory test included
     - pass
     - 24 of 24 (synthesized and final netlist)
     - sign-off gatesim
   * - Scan shift through every chain
     - pass
     - 16 of 16 chains agree with the stitching report, on the final
       netlist
     - ``make scan-shift``
   * - No control output unknown after reset
     - pass
     - pass on RTL and on the final netlist in Icarus, and both checks
       fail on their faults
     - ``make reset-x reset-x-final`` and their ``-fault`` targets
   * - Timing models against flat timing
     - within 2 ps
     - 2,240 arcs at each of SS and FF within 2 ps, and the check fails on
       a model moved by 5 ps
     - ``make check-models check-models-fault``

Timing paths through the SRAMs rest on their typical-only Liberty views,
and the SRAM power on their Liberty models plus the specification's
full-access figure, which the IR analysis adds to each macro. Those
figures are estimates, and the drop figures are pessimistic by the
Liberty part of the macro power (36.0 mW, ``009-ir-hot-spots.rst``).

Surviving mutants of the sign-off's draw
----------------------------------------

The four mutants that the sign-off counts as survivors were each proved
equivalent to the original at ``LANES=8`` by ``make mutant-equiv``
(SymbiYosys, abc pdr, no depth bound, each assumption that a check relies
on proved as a check of its own).

======  =====================================================  ==========================================================
Mutant  Change                                                 Proof
======  =====================================================  ==========================================================
7       key bit of the merge's unused ninth comparison slot    ``best_merge`` miter, equivalent
96      a lane's pass bit when a pop meets a search start      ``lane`` miter, with the pop-clear rule of ``search_ctl``
                                                               and ``match_array`` proved apart
97      a source buffer row written again while it fills       ``sig_gen`` miter, with the source path's order proved
                                                               apart
102     the signature captured in the cycle after the          ``search_ctl`` miter, with the signature hold and the
        handshake                                              source path proved apart
======  =====================================================  ==========================================================

Four further draws (``--seed 2`` to ``--seed 5``) left 22 survivors.
Eleven are caught by bench cases, ten are proved equivalent in the same
target (3 of ``--seed 2``, then 5, 92, 104 and 105 of ``--seed 3``, 0, 30
and 100 of ``--seed 4``, and 0 and 101 of ``--seed 5``), and one (100 of
``--seed 2``) cannot be reached by a bounded run. ``make mutant-equiv``
holds 24 checks. Its first full run, on a shared machine, left the source
path check undecided at its one-hour bound. The second, at commit
4c44c55, passed all 24 checks and the fault case in 55 minutes on one
thread (``019-mutant-draws.rst``). The proof behind 97 and 102 had run
624 to over 1,800 s on one thread in runs before that record, and 740 s
with the rules added for ``--seed 4`` and ``--seed 5``, so it has a bound
of one hour. No run record holds the times of 624 and 1,800 s.

Revision 1.2's ECO runs
-----------------------

Revision 1.2 removes release 1.1's rule that the firmware must reset the
core domain between frames of different geometry. Only the source stream
samples ``FRAME_SIZE`` and ``FRAME_START``, and the reconstruction stream
takes each frame's geometry from it, so both streams place a frame's
blocks alike whatever the register writes do. The source stream leads by
at most one frame, and slot tags two frames old are dropped at the source
frame start, so a stale tag never matches again. ``ID`` reads
``0x1BC00102``. The specification (Frame geometry) and the interface
specification give the rules, and ``doc/design_review.rst`` the review of
the change (G1 to G7). The change adds 8 flops and no port, clock gate or
asynchronous reset.

Revision 1.2 is an ECO on release 1.1's database, with release 1.1's
RTL, flow, constraints and sign-off configuration left as they are. Its
RTL and bench change is in ``eco/`` as patches that ``make eco-source``
applies to a copy in ``build/eco_geometry/``, and ``signoff/tonatiuh_ibc_geometry.toml``
signs it off with the same locked limits, a ``[frozen]`` table whose start
is release 1.1's database, its own goals and a fault case that drops the
stale-tag fix.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Record
   * - Patched bench on release 1.1's RTL
     - fails in ``frame_edge`` on the width 2, 1, 2 sequence (and on the ID
       value)
     - ``018-geometry-function.rst``
   * - Patched bench on revision 1.2's RTL
     - 12 of 12 runs pass, 100% of lines and 99.3% of branches
     - ``018-geometry-function.rst``
   * - Fault case, stale-tag drop lost
     - caught by ``frame_edge``
     - sign-off faults, ``tests/cases/geometry_fault_tag_drop.patch``
   * - Hand-made mutants of the changed lines
     - 31 of 33 caught. Of the other two, 17 was proved equivalent
       (``make mutant-equiv-geometry``) and 18 caught by a new
       ``frame_edge`` case.
     - ``018-geometry-function.rst``
   * - ECO on the routed database, run 10 (commit ca897ed)
     - 519 cells added, 92 resized, 0 moved, 965 nets routed again, setup
       -49.7 ps at SS and hold +2.3 ps at FF, not closed
     - ``020-geometry-eco.rst``
   * - Sign-off of run 10's database
     - SIGNOFF FAIL: routing, DRC, LVS and setup fail, 26 checks pass,
       ``[frozen]`` among them. Power 75.407 mW, IR 1.4992%.
     - ``020-geometry-eco.rst``
   * - Project checks on run 10's database
     - scan shift, reset checks, floorplan, clock and model checks all pass
     - ``020-geometry-eco.rst``
   * - ECO run 11 (commit 9ac0c52, changed nets timed with their wires)
     - 532 cells added, 55 resized, 0 moved, 978 nets routed again, setup
       -15.4 ps at SS on 2 endpoints (``port_valid`` to ``sad_req``). The
       sign-off fails on the same routing shorts, DRC and LVS as run 10.
     - ``020-geometry-eco.rst``
   * - ECO run 12 (route and repair stages at commit 40f0380: full rule
       check in the held route, kept wires, faster launching flop)
     - 532 cells added, 49 resized, 0 moved, 1,160 nets routed again, setup
       +5.2 ps at SS, hold +3.7 ps at FF
     - ``020-geometry-eco.rst``
   * - Sign-off of run 12's database (commit cb2e01b)
     - SIGNOFF PASS, 30 checks, ``lock``, ``[frozen]`` and the goals (cells
       added at most 559, nets routed again at most 1,218) among them
     - ``020-geometry-eco.rst``
   * - Project checks on run 12's database
     - reset checks on the patched RTL and the final netlist, 16 of 16 scan
       chains, floorplan, clock targets, SRAM taps, timing models (2,240
       arcs within 2 ps at SS and FF) all pass
     - ``020-geometry-eco.rst``
   * - IR hot spots on run 12's database
     - the eight spots of release 1.1 at the same places, none moved, three
       0.01 mV deeper
     - ``020-geometry-eco.rst``
   * - Fresh-clone ``make signoff`` of commit 71f1d67
     - both releases SIGNOFF PASS, the ECO's lines and every sign-off
       figure equal to run 12's, every project check passing on both
       databases
     - ``023-rebuild-71f1d67.rst``

The ECO's patch comes from the synthesis of the patched RTL
(``eco/netlist_diff.py``): 8 new flops, 388 combinational cells, 396 new
nets, 309 released nets that gain loads and the loads of 11 released nets
moved to new versions, each move proved on every cone end that it reaches
(``020-geometry-eco.rst``, commit b625ae9). The first patch had 1,808 cells, because ABC's proofs at
their default effort left equal cones unproved. ``make eco-geometry`` runs
three stages on release 1.1's database, a database each.
``eco/geometry.tcl`` adds the cells with every released cell held,
repairs and routes globally. ``eco/geometry_route.tcl`` routes the
changed nets and extracts them. ``eco/geometry_repair.tcl`` repairs on the
extracted wires, swaps hold launchers and fills.

Revision 1.2 against release 1.1, from the sign-off of run 12's database
(commit cb2e01b) and that of the fresh clone at 683c233, whose database
the ECO starts from (``020-geometry-eco.rst``, ``signoff.csv``). The fresh
clone of 71f1d67 gave every figure again to the last digit
(``023-rebuild-71f1d67.rst``).

============================  ===============  ===============================================
Figure                        Release 1.1      Revision 1.2
============================  ===============  ===============================================
Cells added, removed,         --               532, 0, 49, 0 (predicted from the patch's
resized, moved                                 synthesis: 396 added)
Nets routed again             --               1,160 by the ``[frozen]`` check (flow: 1,182,
                                               of them 271 held nets that blocked changed ones
                                               or met them within a rule, predicted at most
                                               766)
Setup at SS, TT, FF           +5.9, +139.8,    +5.2, +138.6, +178.7 ps
                              +181.2 ps
Hold at SS, TT, FF            +12.7, +10.0,    +12.9, +9.7, +3.7 ps
                              +3.7 ps
Placed cells, cell area       76,247,          76,779, 10,240 um2
                              10,186 um2
Power on the power-virus run  75.344 mW        75.406 mW
IR drop at 1.25 x that power  1.4990%          1.4992%
Routing markers, DRC, LVS     none             none
============================  ===============  ===============================================

Tool workarounds
----------------

The detailed router rips up neighbouring regular nets whatever their wire
type, so both route stages of the ECO give it every unchanged net as
special wiring in a session of its own (``eco/held_wires.py``,
``eco/geometry_held_route.tcl``) and copy only the changed nets' wires
back (``eco/geometry_held.tcl``). The scratch router does not see corner
spacing or end-of-line rules against the special wiring that stands in
for held nets, nor held wires over new cells (run 11: an empty report,
288 markers at sign-off). Each attempt is therefore spliced and checked by
the router's own full rule check (``eco/geometry_check.tcl``, about 25 GB
and a minute on 2 um grid cells), and the held nets that new markers name
are routed in the next attempt with their wires kept. That check reports
133 markers on release 1.1's database, which the sign-off passes, so only
markers that the release lacks count. A marker on routed nets alone that
stands after they were routed again from nothing is left to the
sign-off. Run 12 took four attempts (302, 38, 7 and 4 markers, and the
same in the fresh clone of 71f1d67) and left four end-of-line markers on
``net4185``, which the sign-off's routing check passed
(``020-geometry-eco.rst``, ``023-rebuild-71f1d67.rst``). The held routes
and rule checks, each of some 20 to 25 GB, wait while release 1.1's
sign-off runs beside them in ``make signoff``
(``build/signoff_release.running``).

The ECO's repair stage sizes and swaps flavours only, and gives the
launching flop of a setup miss a faster flavour where at least 10 ps of
hold stays from it (run 12: ``u_rec_ingress.port_valid``, -9.4 to +5.2
ps). Its buffering stopped on ``[ERROR RSZ-0074]`` on the routed database
in run 7, and ``repair_timing`` stopped with a segmentation fault in run 8
when no incremental global route was open (``020-geometry-eco.rst``).

The release flow's ECO stage stopped its detailed route on ``[ERROR
DRT-1231]`` in the release rebuild of 1.0 (``011-release-rebuild.rst``).
Since commit 5c69e7a it drops the wires of the named cell's nets and
routes again, which got past the stop on that run's database
(``012-eco-route-retry.rst``). The ECO stage of the fresh clone of
3dec400 routed clean on its first attempt (``015-rebuild-3dec400.rst``),
so the retry has not been seen to run inside a full rebuild.

The tree stage leaves the moved SRAM clock buffers beside their taps, up
to 115 um from the SRAM, and the ECO stage mends the slew with 19
repeaters after routing (``008-clean-rebuild.rst``,
``015-rebuild-3dec400.rst``).

Hold buffers
------------

Release 1.1 has 2,005 hold buffers of its 76,259 cells, against the aim of
fewer than 1,000, and hold slack at FF of +3.7 ps against the aim of +5 ps
(``015-rebuild-3dec400.rst``). The SRAM clock lead took the SRAM input
chains from 1,119 to 155, and the scan chains regrouped by clock leaf took
the count from 3,008 to 2,005 (``010-scan-regroup.rst``). What remains sits
on register paths between leaves, whose leaf buffers see the clock over
43 ps at the tree stage, mostly between the tree's bottom branches.
Splitting the most loaded branches (``010-scan-regroup.rst``) and sizing
the early branches slower (``014-branch-sizing.rst``) were tried at global
route and dropped, the second because routed clock wires undid its
balance.
