Block period under 64-block reconstruction bursts, 64 colour sets
=================================================================

The specification's Block period gave, for a coding unit's reconstruction
that arrives as one burst after its last result, a SAD check of up to
about 210 cycles, last beats up to about 230 cycles apart and a result up
to about 420 cycles after its block's last beat. Those were the largest
values of the six seeds of run 026, not bounds. This run sent the same
kind of input with 64 different colour sets. All three figures were
exceeded, while the period stayed at about 117 cycles. The specification
and the README now give the period figures of this run and describe the
waits without figures. No RTL, bench or layout changed.

Setup
-----

``runs/028-block-period-bursts.patch`` adds a run ``study`` to revision
1.2's bench. It was applied at commit 2e4794e to the output of ``make
eco-source``, and built with Verilator 5.046 with the sign-off bench's
options and the cell and memory models that the sign-off writes for its
bench (``bench/models.sv``)::

   make eco-source ECO_GEOMETRY_DIR=build/study2
   patch -p1 --fuzz=0 -d build/study2/src < runs/028-block-period-bursts.patch
   cd build/study2/src
   verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -O3 \
     --Mdir ../obj -Itb -Irtl --top-module tonatiuh_ibc_tb ../models.sv rtl/tonatiuh_pkg.sv \
     <the other rtl/*.sv> tb/ibc_model_pkg.sv tb/tonatiuh_ibc_tb.sv -o study
   ../obj/study +test=study +group=64 +seed=1 [+graphics]

The run leaves ``FRAME_SIZE`` and ``FRAME_START`` at their reset values
(3840 x 2160 from CTU row 0), holds ``vec_ready`` at 1 and sends 400
blocks back to back with ``src_sof`` on the first beat only. Text blocks
draw every pixel from eight colours chosen once for the seed, and
graphics blocks (``+graphics``) from random 24-bit colours. The
reconstruction of blocks ``64c`` to ``64c + 63`` is offered row after row
once the result of block ``64c + 63`` is taken (``+group=64``), or each
block after its own result (``+group=1``), with lossless luma. The run
reports:

* the period over results 64 to 384, five coding units,
* the longest gap between the last beats of consecutive source blocks,
* the longest time from a block's last beat to its result,
* the longest SAD check, from ``u_sad_check`` taking the survivors to
  handing on the result, read by a probe that reaches inside the design.

Each of the four inputs ran with seeds 1 to 64, 256 runs in all. Every
run ended with ``BENCH PASS`` and 0 errors, so every result was right and
every reconstruction wait bound of the bench held.

Results
-------

.. list-table::
   :header-rows: 1

   * - Blocks, reconstruction
     - Period (cycles)
     - Longest gap of last beats
     - Last beat to result, longest
     - SAD check, longest
   * - text, each block after its own result
     - 116.00
     - 151
     - 258
     - 40
   * - text, groups of 64
     - 116.04 to 116.83
     - 200 to 304
     - 339 to 471
     - 130 to 274
   * - graphics, each block after its own result
     - 61.50 to 61.52
     - 95
     - 147
     - 43
   * - graphics, groups of 64
     - 63.71 to 64.91
     - 152 to 272
     - 239 to 391
     - 133 to 247

With text blocks and groups of 64, the gap of last beats was above 230
cycles for 44 of the 64 seeds, a result came more than 420 cycles after
its last beat for 18 seeds, and a SAD check took more than 210 cycles for
16 seeds. Seed 8 gave the longest gap and the longest check, seeds 8 and
38 the longest latency, seed 27 the longest text period and seed 5 the
longest graphics period::

   STUDY text group 64 seed 8: period 116.55, last beat gap 304, last beat to result 471 (block 196), SAD check 274 over 400 checks, text 400 of 400
   STUDY text group 64 seed 38: period 116.77, last beat gap 288, last beat to result 471 (block 132), SAD check 212 over 400 checks, text 400 of 400
   STUDY text group 64 seed 27: period 116.83, last beat gap 272, last beat to result 423 (block 260), SAD check 226 over 400 checks, text 400 of 400
   STUDY graphics group 64 seed 5: period 64.91, last beat gap 167, last beat to result 262 (block 71), SAD check 151 over 400 checks, text 0 of 400

Cause
-----

The bank arbiter (``luma_arb``) grants a SAD row read only when none of
its two or three banks is taken by a reconstruction write or an updater
read, and it keeps no share of the banks for SAD reads. How long a check waits during
a burst depends on which banks the survivors' rows need while the burst
writes and reads the blocks near it, and so on the picture. The arbiter
bounds the wait only by the burst's length, so a few seeds give no bound.
For graphics blocks the SAD check and the ingest set the period, so
bursts slow graphics blocks too, from about 62 to up to about 65 cycles.
With one reconstructed block after each result, a graphics SAD check
took up to 43 cycles, 3 more than with no refused row read.

Change
------

The Block period section of the specification keeps "the period stays at
about 117 cycles, within 128", describes the SAD check's wait, the
spacing of last beats and the result latency under a burst without
figures, and gives the graphics period for both kinds of reconstruction.
The README's targets table gives about 117 cycles with 64-block bursts and
about 62 for graphics blocks each followed by its reconstruction.

Not run
-------

The patch is not applied by ``make`` or CI, so these figures are not
rerun by them. No bound on the SAD check's wait under a burst shorter
than the burst itself was derived. LANES 14 was not run.
