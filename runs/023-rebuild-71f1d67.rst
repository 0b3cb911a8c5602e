Fresh clone at 71f1d67: both releases signed off in one run
===========================================================

``make signoff`` in a fresh clone of commit 71f1d67, made beside the
checkout so that ``lock`` compares the locked files, with ``build/``
linked to an empty folder under /var/cache, 8 flow threads and ``-j 6``
for each sign-off, on this 15-core machine with nothing else running.
Started at 10:43:45, ended with exit code 0 at 13:51:51, so the whole run
took 3 hours 8 minutes. Commit 71f1d67 differs from cb2e01b, the commit of
``022-rebuild-cb2e01b.rst``, in run records and the README only.

Stage times come from the first appearance of each stage's log in the
build folder (a watcher looked every 10 s) and, before the two sides
split, from the run's own ``==`` lines. After the split ``make`` prints
each side's output when it ends.

Release 1.1
-----------

=========================================  ==============  ========
Stage                                      Start           Time
=========================================  ==============  ========
synthesis                                  10:43:46        1.5 min
floorplan, grid, global placement, scan    10:45:10        2.5 min
placement                                  10:47:27        4 min
clock tree                                 10:51:20        7.5 min
global route                               10:59:00        11 min
detailed route                             11:10:15        28 min
extraction, fill, final database           11:38:04        3.5 min
ECO stage                                  11:41:30        22 min
hold swaps, ``7_1_hold.odb`` and its GDS   12:03:19        2.5 min
views, checks, sign-off, reports           12:05:43        23 min
=========================================  ==============  ========

The release flow reached ``7_1_hold.odb`` in 1 hour 20 minutes, against
1 hour 34 minutes in the run at cb2e01b, and its sign-off ended at 12:28::

   12:28:25 figures: bench_update_visible_cycles=14 bench_cycles_per_block=116 synth_cells=70913 die_area_um2=37728 core_area_um2=36045 cell_area_um2=10186 wire_length_um=5.3562e+05 power_mw=75.344 period_ns=0.943 setup_slack_ns=0.005866 hold_slack_ns=0.003669 timed_endpoints=57009 exceptions=6 excepted_endpoints=0 ir_drop_virus_pct=1.499
   12:28:25 SIGNOFF PASS tonatiuh_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed (2 of 2), and every figure equals ``signoff.csv``'s
release rows (the clone's copy of the file did not change). Every project
check of the target passed and each fault case failed as it must:
``RESET X PASS`` on the RTL and on the final netlist, with both fault
cases caught; ``SCAN SHIFT PASS`` with 16 chains that agree with the
stitching report; the floorplan check (9 passed, utilization 52.3%, SLVT
21.9%); the clock targets (flop spread 62.9 ps on ``core_clk``, SRAMs
25.9 to 120.1 ps ahead); the SRAM clock taps and their fault case; the
timing models at SS and FF (2,240 arcs within 2.0 ps) and their fault
case.

Revision 1.2
------------

=========================================  ==============  ========
Stage                                      Start           Time
=========================================  ==============  ========
patches, synthesis of the patched RTL      12:05:59        4.5 min
patch from the two netlists                12:10:26        1 min
stage A, cells added and global route      12:11:26        3 min
route stage, wait for release sign-off     12:14:16        14 min
route stage, four held routes and checks   12:28:47        52 min
route stage, extraction                    13:21:00        1 min
repair stage                               13:22:20        4.5 min
GDS and views                              13:26:50        1.5 min
checks, sign-off, reports                  13:28:31        23 min
=========================================  ==============  ========

The ECO side took 1 hour 46 minutes from the release's final database,
14 minutes of it waiting while release 1.1's sign-off ran
(``ECO: waited 840 s for release 1.1's sign-off``). Its lines followed
run 12 of ``020-geometry-eco.rst`` to the last figure::

   12:10:18 prediction: 388 combinational cells and 8 registers added (0 of them copies of released cells), 396 new nets, 309 released nets gain loads, 50 released cone ends reconnected, the loads of 11 released nets moved
   13:22:12 ECO: attempt 1: the rule check finds 302 markers that the release does not have, naming 234 held nets
   13:22:12 ECO: attempt 2: the rule check finds 38 markers that the release does not have, naming 33 held nets
   13:22:12 ECO: attempt 3: the rule check finds 7 markers that the release does not have, naming 3 held nets
   13:22:12 ECO: attempt 4: the rule check finds 4 markers that the release does not have, naming 0 held nets
   13:22:12 ECO: 4 rule markers on nets that were routed again from nothing stand, left to the sign-off's routing check: net4185 (see build/tonatiuh_ibc_geometry/logs/8_1_geometry_route_check_4.txt)
   13:22:12 Corner slow: setup worst -17.6 ps, total -39.6 ps, hold worst 10.7 ps, total 0.0 ps
   13:26:41 Revision 1.2
   13:26:41 Corner slow: setup worst 5.2 ps, total 0.0 ps, hold worst 10.7 ps, total 0.0 ps
   13:26:41 Corner fast: setup worst 174.9 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps
   13:26:41 Change: 532 cells added, 0 removed, 49 resized, 0 moved, 1182 nets routed again

Its sign-off::

   13:51:51 PASS  frozen       7 of 7 items passed, 143 s
   13:51:51         note: clock_tree: frozen.except allows 8 changes
   13:51:51 PASS  routing      6 of 6 items passed, 784 s
   13:51:51 PASS  rtl          7 of 7 items passed, 876 s
   13:51:51         note: not a full proof: 1 of 28134 compare points rest on 20000 random cycles (u_recon_map.map_tag[0])
   13:51:51 PASS  goals        7 of 7 items passed, 0 s
   13:51:51 PASS  faults       1 of 1 items passed, 114 s
   13:51:51 figures: bench_update_visible_cycles=14 bench_cycles_per_block=116 synth_cells=70400 die_area_um2=37728 core_area_um2=36045 cell_area_um2=10240 wire_length_um=5.4783e+05 power_mw=75.406 period_ns=0.943 setup_slack_ns=0.00521 hold_slack_ns=0.003674 timed_endpoints=57057 exceptions=6 excepted_endpoints=0 ir_drop_virus_pct=1.4992
   13:51:51 SIGNOFF PASS tonatiuh_ibc_geometry: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals read cells added 532 (at most 559), nets routed again 1,160 (at
most 1,218) and cells moved 0, and every ``[frozen]`` item 0 changes. The
fault case that drops the stale-tag fix was caught by ``frame_edge``.
``--record`` left ``signoff.csv`` unchanged, so every figure equals run
12's sign-off at cb2e01b. Every project check passed on the ECO's
database: ``RESET X PASS`` on the patched RTL and on the final netlist;
``SCAN SHIFT PASS`` with 16 chains that agree with the stitching report;
the floorplan check (9 passed, utilization 52.4%, SLVT 22.1%, 9,018 scan
flops with no open scan input); the clock targets (flop spread 62.9 ps on
``core_clk``, SRAMs 26.2 to 120.4 ps ahead, crossing skew 7.9 ps); the
SRAM clock taps; the timing models at SS and FF (2,240 arcs within
2.0 ps). The hand-off reports found every report and view in place.

=========================  ==================  ==================
Figure                     Release 1.1         Revision 1.2
=========================  ==================  ==================
Setup at SS                +5.9 ps             +5.2 ps
Hold at FF                 +3.7 ps             +3.7 ps
Cell area                  10,186 um2          10,240 um2
Wire length                535,620 um          547,830 um
Power, power-virus run     75.344 mW           75.406 mW
IR drop at 1.25 x power    1.4990%             1.4992%
Timed endpoints            57,009              57,057
=========================  ==================  ==================

Not run in this clone: ``make mutant-equiv``, ``make
mutant-equiv-geometry`` and ``make formal-bad-inputs``, which ``make
signoff`` does not call, and the IR hot-spot list, which was last made on
run 12's database (``020-geometry-eco.rst``). The held route still leaves
four end-of-line markers on ``net4185`` to the sign-off, whose routing
check passed them, as in run 12.

The sub-make that writes revision 1.2's GDS and views prints ``make``'s
warnings ``overriding recipe for target
'build/tonatiuh_ibc_geometry/1_synth.key'`` (and ``1_synth.v``), because
it sets ``BUILD_DIR`` to the ECO's folder, where the release's synthesis
rule and the patched RTL's meet. The patched RTL's rule is the one that
stands, and that sub-make takes ``8_geometry.odb`` as made, so it runs no
synthesis. The warnings are left as they are.
