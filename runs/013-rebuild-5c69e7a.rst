Fresh-clone run at 5c69e7a (not completed)
==========================================

``make signoff`` was started in a fresh clone of commit 5c69e7a, with
``build/`` linked to an empty folder under ``/var/cache``, at 8 threads
(``flow/settings.tcl``), at 15:29. It could not end before the machine's
session did (a whole run takes about five hours), so it gives no
sign-off; it was started to see how far the flow at this commit repeats
the earlier runs. From 16:44 to 17:05 the detailed route stage was held
(SIGSTOP, then SIGCONT) while the ECO probe of
``012-eco-route-retry.rst`` held 30 GB, since the two routes together
would not fit in the machine's 47 GB.

Stages
------

=====================  ==========  ==========  =========  =========  =============================================
Stage                  Wall time   Setup, SS   Hold, SS   Hold, FF   Notes
=====================  ==========  ==========  =========  =========  =============================================
synthesis              5.7 min     --          --         --
floorplan, grid        2.5 min     --          --         --
global placement       5.1 min     --          --         --
scan                   0.4 min     --          --         --
placement, mirroring   11.5 min    --          --         --         ``5_place.odb`` byte for byte the clean rebuild's
clock tree, mirroring  20.6 min    -12.6 ps    +16.6 ps   +9.3 ps    ``5_1_cts.odb`` byte for byte the trial's; 1,835 hold buffers
global route           29.5 min    -4.1 ps     +19.2 ps   +10.0 ps   655,627 um, no overflow, 168 hold buffers
detailed route         ~80 min     --          --         --         0 violations, 535,855 um; 100.9 min with 21 min held
extraction, fill       8.5 min     -12.0 ps    +13.2 ps   -0.6 ps    no launching flop swapped
final database         2.5 min     -12.0 ps    +13.2 ps   -0.6 ps    76,204 cells placed without fill and taps
ECO                    --          --          --         --         started at 18:36; did not end before the session
=====================  ==========  ==========  =========  =========  =============================================

Setup and hold are the flow's own figures at the end of each stage
(``Corner slow`` and ``Corner fast`` lines of the stage's log). Wall times
are between the stage headers of the run's log.

What repeated
-------------

- ``5_place.odb`` equals, byte for byte, the place stage of the clean
  rebuild (``008-clean-rebuild.rst``) and of the two repeat runs made for
  commit 1ee272c: since the mirroring runs in a process of its own, a
  fresh clone gives the same placement.
- ``5_1_cts.odb`` equals the tree stage of the scan-regroup trial
  (``010-scan-regroup.rst``) byte for byte, with the same scan figures:
  16 chains regrouped, leaf crossings 3,468 to 1,244.
- The global route stage's log equals the trial's line for line except
  the router's run time, and the DEF and the global-route guides written
  from both databases are identical; the two ``.odb`` files differ by 8
  bytes, outside what the DEF and the guides carry. Hold buffers: 1,835 at
  the tree stage and 168 at global route, 2,003 in all, as in the trial.

After detailed route
--------------------

The detailed route ended with no violations. On the extracted wires the
worst setup path runs from ``u_sad_check.src_row[0]`` to
``u_sad_check.source_row[22]`` (-12.0 ps, TNS -14.8 ps, three paths
below zero), and the one hold miss at FF is from the ``scan_in[14]``
port to ``u_sig_update.column_sum[1][10]`` (-0.6 ps). The clean rebuild
(``008-clean-rebuild.rst``) left detailed route at +2.5 ps and +0.3 ps,
the v1.0 release rebuild (``011-release-rebuild.rst``) at -7.4 ps and
-4.3 ps; the ECO stage is there to mend such misses, and it was not
reached in full here. The paths were not read further in this run.
