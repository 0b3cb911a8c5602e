Fresh clone at 911b764: releases 1.1 and 1.2 signed off, release 1.3 stopped
============================================================================

``make signoff`` in a fresh clone of commit 911b764, made beside the
checkout so that ``lock`` compares the locked files, with ``build/``
linked to an empty folder under /var/cache and 8 flow threads. The local
CI run (``.ci/run``, 6.5 minutes) ran beside its first stages, and
nothing else ran. Started at 03:52:47. Commit 911b764 differs from
71f1d67, the commit of ``023-rebuild-71f1d67.rst``, in revision 1.2's
bench patch, the fault case ``geometry_fault_start_stall.patch``
(``025-frame-start-waits.rst``), release 1.3's ECO and documents. The run
was stopped at 07:59, in release 1.3's route stage, because release 1.3's
side needed more than two hours more.

Stage times come from the first appearance of each stage's log (a
watcher looked every 10 s). Most flow stages took 1.3 to 1.5 times as
long as in run 023 on the same settings, and the held routes about as
long, so this machine is slower.

=========================================  ==============  ========
Stage                                      Start           Time
=========================================  ==============  ========
release 1.1, synthesis to placement        03:52:48        11 min
clock tree                                 04:03:39        11 min
global route                               04:15:02        14.5 min
detailed route                             04:29:23        42 min
extraction, fill, final database           05:11:35        5 min
ECO stage                                  05:16:35        33 min
hold swaps, ``7_1_hold.odb`` and its GDS   05:49:47        3 min
release 1.1 views, checks, sign-off        05:52:58        29 min
revision 1.2, synthesis and patch          05:53:08        5.5 min
stage A, then wait for release sign-off    05:58:28        23 min
four held routes and checks                06:21:27        53.5 min
extraction, repair, GDS and views          07:15:07        8.5 min
revision 1.2 checks, sign-off, reports     07:23:58        28.5 min
release 1.3 placement of the clusters      07:21:38        3.5 min
release 1.3 route stage, stopped           07:25:08        34 min
=========================================  ==============  ========

Release 1.1
-----------

Sign-off ended at 06:21, 2 hours 28 minutes after the start::

   figures: bench_update_visible_cycles=14 bench_cycles_per_block=116 synth_cells=70913 die_area_um2=37728 core_area_um2=36045 cell_area_um2=10186 wire_length_um=5.3562e+05 power_mw=75.344 period_ns=0.943 setup_slack_ns=0.005866 hold_slack_ns=0.003669 timed_endpoints=57009 exceptions=6 excepted_endpoints=0 ir_drop_virus_pct=1.499
   SIGNOFF PASS tonatiuh_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals run 023's. Every project check passed and each fault
case failed as it must: the four-state reset check on the RTL and on the
final netlist, the scan shift, the floorplan check (9 passed), the SRAM
clock taps and the timing models (2,240 arcs within 2.0 ps at SS and FF).

Revision 1.2
------------

The ECO's lines repeat run 023's to the last figure: 911 nets to route
at the first held route, 302, 38, 7 and 4 new markers after the four
attempts, the 4 on ``net4185`` left to the sign-off, and setup +5.2 ps
at SS after repair. The route stage waited 1,140 s for release 1.1's
sign-off. Sign-off ended at 07:52, 4 hours after the start::

   PASS  gatesim      24 of 24 items passed, 1089 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 143 s
   figures: bench_update_visible_cycles=14 bench_cycles_per_block=116 synth_cells=70400 die_area_um2=37728 core_area_um2=36045 cell_area_um2=10240 wire_length_um=5.4783e+05 power_mw=75.406 period_ns=0.943 setup_slack_ns=0.00521 hold_slack_ns=0.003674 timed_endpoints=57057 exceptions=6 excepted_endpoints=0 ir_drop_virus_pct=1.4992
   SIGNOFF PASS tonatiuh_ibc_geometry: 30 passed; not applicable: antenna, rebuilt, levels, record

The figures equal run 023's, and ``runs/signoff.csv`` in the clone did
not change. ``gatesim`` ran revision 1.2's bench with the restored
frame-start bounds on the synthesized and final netlists, from three
random starts and from all ones. Each of the eight ``frame_edge`` runs
reports ``40 first reconstructed blocks of a frame checked, 9 of them
taken before the source stream's frame start, longest 124 cycles to the
last row``, as on the RTL. Both faults (the lost stale-tag drop and the
frame-start stall) were caught by ``frame_edge``. The project checks on
revision 1.2's database passed: the reset checks, the scan shift, the
floorplan check, the clock targets (spread 62.9 ps, SRAMs 26.2 to
120.4 ps ahead, crossings 7.9 ps), the SRAM taps and the timing models.

Release 1.3, not finished
-------------------------

The cluster placement gave what run 024 gave (2,024 cells in 92
clusters, 6,074 fillers taken out, 184 tie nets). The route stage waited
1,620 s for the two sign-offs, wrote its held guides and was stopped
during the held route. Release 1.3's route, project checks, spare rules,
worked case and sign-off did not run, so release 1.3 is still signed off
only on the stages of run 024.
