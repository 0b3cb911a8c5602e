Revision 1.2 ECO on the release 1.1 database
=============================================

Revision 1.2 changes the frame geometry logic (specification, Frame
geometry). Its RTL is the locked RTL with ``eco/geometry_rtl.patch``, and
the change goes into the routed release 1.1 database
(``build/tonatiuh_ibc/7_1_hold.odb``) as an ECO, so that the floorplan, pins,
placement and clock tree stay as released. This record covers the first
runs of the ECO stage in one checkout, after ``make`` had rebuilt release
1.1's database (2 h 39 min on 8 threads, on a machine shared with bench and
proof jobs).

Method
------

``make eco-geometry`` runs three steps.

1. ``flow/synth.tcl`` synthesizes the patched RTL, unchanged, into
   ``build/tonatiuh_ibc_geometry/1_synth.v``.
2. ``eco/netlist_diff.py`` compares that netlist with the release's
   synthesis, cone end by cone end (register data inputs, clock-gate
   enables, SRAM inputs and output ports), down to register outputs, SRAM
   outputs, ports and constants. Cone ends whose simulated values differ
   are changed. The rest whose structure differs are proved equal or not
   by ABC's functional reduction (``fraig``) on a miter of both cones.
   Registers that synthesis names after a module port are paired with
   their RTL names by ``eco/geometry_renames.txt``. The cones of the
   changed ends are then copied, but every net of a copied cone whose
   function a released net already has is taken from the database, each
   such reuse proved by the same reduction. Where one signal changes many
   cones (the signal that holds the source stream's frame start, for
   example), the loads of its released net move to its new version
   instead, and each such move is proved on every cone end that it
   reaches.
3. ``eco/geometry.tcl`` reads the release's database with its extracted
   wires, adds the new scan flops on the clock leaf nets of released
   registers of their unit and into the scan chain after those registers,
   adds the copied cells and moves the loads, places the new cells at the
   mean of their neighbours' pins and legalizes them with every released
   cell held, repairs the new paths, routes the changed nets incrementally
   and extracts them, swaps launching flops of hold misses to a slower
   flavour and writes ``8_geometry.odb``, its DEF and SPEF, and the scan
   chain and clock reports that the project's checks read.

Prediction
----------

From the synthesis, before the ECO stage first ran
(``build/tonatiuh_ibc_geometry/logs/eco_patch.log``)::

   514 cone ends differ in simulation; 4796 differ in structure alone, proving which differ in function
   4649 of 4796 pairs proved equal, 147 not
   661 cone ends differ, 8 registers are new
   41 released nets take new values, which make 597 of 661 changed cone ends right in simulation
   prediction: 1808 combinational cells and 8 registers added, 1816 new nets, 1446 released nets gain loads,
   157 released cone ends reconnected, the loads of 11 released nets moved

So the change should add 1,816 cells and route at most 3,430 nets again:
1,816 new ones, 1,446 released ones that gain loads, up to 157 that lose a
cone end and 11 whose loads move. The router also moves neighbouring
wires, so the measured figure can be higher.

With only cone copying, the same synthesis gave 2,763 cells, and moving
whole nets without choosing their loads 2,330. Most of the remaining cells
are the palette's color table registers, whose cones the move of the
frame-start hold does not right (74 of them were wrong under it in the
proof).

Runs
----

The first three runs stopped before routing:

===  ======================================  ================================================================
Run  Patch                                   Stop
===  ======================================  ================================================================
1    2,330 cells, whole released nets moved  ``DPL-0033`` after repair
2    2,164 cells, chosen loads moved         ``RSZ-3006`` in ``repair_design``, released cells held by
                                             ``setDoNotTouch``
3    1,808 cells (the present patch)         ``DPL-0033`` again, with ``-match_cell_footprint``
===  ======================================  ================================================================

Repair had widened released cells, which then overlapped their held
neighbours::

   [INFO RSZ-0051] Resized 374 instances: 160 up, 0 up match, 0 down, 214 VT
   [WARNING DPL-0011] Padding check failed (26).
   [ERROR DPL-0033] detailed placement checks failed.

Holding released cells with ``setDoNotTouch`` stopped ``repair_design``
instead, on a buffer before a held register's data pin::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_rec_ingress.accept_pos\[12\]$_SDFFE_PP0P_/D' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_geometry_net_1409

and ``-match_cell_footprint`` does not restrict ASAP7's cells, whose
Liberty has no footprints. Since run 4 the stage gives each widened
released cell its size back after each repair (64 cells in run 4), so that
only flavour swaps, which keep the width, stay on released cells.

Run 4 placed and repaired the patch and routed 3,709 nets again::

   After the patch, before repair
   Corner slow: setup worst -24.7 ps, total -520.1 ps, hold worst 10.8 ps, total 0.0 ps
   Repair: 64 released cells given back their width after setup repair
   ECO: 3709 nets to route

The detailed route converged slowly:

==========  ==========  ========
Pass        Violations  Minutes
==========  ==========  ========
0           16,159      14.6
1           8,131       13.1
2           6,831       4.0
3           6,186       22.2
4           6,063       about 20
==========  ==========  ========

Pass 4 took off only 2% of the violations, so run 4 was stopped by hand
at the start of pass 5.

After pass 3 the violations were spread over M2 to M7, most of them M2
shorts and end-of-line keep-outs on M2 to M4::

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0    146      0    135      0     19      0      9      0
   EOL                243      0    187      0    103      0     44      0      6      0      3
   Metal Spacing      179      0    257      0     97      0     38      0      6      0      3
   Short             1149     66    543     12    346      7     64      2     29      2      4
   eolKeepOut         972      0    589      0    616      0    231      0     45      0      9
   Total wire length = 569733 um.

The wire length is 34,000 um (6%) above release 1.1's 535,619 um. The
last pass kept about two of its eight threads busy (48:58 of CPU time in
22:11), against seven in the first. The release's own ECO stage on the
same database left 434 violations at 60% of its first pass in this
checkout. The 1,808 new cells sit in the free sites nearest
their neighbours, which in the palette and signature generator are
scattered gaps between routed cells, so their pins are hard to reach on
M2 and their nets cross the held wires of the rest.

The two-stage ECO (commit d10bbda) then ran in a scratch folder with the
same patch. ``eco/geometry.tcl`` placed, repaired and routed globally in 16
minutes and wrote ``8_0_geometry_grt.odb``; after repair, on estimated
wires for the new nets, setup stood at -12.8 ps at SS::

   After repair
   Corner slow: setup worst -12.8 ps, total -53.8 ps, hold worst 10.8 ps, total 0.0 ps
   Corner fast: setup worst 177.4 ps, total 0.0 ps, hold worst 2.4 ps, total 0.0 ps

``eco/geometry_route.tcl`` read that database, and its router took the
768,522 saved guides and began as run 4 had (no violation at 10% of the
first pass after 1:24). It was stopped there by hand, since it routes the
same patch. Giving released cells their width back costs setup on the
new paths, which the next patch must also win back.

What was not done: run 4 was stopped in its detailed route, so there is
no revision 1.2 database, extraction,
sign-off or project check yet, and no measured cells added or nets routed
again for the `[frozen]` goals. A rerun of the difference with its proof's failures printed shows why
the palette's cones are still copied: the moves broke four unchanged cone
ends, bits 2 and 3 of the ``STATUS`` read path (``u_axil_regs.r_slot`` and
``s_axil_rdata``), so the loads that reach them stay on the released nets,
and that left 58 cone ends of the frame-start hold's move wrong, the
color table's among them. A load cell that feeds both sides would have to
be copied for one of them, which ``eco/netlist_diff.py`` does not yet do.
The next steps are to shrink the patch that way, to place new cells where free rows are wide enough, and to read
the router's report from the database after global route
(``8_0_geometry_grt.odb``) before routing again.

Runs 5 to 7: a smaller patch, faithful parasitics, a repair stage
------------------------------------------------------------------

The patch (commit b625ae9). ABC's ``fraig`` ran at its default of 100
backtracks for each SAT call, at which the palette's color compare logic
stayed unproved in large cuts, so pairs that are equal counted as
different: one pair, ``u_palette.colors[7][3]``, whose merged cone held no
change at all, was reported broken. At 20,000 backtracks the first
comparison finds 656 changed cone ends (661 before), and the moves are now
judged by the proof of every cone end that they reach: a move that leaves
more of its changed ends wrong than right is dropped, a moved load that
breaks an unchanged end splits the released cells that both kinds of end
share (``split_shared``), and changed ends that stay wrong are copied.
From ``make`` in this checkout (``eco_patch`` stage)::

   4654 of 4796 pairs proved equal, 142 not
   656 cone ends differ, 8 registers are new
   17 released nets take new values, which make 620 of 656 changed cone ends right in simulation
     round 0: 17 moves, ...; 496 changed cone ends right, 126 wrong, 100 unchanged ones broken
     6 moves leave more cone ends wrong than right and are dropped: _000919_ _001056_ _030114_ _036414_ _036514_ _062122_
     round 1: 11 moves, ...; 598 changed cone ends right, 22 wrong, 0 unchanged ones broken
   the moves make 598 of 656 changed cone ends right, proved
   prediction: 388 combinational cells and 8 registers added (0 of them copies of released cells), 396 new nets,
   309 released nets gain loads, 50 released cone ends reconnected, the loads of 11 released nets moved

So the prediction is 396 cells and at most 396 + 309 + 50 + 11 = 766 nets
routed again, against 1,816 cells and 3,430 nets before. The frame-start
hold's move now rights the whole palette; the 22 ends still copied are
``STATUS`` bits 0 and 1, the memory test's state, 14 map tags and two
skid-buffer ends. No split was needed in the final round, so
``split_shared`` made no copy in this patch; in the rounds of a trial at
100 backtracks it made 44.

Run 5 (same commit): stage A placed and repaired the patch and routed 810
nets again; a released cell that repair only gave another threshold
flavour keeps its wires (ASAP7's flavours have the same pin shapes), 21 of
them. The detailed route converged: 2,348, 315, 287, 29 and 0 violations
in passes 0 to 4 (pass 0 10 minutes, pass 1 10 minutes, the rest under 2).
But setup after extraction was -165.4 ps at SS (total -11,087 ps)::

   Change: 441 cells added, 0 removed, 21 resized, 0 moved, 810 nets routed again
   Corner slow: setup worst -165.4 ps, total -11086.9 ps, hold worst 10.7 ps, total 0.0 ps

The worst paths ran from ``u_mbist.state[2]`` through the released
``INVx1`` ``_093521_`` (net ``mbist_hold``, 206.6 ps) to new cells up to
140 um away in the ingress logic and back to the memory test. Stage A had
estimated only the new nets: it read the release's SPEF after estimating,
which gave every released net that gained loads its old short wire, so
its repair saw none of this.

Run 6 (commit 7657979, a trial of its first two changes): the changed
nets' sections are left out of the release's SPEF (``eco/spef_without.py``),
and a released net whose new loads lie over 20 um from its driver feeds
them through an isolation buffer beside the driver (48 of them). Setup in
stage A then read -276.8 ps before repair (the resizer's table) and -43.5
ps after it. The route converged again (3,240, 333, 291, 16, 0) and
extraction gave::

   Change: 487 cells added, 0 removed, 89 resized, 0 moved, 856 nets routed again
   Corner slow: setup worst -34.3 ps, total -210.3 ps, hold worst 10.7 ps, total 0.0 ps
   Corner fast: setup worst 176.3 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps

Run 7 (commit 7657979 with ``make``): the same stage A (868 nets routed
again, 4 released cells widened in free sites), the route stage alone
(3,292, 319, 287, 13, 0 violations; 23.5 minutes) writing
``8_1_geometry_route.odb`` at -34.0 ps, total -109.5 ps, on 37 endpoints,
all from ``u_rec_ingress.port_valid`` to ``u_sad_check`` through released
cells. Against the release the path arrives 43 ps later: it now runs
through another branch (``_096685_``, ``_097230_``, ``_097331_``), whose
nets ``_034580_`` and ``_034639_`` gained two new loads each and
``_034561_`` an isolation buffer, and the wire from ``_097344_`` to
``_097364_`` takes 28.9 ps. The repair stage (``eco/geometry_repair.tcl``)
then stopped twice: with buffering allowed, ``repair_timing`` failed on a
net whose global route it could not rebuild::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_097364_/Y' and net '_034672_' at grid (215745, 98325): found route to 1 pins, expected 2

with either estimate of the changed nets, and with sizing and flavour
swaps only (as the release's ECO stage does) it reached -33.3 ps and was
stopped by hand in its route, since that could not close the path.

What was not done: there is still no revision 1.2 database with setup
met, so no sign-off, project check, IR hot-spot list, measured
``[frozen]`` figures for the goals, or fresh-clone run. A routed database
was written by the repair stage with no round (``ECO_REPAIR_ROUNDS=0``) for
a probe of the other checks; it is not a candidate for release. Next: keep
the new loads off released critical paths (an isolation buffer on every
released net with new loads on a path with under 5 ps of slack, not only
the far ones, and placing the new cells that read them away from the
critical nets), and buffer in the repair stage by the ECO's own inserted
buffers rather than the resizer's, which needs global routes.

A probe of the ``[frozen]`` check on that routed database (no repair
round), ``signoff run signoff/tonatiuh_ibc_geometry.toml --only frozen
--out build/signoff_probe_frozen -j 4`` at commit 8eab8c5, passed its 7
items in 154 s (the clock tree's ``except`` allowed 8 changes) and gave::

   cells_added 487, cells_removed 0, cells_resized 93, cells_moved 0, nets_rerouted 52625

The flow counted 868 nets whose wires it dropped; the sign-off finds the
wires of 52,625 nets changed, so the router rewrote far more than the
nets that it was given. Why was not looked into: its passes from the
fourth on may rip up any net near a violation, and the comparison may
count a net whose shapes were rewritten unchanged. This figure is the
measured one against the prediction of at most 766, and the goal waits
for a database with setup met. It is a probe, not a sign-off (``SIGNOFF
PARTIAL``).

Run 8: held wires
-----------------

The probe above showed that the router rewrites released wires far from
the change. On run 7's routed database the critical released net
``_034652_``, which the ECO did not touch, had a new, longer route (75 um
with many layer changes), and its wire delay rose from 19.4 ps to 28.9
ps. Run 8 (commit c00cd04) therefore hands the router only the changed
nets. Each route stage writes its database as DEF, ``eco/held_wires.py
hold`` turns every net that is not to be routed into special wiring with
the shapes of its wires, patches included, and a session of its own
(``eco/geometry_held_route.tcl``) routes globally and in detail around
them for six passes. ``eco/held_wires.py splice`` then writes the changed
nets' wires as Tcl that rebuilds them in the ECO database, on a net with
the same pins. Held nets that the violation report names are routed
again with the changed ones in the next attempt, of at most three.
``scripts/check_held_wires.sh`` checks the conversion on a small case
against shapes worked out by hand, and fails on its fault case (a
``MASK`` it does not copy) and on a converter with a wrong wire end.

Two further causes were found on the way. ``global_route -end_incremental``
drops the wires of every net on a cell whose master changed, flavour
swaps included (shown on release 1.1's database), so the
flavour-only swaps of earlier runs did not keep their wires; the 69 such
nets now get their released wires back from release 1.1's DEF. And stage
A now also isolates the new loads of released nets whose driver had under
40 ps of setup slack in the release::

   ECO: 301 released nets read by new cells
   ECO: 86 isolation buffers drive the new loads of released nets, 48 for loads over 20 um from their driver and 38 for drivers with under 40 ps of slack in the release
   After repair
   Corner slow: setup worst 4.5 ps, total 0.0 ps, hold worst 10.8 ps, total 0.0 ps
   ECO: 904 nets to route; 39 released cells changed flavour only and keep their wires

The held route, in the route stage's log::

   ECO: 69 nets that lost their wires with no change of pins get them back from 7_1_hold.def
   held_wires.py: 76371 nets held as special wiring, 904 to route
   ECO: held route attempt 1 routes 904 nets, 78 violations left
   ECO: the violations name 61 held nets, which are routed again in the next attempt
   ECO: held route attempt 2 routes 965 nets, 7 violations left
   ECO: the violations name 3 held nets, which are routed again in the next attempt
   ECO: held route attempt 3 routes 968 nets, 0 violations left

Each attempt took about 20 minutes (pin access about 5, six passes) at
up to 21 GB. A first try with no pass limit stayed at 78 violations, all
M2 shorts and end-of-line keep-outs against held wires, into the slow
stubborn-tile passes at 38 GB, and was stopped. The stage then stopped
at the splice on a net with one pin and no wire (``_000276_``, a released
cell left driving nothing), which the splice now passes over. Its
remaining steps (give back the 69 nets, splice attempt 3's wires,
extract, write ``8_1_geometry_route.odb``) were run from attempt 3's
routed DEF by a one-off script with the stage's own commands, not by
``make``, to save the hour of routing again.

Setup after extraction moved from released paths to the new ones, whose
cells were sized on placement estimates::

   Corner slow: setup worst -30.7 ps, total -1093.3 ps, hold worst 10.7 ps, total 0.0 ps
   Corner fast: setup worst 172.4 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps

173 endpoints failed, 164 of them from ``u_src_ingress.next_wrap``
through new cells into ``u_sig_gen.buffer`` and ``u_palette.colors``,
with new cells such as ``eco_geometry_cell_124`` (AND2x2, 177.9 ps into
11.6 fF). The repair stage first stopped with a segmentation fault in
``repair_timing`` when it ran without an open incremental global route,
so the incremental route stays, and the held route gives back the wires
that closing it drops. Its rounds then gave::

   [INFO RSZ-0051] Resized 21 instances: 1 up, 0 up match, 0 down, 20 VT
   ECO: held route attempt 1 routes 3 nets, 0 violations left
   After repair round 1
   Corner slow: setup worst -9.3 ps, total -9.3 ps, hold worst 10.7 ps, total 0.0 ps
   ECO: repair round 2 routes 0 nets again
   Revision 1.2
   Corner slow: setup worst -9.3 ps, total -9.3 ps, hold worst 10.7 ps, total 0.0 ps
   Corner fast: setup worst 172.4 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps
   Change: 525 cells added, 0 removed, 55 resized, 0 moved, 968 nets routed again

The one failing endpoint is ``u_sad_check.sad_req``, from
``u_rec_ingress.port_valid`` through released cells. Against release
1.1, ``port_valid`` switches 8.0 ps later (77.3 ps into 3.1 fF, against
69.3 ps into 1.9 fF), because stage A's repair put a buffer
(``rebuffer3926``) on its released net beside the near isolation buffer,
and ``_097231_`` takes 47.0 ps against 28.4 ps.

===========================  ==================  ==================
Figure                       Run 7 (7657979)     Run 8 (c00cd04)
===========================  ==================  ==================
Cells added (flow)           487                 525
Nets routed again (flow)     868                 968
Setup at SS, worst           -34.0 ps            -9.3 ps
Setup at SS, total           -109.5 ps           -9.3 ps
Failing endpoints            37                  1
Hold at FF                   +2.3 ps             +2.3 ps
===========================  ==================  ==================

A second probe of the ``[frozen]`` check on run 8's database
(``signoff run signoff/tonatiuh_ibc_geometry.toml --only frozen --out
build/signoff_probe_frozen2 -j 4``, 163 s) passed its 7 items and gave
the same count of nets as run 7::

   cells_added 525, cells_removed 0, cells_resized 55, cells_moved 0, nets_rerouted 52625

The held nets' wires were not routed again, yet their DEF differs from
release 1.1's: the NETS section of the final DEF holds no patch (``RECT``)
at all, against 127,882 in release 1.1's and 126,619 in stage A's. The
route stages extracted in the session that then wrote their database,
and extraction drops the router's patches from the database in memory,
as ``flow/extract.tcl`` notes for the release flow. 52,000 released nets
carry patches in release 1.1's wiring, which is most of the figure; the
rest was not broken down. So runs 7 and 8 both wrote databases without
patches, which the sign-off's DRC was not run on. Extraction now runs on
a copy in a session of its own (``eco/geometry_extract.tcl``). Run alone
on run 8's routed database it took 39 s and wrote a SPEF equal to the
stage's own but for its date line. It has not yet run inside the stages,
and neither has the restore of dropped wires as one procedure for both
stages (``restore_wires``), which replaced two copies after run 8.

Next: rerun the route and repair stages with that extraction, keep stage
A's repair from buffering released nets (``rebuffer3926``), and size the
new cells on the extracted wires, then measure ``[frozen]`` again and set
the goals before the sign-off.

Run 9, route stage only (commit 7704f1c, by ``make``): the same held
route repeated run 8 to the count (78 violations and 61 held nets, 7 and
3, then 0 after attempt 3), and setup after extraction was again -30.7
ps, total -1093.3 ps. With extraction in its own session, the DEF of
``8_1_geometry_route.odb`` (``write_def``) holds 129,270 patches in its
NETS section, and of the nets that release 1.1's DEF also has, 443 differ
in their wiring text, all of them among the 968 routed again. Every held
net's wiring equals release 1.1's. The repair stage of this run had not
ended when this was written.

Run 10: released nets held in repair, and the sign-off's first look
-------------------------------------------------------------------

Run 10 (commit ca897ed, by ``make signoff-geometry`` in this checkout on
the release database of ``021-rebuild-683c233.rst``) held the released
nets and the isolation buffers as dont_touch while stage A repaired, so
that no buffer of repair loads a released driver. Its route stage left 7
violations after the third attempt of the held route, each between a net
routed again and a held neighbour, so the held route now has five
attempts (commit ca897ed). It then routed clean in the fourth::

   ECO: held route attempt 1 routes 893 nets, 78 violations left
   ECO: held route attempt 2 routes 951 nets, 5 violations left
   ECO: held route attempt 3 routes 956 nets, 7 violations left
   ECO: held route attempt 4 routes 958 nets, 0 violations left
   After routing
   Corner slow: setup worst -66.5 ps, total -19224.3 ps, hold worst 10.7 ps, total 0.0 ps
   Revision 1.2
   Corner slow: setup worst -49.7 ps, total -1899.1 ps, hold worst 10.7 ps, total 0.0 ps
   Corner fast: setup worst 172.1 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps
   Change: 519 cells added, 0 removed, 92 resized, 0 moved, 965 nets routed again

Stage A had read +5.9 ps after its repair, so the route stage lost 72 ps.
The worst path runs from ``u_src_ingress.next_wrap`` through the isolation
buffer ``eco_geometry_isolation_54``, new cells and three of repair's wire
buffers into ``u_sig_gen.buffer[0][367]``. Its new nets are long in the
placement itself: ``eco_geometry_cell_318`` at x = 71.5 um drives loads
at x = 16 to 30 um, and ``eco_geometry_cell_319`` at x = 29.6 um drives
loads at 54 to 87 um. The routed wires are close to their length of
placement (17,496 um routed against 15,928 um of half-perimeter over the
958 nets), so the router did not detour. Stage A had timed them with no
wire at all: ``report_net`` gives ``eco_geometry_net_319`` 12.56 fF of
wire after ``estimate_parasitics -placement`` and 0.00 fF once the
release's SPEF is read, because ``read_spef`` drops every parasitic that
its file does not hold, estimates included. This has been so since run 5,
so stage A's figures of every earlier run left out the wires of every net
that the ECO changed.

The fix (commit 9ac0c52): stage A writes the placement estimate as SPEF
(``estimate_parasitics -placement -spef_file``) and reads one file a
corner in which ``eco/spef_without.py --estimate`` joins the release's
sections of the untouched nets with the estimate's sections of the
changed ones, in the release file's units. It fails if a changed net with
loads has no estimate. Repair may again buffer released nets that had at
least 40 ps of slack in the release, because on this path the released
cells after the new logic (``_111308_``, 126 ps into 12.4 fF) needed it.
The 6,557 released nets under 40 ps, or driven by a port, stay held. Run
alone on the same inputs, stage A then read::

   After the patch, before repair
   Corner slow: setup worst -432.0 ps, total -257740.9 ps, hold worst 10.8 ps, total 0.0 ps
   Repair: 49 cells added, 0 of their inputs on critical released nets
   After repair
   Corner slow: setup worst -2.9 ps, total -2.9 ps, hold worst 10.8 ps, total 0.0 ps

and +1.6 ps after legalization, timed again from the written database
with the same joined SPEF.

Run 10's database was also signed off in full (``signoff run
signoff/tonatiuh_ibc_geometry.toml -j 6 --record``, 20 minutes), the
first sign-off of any revision 1.2 database::

   SIGNOFF FAIL tonatiuh_ibc_geometry (not signed off): 26 passed; failed: routing, drc, lvs, slack; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed, 139 s
   fail setup/func/SS: -0.049722 ns (at least 0), u_src_ingress.next_wrap$_SDFF_PP0_/QN to u_sig_gen.buffer[0][367]$_DFFE_PP_/D; 63 of 18935 endpoints miss, by 1.899 ns in all
   fail rules/Corner_Spacing/M3: 195 in .../routing/violations.txt: _000194_ and _000424_ at 153.135 4.111 um, ...
   fail rules/Short/M2: 31 in .../routing/violations.txt: _033063_ and inst:u_rec_ingress.start_wait$_SDFFE_PP0P_ at 215.082 83.079 um, ...
   fail shorts: 10 shorts: _062248_ to cfg[20] to the inside of u_src_ingress.start_row[4]$_DFFE_PP_, ...
   fail rule/M3.S.6: 69 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (52.19, 66.72) in tonatiuh_ibc, ...

The ``[frozen]`` check passed its seven items and measured 519 cells
added, 0 removed, 92 resized, 0 moved and 965 nets routed again, the
flow's own count: the router's patches now survive (52,625 nets in the
probes of runs 7 and 8). Equivalence, bench, gate-level simulation,
coverage, mutants, the fault entry, crossings, power (75.407 mW against
75.344 mW in release 1.1), IR (1.4992% against 1.4990%) and every timing
item but setup passed. So did the project's checks on the same database:
scan shift through all 16 chains, the four-state reset check on the
patched RTL and the final netlist, the floorplan check (utilization
52.4%, SLVT 22.1%), the clock targets and SRAM taps, and the timing
models at both corners (2,240 arcs within 2.0 ps).

The routing check lists 286 markers. Sorted by the nets they name (a
plain name match, which can count an escaped routed name as held), 222
are corner spacing between a held net and a net routed again, 20 corner
spacing between two held nets, 17 shorts and 7 end-of-line markers
between a held net and a new cell, and 14 shorts between a held and a
routed net. The held route's own report was empty, so the router in the
scratch session does not enforce corner spacing, end-of-line rules or
shorts against the special wiring that stands in for the held nets, nor
between that wiring and the cells placed under it. Nets with a
non-default rule are also held at the default width there. The held-held
markers were not traced. What the route stages need is a check of the
spliced database against every rule, with the held nets that it names
routed again in the next attempt, and held nets whose shapes meet a new
or widened cell routed from the first attempt.

This OpenROAD has such a check (``drt::check_drc -output_file``). One
trial on run 10's final database, in a session of its own with four
threads, ended without a report after reading the routing guides; a
second was stopped by the kernel when it held 38 GB. Over the whole die
it does not fit this machine, so a check by windows (``-box``) around the
changed nets is what remains to try.

``runs/signoff.csv`` was not updated from this failing sign-off.

Run 11: the changed nets timed with their wires
-----------------------------------------------

Run 11 (commit 9ac0c52, by ``make signoff-geometry`` in a worktree of
that commit on the same release database) took five attempts of the held
route (87, then 1, 4, 2 and 0 violations, 978 nets) and ended::

   After routing
   Corner slow: setup worst -40.3 ps, total -809.1 ps, hold worst 10.7 ps, total 0.0 ps
   After repair round 1
   Corner slow: setup worst -15.4 ps, total -19.4 ps, hold worst 10.7 ps, total 0.0 ps
   Revision 1.2
   Corner fast: setup worst 172.0 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps
   Change: 532 cells added, 0 removed, 55 resized, 0 moved, 978 nets routed again

Its sign-off failed on the same four checks::

   SIGNOFF FAIL tonatiuh_ibc_geometry (not signed off): 25 passed; failed: routing, drc, lvs, slack; not applicable: lock, antenna, rebuilt, levels, record
   fail setup/func/SS: -0.015417 ns (at least 0), u_rec_ingress.port_valid$_DFF_P_/QN to u_sad_check.sad_req$_SDFFE_PP0P_/D; 2 of 18935 endpoints miss, by 0.01942 ns in all
   fail shorts: 13 shorts: ing_pos[7] to net1400 on M2 at 199.017 17.865 um, ...

``lock`` was not applicable because the worktree had no lock folder
beside it. ``[frozen]`` passed with 532 cells added, 55 resized, 0 moved
and 978 nets routed again, and the routing check counted 288 markers. The
shorts and the LVS shorts are the same, net for net and to the
nanometre, as run 10's, although the two runs routed differently. They
sit at the new registers (``u_src_ingress.start_row``, ``frame_ahead``,
``u_rec_ingress.start_wait``), whose places both runs share, so they come
from what the two runs have in common: released wires kept over the cells
that stage A placed, or the scan-enable net ``net1400`` that joins them,
and not from the router's choices. The corner-spacing markers are nearly
as many in both runs (47 and 48 on M2, 195 and 198 on M3), which points
the same way. That was not traced further.

===========================  ==================  ==================
Figure                       Run 10 (ca897ed)    Run 11 (9ac0c52)
===========================  ==================  ==================
Stage A after repair         +5.9 ps, no wires   +1.6 ps, estimated
After routing                -66.5 ps            -40.3 ps
Setup at SS, worst           -49.7 ps            -15.4 ps
Setup at SS, total           -1,899 ps           -19.4 ps
Failing endpoints            63                  2
Hold at FF                   +2.3 ps             +2.3 ps
Cells added, resized         519, 92             532, 55
Nets routed again            965                 978
Routing markers (sign-off)   286                 288
===========================  ==================  ==================

The worst path is again ``port_valid`` to ``sad_req``, the released path
of run 8. Next: find the source of the shorts at the new registers, add a
check of the spliced database against every rule to the held route, and
close the last path, before the ``[frozen]`` goals are set.

Run 12: the full rule check in the held route, and kept wires
---------------------------------------------------------------

Where run 11's markers came from. The router's own rule check
(``drt::check_drc``) over the whole die, in a session of its own with 8
threads on grid cells of 2 um (the default 0.57 um cells had needed more
than 38 GB), took under a minute and about 25 GB on run 11's final
database. It found 424 markers, among them every one of the 288 that the
sign-off's routing check lists. On release 1.1's database, which the
sign-off passes, the same check reports 133 markers, nearly all on one net
alone (end-of-line keepout, metal spacing and minimum width between a
net's own shapes), so only markers that the release does not have, by
type, layer and box, count (``eco/routing_markers.py``): 291 on run 11's
database, and none on the release's against itself. Sorted by the nets
that they name, with the escaped names of the route lists compared
unescaped, all 288 of the sign-off's markers lie between a net that was
routed again and a held net or a new cell: 247 corner spacing between a
routed and a held net, 31 shorts (17 between a held net and a new
register, 14 between a held and a routed net) and 10 end-of-line markers
(7 at the new registers). The held wires over the new registers are
released wires that run over the cells that stage A placed
(``u_src_ingress.start_row[*]``, ``frame_ahead``,
``u_rec_ingress.start_wait``). None of run 11's markers lies between two
held nets: the pairs that a plain name match had counted as held-held in
runs 10 and 11 were nets with brackets in their names. The router in the
scratch session does not see corner spacing or end-of-line rules against
the special wiring that stands in for held nets, nor held wires over new
cells.

The change (commits 4b3d139 to 40f0380, and b1738c3 for the GDS). Each
attempt of the held route is now spliced into the ECO database and checked
in full (``eco/geometry_check.tcl``), and the held nets that the router's
report or a new marker names are routed in the next attempt too. Routing
every named net again from nothing in each attempt moved the markers
instead of removing them (run 12's first start, commit da3bee6: 362, 199
and 181 markers in three attempts). So nets keep their wires between
attempts: the routed nets keep the last attempt's, and a held net named
for the next attempt keeps its released wires as a regular net, so that
the router sees the marker as its own. A DEF carries no routing guides
and ``global_route`` makes none for a net with wires (the next start
stopped on ``[ERROR DRT-0626] Guide loading failed``), so the route stages
write the ECO database's guides (``write_guides``), ``eco/held_wires.py
hold`` keeps those of the nets to route and fails on a net to route
without one, and the scratch session reads them (``read_guides``) in
place of its own global route. A net of a marker that names only routed
nets is routed again from nothing once, and a marker that stands after
that is named in the log and left to the sign-off's routing check. The
ECO's held routes and rule checks wait while release 1.1's sign-off runs
beside them in ``make signoff`` (``build/signoff_release.running``),
since each of them needs some 20 to 25 GB. ``scripts/check_held_wires.sh``
(in CI) checks the guide filter and the marker comparison on small cases
in ``tests/cases/``, and both stop on their fault cases (a net to route
without a guide, a report line that cannot be read).

The repair stage also gives the launching flop of each setup miss a
faster threshold flavour where at least 10 ps of hold stays from it
(commit bdcebb4), since repair never sizes flops (the flow's dont_use list
holds ``SDF*``). On run 11's final database this took
``u_rec_ingress.port_valid`` from SDFHx1 L to SL and the worst setup slack
at SS from -15.4 to +2.4 ps, with 39.8 ps of hold left from the flop at
FF.

Run 12 (``make signoff-geometry`` in this checkout, with the route and
repair stages at commit 40f0380 and stage A's database of run 11, whose
inputs did not change) routed in four attempts::

   ECO: held route attempt 1 routes 911 nets, 90 violations left
   ECO: attempt 1: the rule check finds 302 markers that the release does not have, naming 234 held nets
   ECO: held route attempt 2 routes 1145 nets, 5 violations left
   ECO: attempt 2: the rule check finds 38 markers that the release does not have, naming 33 held nets
   ECO: held route attempt 3 routes 1179 nets, 0 violations left
   ECO: attempt 3: the rule check finds 7 markers that the release does not have, naming 3 held nets
   ECO: held route attempt 4 routes 1182 nets, 0 violations left
   ECO: attempt 4: the rule check finds 4 markers that the release does not have, naming 0 held nets
   ECO: 4 rule markers on nets that were routed again from nothing stand, left to the sign-off's routing check: net4185
   After routing
   Corner slow: setup worst -17.6 ps, total -39.6 ps, hold worst 10.7 ps, total 0.0 ps
   After repair round 2
   Corner slow: setup worst -9.4 ps, total -9.4 ps, hold worst 10.7 ps, total 0.0 ps
     u_rec_ingress.port_valid$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL, hold from it 40.4 ps
   Setup: 1 launching flops swapped to a faster flavour
   Revision 1.2
   Corner slow: setup worst 5.2 ps, total 0.0 ps, hold worst 10.7 ps, total 0.0 ps
   Corner fast: setup worst 174.9 ps, total 0.0 ps, hold worst 2.3 ps, total 0.0 ps
   Change: 532 cells added, 0 removed, 49 resized, 0 moved, 1182 nets routed again

The four markers that stand are end-of-line markers that name the net of
stage A's repair buffer ``wire4185`` alone (``net4185``), inside its own
75 nm M3 stub between two vias at 163.98, 42.27 um. It was routed again
from nothing in the second attempt, and the router reported none of
them; the sign-off's routing check, below, passed on this database. The
route stage took 45 minutes (05:15 to 06:00; four attempts of about 10
minutes and four checks of about 2), the repair stage 4. Repair changed
flavours only, so no net was routed in its rounds, and
``u_rec_ingress.port_valid`` is the one flop that changed flavour.

Its first sign-off read run 11's GDS: the sub-make that builds the views
takes ``8_geometry.odb`` as made (``-o``), and the GDS rule went by dates,
so ``lvs`` and ``drc`` failed on 180 cells and 30,092 shapes that the old
GDS lacked, while every other check passed. Each GDS now follows its
database's content through a key (commit b1738c3). The goals for cells
added and nets routed again were then set from this run's ``[frozen]``
figures, 532 and 1,160, with 5% more allowed and rounded up: at most 559
and 1,218 (commit cb2e01b). ``make signoff-geometry`` again, on the same
database with its GDS and views made anew (06:35 to 07:01)::

   PASS  frozen       7 of 7 items passed, 174 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  lvs          7 of 7 items passed, 283 s
   PASS  slack        54 of 54 items passed, 297 s
   PASS  routing      6 of 6 items passed, 802 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  rtl          7 of 7 items passed, 854 s
           note: not a full proof: 1 of 28134 compare points rest on 20000 random cycles (u_recon_map.map_tag[0])
   PASS  drc          3 of 3 items passed, 1036 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 112 s
   figures: ... power_mw=75.406 period_ns=0.943 setup_slack_ns=0.00521 hold_slack_ns=0.003674 timed_endpoints=57057 ... ir_drop_virus_pct=1.4992
   SIGNOFF PASS tonatiuh_ibc_geometry: 30 passed; not applicable: antenna, rebuilt, levels, record

``lock`` passed (1 of 1). ``equiv`` and ``rtl`` compare with ``scan_en``
and ``test_mode`` at 0 and leave the scan outputs out; ``rtl`` proves
28,133 of its 28,134 compare points and rests ``u_recon_map.map_tag[0]``,
the tag that this change rewrites, on 20,000 random cycles, which the
geometry sequences of ``frame_edge`` reach (``018-geometry-function.rst``).
The fault case that drops the stale-tag fix made the bench fail, as it
must. The project's own checks in the same target passed on this
database: ``RESET X PASS`` on the patched RTL and on the final netlist,
16 scan chains that agree with the stitching report, the floorplan check
(9 passed; utilization 52.4%, SLVT 22.1%), the clock targets (``core_clk``
flops 330.5 ps of insertion, 62.9 ps of spread), the SRAM clock taps (12
of 12), and the timing models at both corners (2,240 arcs within 2.0 ps of
flat timing). The sign-off's ``--record`` wrote the figures of
``tonatiuh_ibc_geometry`` into ``signoff.csv``.

===========================  ==================  ==================
Figure                       Release 1.1         Revision 1.2, run 12
===========================  ==================  ==================
Cells added, removed         --                  532, 0
Cells resized, moved         --                  49, 0
Nets routed again            --                  1,160 (flow: 1,182)
Setup at SS, TT, FF          +5.9, +139.8,       +5.2, +138.6,
                             +181.2 ps           +178.7 ps
Hold at SS, TT, FF           +12.7, +10.0,       +12.9, +9.7,
                             +3.7 ps             +3.7 ps
Placed cells, cell area      76,247; 10,186 um2  76,779; 10,240 um2
Wire length                  535,619 um          547,825 um
Power, power-virus run       75.344 mW           75.406 mW
IR drop at 1.25 x power      1.4990%             1.4992%
Routing markers, DRC, LVS    none                none
===========================  ==================  ==================

Release 1.1's column is the sign-off of the fresh clone at 683c233
(``021-rebuild-683c233.rst``), whose database this ECO starts from; the
prediction from the patch's synthesis was 396 cells and at most 766 nets
(above), against 532 cells (among them 86 isolation buffers and 49 cells
of stage A's repair) and 1,160 nets measured: the held route also routed
again 271 held nets that blocked the changed ones or met them within a
rule.

IR hot spots on revision 1.2. ``scripts/ir_hot_spots.py --def
build/signoff/tonatiuh_ibc_geometry/layout/final.def --signoff
build/signoff/tonatiuh_ibc_geometry`` after that sign-off::

   VDD: 4 spots at least 30 um apart, drop in mV and % of 0.63 V
        x um    y um     mV     %  nearest SRAM  cells within 5 um
       109.1   159.0   6.70  1.06  u_table_3     122 cells
       145.9    96.9   5.87  0.93  u_bank_4      134 cells
       162.0   126.6   5.86  0.93  u_bank_1      83 cells
       193.6   151.5   5.33  0.85  u_bank_3      93 cells
   VSS: 4 spots at least 30 um apart, drop in mV and % of 0.63 V
       145.9   158.8   7.56  1.20  u_bank_0      49 cells
       176.8   158.2   6.96  1.10  u_bank_2      128 cells
       162.0   126.4   6.76  1.07  u_bank_1      82 cells
       145.9    97.2   6.16  0.98  u_bank_4      131 cells

No spot moved: the eight spots of ``016-ir-hot-spots.rst`` stand at the
same places with the same cell counts, and three of them drop 0.01 mV
more. ``scripts/ir_bands.py`` gives the same bands within 0.04 mW (match
array 8.10 mW, banks 35.04, east 5.00, south 2.43) and the same drop in
each to 0.1 mV.

Not done in this run: the fresh-clone ``make signoff`` of both releases
side by side; the ECO's stage A was not run again (its inputs did not
change since run 11), and its database is run 11's.
