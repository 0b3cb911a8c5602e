Fresh-clone sign-off at 3dec400
===============================

``make signoff`` was run once in a fresh clone of commit 3dec400, with
``build/`` linked to an empty folder under ``/var/cache``, at 8 threads
(``flow/settings.tcl``). It started at 18:59:38 and ended at 23:49:09
with exit code 0, after 4 hours 50 minutes, and gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS tonatiuh_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check that the target runs passed, and each fault case
failed as it must (below). ``runs/signoff.csv`` and ``runs/layout.png``
come from this run. The only change the run made to the checkout is
``runs/signoff.csv``, which ``signoff run --record`` writes, so the
hand-off manifest names the commit with one changed path.

Stages
------

From 20:01 to 21:00 the tree and global route trial of
``014-branch-sizing.rst`` shared the machine, during this run's global
and detailed route.

=====================  ==========  ==========  =========  =========  =============================================
Stage                  Wall time   Setup, SS   Hold, SS   Hold, FF   Notes
=====================  ==========  ==========  =========  =========  =============================================
synthesis              5.2 min     --          --         --
floorplan, grid        2.7 min     --          --         --
global placement       3.6 min     --          --         --
scan                   0.5 min     --          --         --
placement, mirroring   9.2 min     --          --         --
clock tree, mirroring  21.2 min    -12.6 ps    +16.6 ps   +9.3 ps    1,835 hold buffers
global route           26.2 min    -4.1 ps     +19.2 ps   +10.0 ps   655,627 um, no overflow, 168 hold buffers
detailed route         91.5 min    --          --         --         0 violations, 535,855 um
extraction, fill       5.4 min     -12.0 ps    +13.2 ps   -0.6 ps    no launching flop swapped
final database         2.1 min     -12.0 ps    +13.2 ps   -0.6 ps    76,204 cells without fill and taps
ECO                    69.4 min    +5.9 ps     +10.8 ps   +0.9 ps    218 nets routed again, 0 violations, first attempt
hold swaps             5.6 min     +5.9 ps     +10.8 ps   +0.9 ps    no flop swapped
GDS, hand-off views    4.7 min     --          --         --         views, then the timing models a corner a session
project checks         14.0 min    --          --         --         all passed
sign-off               27.5 min    --          --         --         SIGNOFF PASS, 28 checks
hand-off reports       1.0 min     --          --         --         every report and view in place
=====================  ==========  ==========  =========  =========  =============================================

Setup and hold are the flow's own figures at the end of each stage, and
the wall times are between the stage headers of the run's log. Up to the
final database, the figures equal those of the fresh clone of 5c69e7a
(``013-rebuild-5c69e7a.rst``), whose stage inputs are the same, to the
last digit: the tree stage's 1,835 hold buffers, global route's 655,627
um and 168 hold buffers, detailed route's 535,855 um and 0 violations,
and -12.0 ps and -0.6 ps after extraction. The databases of that run are
gone with its machine, so they were not compared byte for byte.

The ECO stage
-------------

The ECO resized 3 cells in its design repair and 6 for setup (11
endpoints failing before it), added 2 hold buffers and 19 clock
repeaters, and routed 218 nets again. The detailed router ended without a violation on its first
attempt, so the retry of commit 5c69e7a was not needed:

.. code-block:: text

   ECO: detailed route done in 1 attempts, pins reset: none
   ECO routing: 0 violations left
   Corner slow: setup worst 5.9 ps, total 0.0 ps, hold worst 10.8 ps, total 0.0 ps
   Corner fast: setup worst 177.4 ps, total 0.0 ps, hold worst 0.9 ps, total 0.0 ps

Sign-off
--------

=====================================  ===================  ===================
Figure                                 Clean rebuild (008)  This run
=====================================  ===================  ===================
Setup, SS, ``func`` and ``capture``    +4.9 ps              +5.9 ps
Hold, SS / TT / FF                     +13.9 / +10.1 /      +12.7 / +10.0 /
                                       +3.0 ps              +3.7 ps
Power on the workload                  75.419 mW            75.353 mW
IR at 1.25 x power-virus power         1.4988%              1.4988%
Wire                                   536,000 um           535,619 um
Cell area                              10,267.8 um2         10,185.8 um2
Cells without fill and taps            77,325               76,259
Hold buffers                           3,008                2,005
=====================================  ===================  ===================

The worst setup path runs from ``u_sig_update.phase[1]`` to
``u_table_0.addr_q[1]``. The worst hold path at FF is a register path
inside the signature updater, ``u_sig_update.rm_second[1][52]`` to
``u_sig_update.rm_second[1][44]``, and at SS and TT a scan path from
``scan_in[7]``. The mutant check caught 29 of 30 and 17 of 20, with
survivors 7, 96, 97 and 102 as before. Coverage is 99.8% of lines and
99.1% of branches.

Project checks
--------------

From the run's log, in the order that ``make signoff`` runs them:

.. code-block:: text

   SCAN SHIFT PASS
   16 chains agree with the stitching report, 0 do not
   RESET X PASS: no control output unknown after reset
   reset-x-fault: the check failed on the patched RTL, as it must
   RESET X PASS: no control output unknown after reset
   reset-x-final-fault: the check failed on the netlist without vec_valid's reset, as it must
   9 passed, 0 failed
   PASS core_clk flops spread                       62.9 ps (limit 94)
   PASS latest SRAM ahead of core_clk flops         25.9 ps (window 0 to 160)
   PASS earliest SRAM ahead of core_clk flops      120.1 ps (window 0 to 160)
   PASS ctl_clk against core_clk at crossings        7.0 ps (limit 15)
   check-clock-taps-fault: the check failed on the moved SRAM, as it must
   PASS check_models slow: 2240 arcs within 2.0 ps of the flat timing
   PASS check_models fast: 2240 arcs within 2.0 ps of the flat timing
   check-models-fault: the check failed on the shifted rec_ready arc, as it must
   handoff_reports: every report and view in place

The second reset check runs on the final netlist. The floorplan check
gave utilization 52.3% and an SLVT share of 21.9%. The sign-off's
``gatesim`` check ran the bench, the memory test of all 12 macros
included, on the synthesized and the final netlist (24 of 24).

Final-netlist simulations
-------------------------

Each ran inside ``make signoff`` on ``7_1_hold.odb``, the database that
was signed off:

========================================  ==================================  ==========================================
Simulation                                Command                             Result
========================================  ==================================  ==========================================
scan shift through every chain            ``make scan-shift``                 1,400 cycles, 16 of 16 chains agree
four-state reset check, final netlist     ``make reset-x-final``              no control output unknown after reset
the same on a netlist without the reset   ``make reset-x-final-fault``        fails, as it must
of ``vec_valid``
bench on both netlists, memory test of    ``signoff run``, check ``gatesim``  24 of 24 passed
all 12 macros included
========================================  ==================================  ==========================================

Worst setup paths
-----------------

``make worst-paths`` on the signed-off database, run in the clone after
the sign-off, lists the 20 worst setup endpoints at SS in ``func`` and in
``capture``. Both lists are the same. They run from
``u_sig_update.phase[1]`` into the table address registers and the
updater's sums (+5.9 to +11.6 ps), from ``u_src_ingress.skid_head`` into
the palette's color table (+10.4 to +11.5 ps), and from
``u_src_ingress.port_valid`` into the source buffer (+10.6 to +11.5 ps).
No path of the memory test's compare is among them.

What is still short
-------------------

- Hold buffers: 2,005 against the aim of fewer than 1,000, and hold at
  FF +3.7 ps against the aim of +5 ps. What limits the count is in
  ``010-scan-regroup.rst`` and ``014-branch-sizing.rst``.
- The SRAM timing rests on typical-only Liberty views, and the IR drop on
  a double count of the SRAM power, so both are estimates.
- The repeat was checked against the earlier run's figures and logs,
  not its databases.
