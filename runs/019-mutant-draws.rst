Mutant draws beyond the sign-off's own
=======================================

The sign-off draws its 50 mutants with the default seed, and its four
survivors (7, 96, 97 and 102) are proved equivalent by ``make mutant-equiv``.
Two further draws on the release 1.1 bench, ``--seed 2`` and ``--seed 3``,
passed the bars but left twelve survivors between them. Each survivor was
read and answered with a bench case, a proof, or, where no bounded run can
show it, a written reason. The RTL did not change.

Commands, each with its own output folder::

   signoff run signoff/tonatiuh_ibc.toml --only mutants --seed 2 --out build/signoff/before-seed-2 -j 4
   signoff run signoff/tonatiuh_ibc.toml --only lock,design,bench,coverage,mutants --seed 2 --out build/signoff/after-seed-2 -j 4

and the same for ``--seed 3``, ``--seed 4``, ``--seed 5`` and the default
draw (no ``--seed``). "Before" is the bench of commit 03dc9c8, "after" the
bench of commit 948ec24 with the documents of this record.

Survivors and what answers them
-------------------------------

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Change
     - Answer
   * - 2
     - 3
     - ``match_array.sv:87``, lane 2 ``active`` with ``pop || clear`` stuck at 1
     - proved equivalent (``3s2``, assumption proved in ``3s2-gate``)
   * - 2
     - 4
     - ``palette.sv:54``, a stale color table entry counts as known
     - caught in ``directed`` (case ``palette_stale``)
   * - 2
     - 17
     - ``recon_map.sv:44``, slot 1 sets the bit of block 55 when block 63 completes
     - caught in ``frame_edge`` (case ``frame_edge_odd_rows``)
   * - 2
     - 26
     - ``rec_ingress.sv:135``, the frame height reloads in every cycle
     - caught in ``frame_edge`` (geometry writes in mid-frame)
   * - 2
     - 100
     - ``vec_egress.sv:81``, ``vec_count[27]`` stuck at 0
     - not reachable in a bounded run (below)
   * - 2
     - 107
     - ``mbist.sv:80``, the ``paired`` term stuck at 1
     - caught in ``mbist`` (test length bound)
   * - 3
     - 5
     - ``search_ctl.sv:291``, ``read_ce[0]`` stuck at 1
     - proved equivalent with ``test_mode`` at 0 (``5s3``, ``5s3-lane``, ``5s3-insert``, ``5s3-test``)
   * - 3
     - 92
     - ``search_ctl.sv:210``, the ``pending_sig`` load stuck at 1
     - proved equivalent (``92s3``, with the shared ``-sig`` and ``-path`` checks)
   * - 3
     - 94
     - ``lane.sv:91``, empty list entries not taken first
     - caught in ``directed`` (case ``lane_stale``)
   * - 3
     - 98
     - ``lane.sv:112``, the shift of lane 6's list lost
     - caught in ``directed`` (case ``lane_stale``)
   * - 3
     - 104
     - ``sig_gen.sv:136``, the ``pending_buf`` load inverted
     - proved equivalent (``104s3``, release order proved in ``source_path_check``)
   * - 3
     - 105
     - ``src_ingress.sv:106``, ``ingress_idle`` ignores an open port under a test request
     - proved equivalent (``105s3``)

Several drawn mutants change fewer places than their printed line. Mutant 4
changes one unrolled compare (pixel 2 against table entry 7), mutant 17 one
block of slot 1 (block 55, seen only when block 63 never arrives, as in a
frame whose last CTU row has seven block rows), and mutant 98 the load of
``list_valid[3]`` through ``better[2]``. The cases were widened to cover
every unrolled form of each line, and each form applied by hand to a
scratch copy of the RTL fails its run. Every expected result comes from the
reference model, and no case found the RTL and the specification apart.

The memory test case needs a number that the specification did not give:
the test now takes ``10 * 256`` access cycles and at most 16 more from its
start to ``mbist_done`` (specification, Test). Mutant 107 writes every
address twice in the first element and runs 2,819 cycles against the
released 2,563.

Mutant 100 shows only in ``VEC_COUNT`` after 2^27 (134,217,728) results.
At the shortest block period, about 58 cycles for graphics blocks, that is
about 7.8 x 10^9 cycles, some 40 hours at the bench's speed, against 40 s
for all twelve runs. The counter has no write path and only a core reset
clears it. It stays a survivor and is listed in the README.

Mutant 5 is proved only with ``test_mode`` held at 0. With ``test_mode``
free the proof fails, because a ``test_mode`` pulse in mid-search skips a
macro read and the lanes then take S0's held word, which the extra reads
change. The interface gives no outcome for ``test_mode`` rising in
functional traffic, so no bench case can be checked against it. This is
listed in the README.

Draws before and after
----------------------

============  =====================  ====================  ==============================
Draw          Before (all, control)  After (all, control)  Survivors after
============  =====================  ====================  ==============================
default       29 of 30, 17 of 20     29 of 30, 17 of 20    7, 96, 97, 102 (proved)
``--seed 2``  26 of 30, 18 of 20     29 of 30, 19 of 20    3 (proved), 100 (unreachable)
``--seed 3``  29 of 30, 15 of 20     29 of 30, 17 of 20    5, 92, 104, 105 (proved)
============  =====================  ====================  ==============================

The sign-off does not read the project's proofs, so it still counts proved
mutants as survivors. The default draw kept every verdict it had.

Draws that no case was written for
----------------------------------

These two draws were run once on the after bench, and no case or proof was
written for them.

.. list-table::
   :header-rows: 1

   * - Draw
     - all
     - control
     - Survivors
   * - ``--seed 4``
     - 27 of 30
     - 19 of 20
     - 0 (``lane.sv:96``, lane 5 ``list_dx`` clear constant), 4 (``mbist.sv:163``, one read bit in
       ``mismatch``), 30 (``sig_gen.sv:136``, ``pending_buf`` stuck at 1), 100 (``match_array.sv:87``,
       lane 1 ``active``)
   * - ``--seed 5``
     - 27 of 30
     - 17 of 20
     - 0 (``search_ctl.sv:167``, ``state[0]`` in ``blk_ready``), 3 (``sig_update.sv:90``, ``upd_busy``),
       15 (``mbist.sv:152``, ``read_valid[1]``), 97 (``src_ingress.sv:154``, ``start_pending``), 100
       (``search_ctl.sv:172``, ``to_merge``), 101 (``search_ctl.sv:423``, ``search_idle``)

Both pass the bars (26 of 30 and 14 of 20). Their survivors are not yet
answered and are listed in the README.

Bench figures
-------------

================================  ================  ================
Figure                            Before            After
================================  ================  ================
Runs                              12                12
Simulation time of all runs       3.65 s            4.13 s
Line coverage                     99.81%            100.0%
Branch coverage                   99.07%            99.30%
``cycles_per_block``              116               116
================================  ================  ================

Proofs and sign-off
-------------------

``make mutant-equiv`` ran once on the merged bench and proofs (commit
948ec24 plus this record's documents), on one thread: all 16 checks
passed, the longest being the source path check behind 97, 102, 92, 104
and 5 (1,471 s), and its fault case failed in one step, as it must.

The sign-off of the release 1.1 database, rebuilt by ``make`` from commit
03dc9c8's flow in this checkout (``signoff run signoff/tonatiuh_ibc.toml
-j 6 --record``), gave SIGNOFF PASS with the new bench: 28 checks passed,
with frozen, antenna, rebuilt, levels, faults and record not applicable as
in ``015-rebuild-3dec400.rst``. Its ``bench`` and ``gatesim`` ran all twelve
runs on the RTL, the synthesized netlist and the final netlist (24 of 24
netlist runs). Every figure but two equals that record's. The denser
power-virus run (``017-power-virus-activity.rst``) moved power from
75.353 to 75.344 mW and the IR figure from 1.4988% to 1.4990%, and
``runs/signoff.csv`` holds the new figures.
