Runs
====

One row for each run that decided something. Setup and hold are at the
slow corner in ``func``; "ideal" means before the clock tree. Records of
the runs are in the files named in the last column.

==========  =======  ===================  ========  ========  ==============  ========  ===  ======  ==================  =======================
Date        Commit   Stage reached        WNS       TNS       Hold            Overflow  DRC  Cells   Area                Record
==========  =======  ===================  ========  ========  ==============  ========  ===  ======  ==================  =======================
2026-12-21  7a4f4b0  synthesis, 12 lanes  --        --        --              --        --   81,820  18,347 um2 (Yosys)  001-first-synthesis.rst
2026-12-21  94e4ae5  synthesis, 8 lanes   --        --        --              --        --   70,025  16,900 um2 (Yosys)  001-first-synthesis.rst
2026-12-21  6bb394d  placement            -7.5 ps   -15.3 ps  +18.9 ps ideal  --        --   71,097  18,176 um2          003-placement.rst
2026-12-21  4340772  GDS, full sign-off   +5.8 ps   0         -5.0 ps at FF   0         0    78,242  10,218 um2 cells    004-first-signoff.rst
2026-12-21  bd74043  grid on placement    --        --        --              --        --   --      --                  005-power-grid.rst
2026-12-21  76f195a  global route         -4.9 ps   -160 ps   +8.8 ps at FF   0         --   --      19,118 um2          006-second-pass.rst
2026-12-21  76f195a  detailed route       -27.8 ps  -45 ps    +2.4 ps at FF   0         0    79,844  19,118 um2          006-second-pass.rst
2026-12-21  e290186  ECO, first run       -22.6 ps  -1749 ps  +3.4 ps at FF   0         0    --      --                  006-second-pass.rst
2026-12-21  123eb97  ECO, second run      +4.5 ps   0         -3.3 ps at FF   0         0    79,896  10,465 um2 cells    006-second-pass.rst
2026-12-21  b730d7a  sign-off, hold swap  +4.5 ps   0         +0.7 ps at FF   0         0    79,896  10,465 um2 cells    006-second-pass.rst
2026-12-21  9dd0a1e  global route, trial  -3.4 ps   --        --              0         --   --      --                  007-clock-lead-and-placement.rst
2026-12-21  f282c81  global route         -0.8 ps   -3.9 ps   +9.8 ps at FF   0         --   --      18,916 um2          008-clean-rebuild.rst
2026-12-21  f282c81  detailed route       +2.5 ps   0         +0.3 ps at FF   0         0    77,262  --                  008-clean-rebuild.rst
2026-12-21  f282c81  ECO, stopped         --        --        --              --        --   --      --                  008-clean-rebuild.rst
2026-12-22  8336d43  sign-off, rebuild    +4.9 ps   0         +3.0 ps at FF   0         0    77,325  10,268 um2 cells    008-clean-rebuild.rst
2026-12-22  c95a957  global route, trial  -4.1 ps   -41.1 ps  +10.0 ps at FF  0         --   --      18,836 um2          010-scan-regroup.rst
2026-12-22  1ee272c  tree stage, trial    -3.4 ps   -10.5 ps  +6.8 ps at FF   --        --   --      --                  010-scan-regroup.rst
2026-12-22  41bc2b2  global route         -0.8 ps   -2.2 ps   +9.8 ps at FF   0         --   --      18,917 um2          011-release-rebuild.rst
2026-12-22  41bc2b2  detailed route       -7.4 ps   -50.9 ps  -4.3 ps at FF   0         0    77,270  --                  011-release-rebuild.rst
2026-12-22  41bc2b2  ECO, stopped         --        --        --              --        --   --      --                  011-release-rebuild.rst
2026-12-22  5c69e7a  ECO route, probe     --        --        --              --        0    --      --                  012-eco-route-retry.rst
2026-12-22  5c69e7a  global route         -4.1 ps   -41.1 ps  +10.0 ps at FF  0         --   --      18,836 um2          013-rebuild-5c69e7a.rst
2026-12-22  5c69e7a  detailed route       -12.0 ps  -14.8 ps  -0.6 ps at FF   0         0    76,204  --                  013-rebuild-5c69e7a.rst
2026-12-22  3dec400  global route, trial  -1.3 ps   -4.0 ps   +6.8 ps at FF   0         --   --      18,848 um2          014-branch-sizing.rst
2026-12-22  3dec400  global route         -4.1 ps   -41.1 ps  +10.0 ps at FF  0         --   --      18,836 um2          015-rebuild-3dec400.rst
2026-12-22  3dec400  detailed route       -12.0 ps  -14.8 ps  -0.6 ps at FF   0         0    76,204  --                  015-rebuild-3dec400.rst
2026-12-22  3dec400  sign-off, fresh      +5.9 ps   0         +3.7 ps at FF   0         0    76,259  10,186 um2 cells    015-rebuild-3dec400.rst
2026-12-23  aeca813  function, rev. 1.2   --        --        --              --        --   --      --                  018-geometry-function.rst
2026-12-23  0652413  sign-off, new bench  +5.9 ps   0         +3.7 ps at FF   0         0    76,259  10,186 um2 cells    019-mutant-draws.rst
2026-12-23  6692686  ECO 1.2, runs 1-3    --        --        --              --        --   --      --                  020-geometry-eco.rst
2026-12-23  9711001  ECO 1.2, route stop  --        --        --              --        --   --      --                  020-geometry-eco.rst
2026-12-23  b625ae9  ECO 1.2, run 5       -165 ps   -11.1 ns  +2.4 ps at FF   --        0    --      --                  020-geometry-eco.rst
2026-12-23  7657979  ECO 1.2, run 7       -34.0 ps  -110 ps   +2.3 ps at FF   --        0    --      --                  020-geometry-eco.rst
2026-12-23  c00cd04  ECO 1.2, run 8       -9.3 ps   -9.3 ps   +2.3 ps at FF   --        0    --      --                  020-geometry-eco.rst
2026-12-23  683c233  sign-off, fresh      +5.9 ps   0         +3.7 ps at FF   0         0    76,259  10,186 um2 cells    021-rebuild-683c233.rst
2026-12-24  ca897ed  ECO 1.2, run 10      -49.7 ps  -1899 ps  +2.3 ps at FF   --        286  --      10,238 um2 cells    020-geometry-eco.rst
2026-12-24  9ac0c52  ECO 1.2, run 11      -15.4 ps  -19.4 ps  +2.3 ps at FF   --        288  --      10,240 um2 cells    020-geometry-eco.rst
2026-12-24  cb2e01b  sign-off, ECO 1.2    +5.2 ps   0         +3.7 ps at FF   --        0    76,779  10,240 um2 cells    020-geometry-eco.rst
2026-12-24  cb2e01b  sign-off, fresh      +5.9 ps   0         +3.7 ps at FF   0         0    --      10,186 um2 cells    022-rebuild-cb2e01b.rst
2026-12-24  71f1d67  sign-off, fresh      +5.9 ps   0         +3.7 ps at FF   0         0    --      10,186 um2 cells    023-rebuild-71f1d67.rst
2026-12-24  71f1d67  sign-off, fresh 1.2  +5.2 ps   0         +3.7 ps at FF   --        0    76,779  10,240 um2 cells    023-rebuild-71f1d67.rst
2026-12-24  079d251  ECO 1.3, start 4     +4.8 ps   0         +3.7 ps at FF   --        0    78,803  10,403 um2 cells    024-spares-eco.rst
2026-12-24  271b49f  sign-off, ECO 1.3    +4.8 ps   0         +3.7 ps at FF   --        0    78,803  10,403 um2 cells    024-spares-eco.rst
2026-12-25  8311523  function, rev. 1.2   --        --        --              --        --   --      --                  025-frame-start-waits.rst
2026-12-25  8311523  bench study, period  --        --        --              --        --   --      --                  026-block-period.rst
2026-12-25  911b764  sign-off, fresh      +5.9 ps   0         +3.7 ps at FF   0         0    --      10,186 um2 cells    027-rebuild-911b764.rst
2026-12-25  911b764  sign-off, fresh 1.2  +5.2 ps   0         +3.7 ps at FF   --        0    76,779  10,240 um2 cells    027-rebuild-911b764.rst
2026-12-25  2e4794e  bench study, bursts  --        --        --              --        --   --      --                  028-block-period-bursts.rst
==========  =======  ===================  ========  ========  ==============  ========  ===  ======  ==================  =======================

The bench and mutation runs that decided RTL changes are in
``002-bench-on-yosys-reading.rst``, and the IR hot-spot record of the
clean rebuild in ``009-ir-hot-spots.rst``, and that of the fresh-clone
run at 3dec400 in ``016-ir-hot-spots.rst``. The power-virus run's unit
activity, before and after its denser stimulus, is in
``017-power-virus-activity.rst``, and the mutant draws beyond the
sign-off's own in ``019-mutant-draws.rst``; the fresh-clone runs at 683c233,
cb2e01b and 71f1d67 are in ``021-rebuild-683c233.rst``,
``022-rebuild-cb2e01b.rst`` and ``023-rebuild-71f1d67.rst``, the last of
them with both releases signed off. Release 1.3's spare-cell ECO is in
``024-spares-eco.rst``, the frame-start wait bounds of revision 1.2's
bench in ``025-frame-start-waits.rst``, the block period under
reconstruction bursts and for graphics blocks in ``026-block-period.rst``,
the fresh clone at 911b764, stopped in release 1.3's route stage, in
``027-rebuild-911b764.rst``, and the block period under 64-block bursts
over 64 colour sets, which exceeded run 026's burst figures, in
``028-block-period-bursts.rst``.
``history.rst`` keeps the release
history: release 1.0, the fresh-clone runs, revision 1.2's ECO attempts,
release 1.1's targets and results, and the tool workarounds.
``signoff.csv`` holds the
figures of the sign-offs of release 1.1, revision 1.2 and release 1.3,
written by ``signoff run --record``. The flow's
figures are its own timing on extracted wires; the sign-off rows are the
sign-off command's.
