Block period under reconstruction bursts and for graphics blocks
================================================================

The specification said that the search sets the block period in every
case, and that the SAD check takes at most ``32 + 2 * 8 + 8`` cycles with
a full reconstruction burst against it. Two inputs that the interface
allows do not fit that: the reconstruction of a whole coding unit sent as
one burst after its last result, and a stream of graphics blocks. These
runs measured both, and the specification (Pipeline and budgets, Block
period) gave their figures until run 028 (``028-block-period-bursts.rst``)
exceeded the burst figures with other colour sets. No RTL, bench or layout
changed.

Setup
-----

The runs used a scratch copy of revision 1.2's bench (``make eco-source``
at commit 8311523), which is not part of the repository, with these
changes:

* a run ``study`` that leaves ``FRAME_SIZE`` and ``FRAME_START`` at their
  reset values (3840 x 2160 from CTU row 0), drives the vector port with
  ``vec_ready`` at 1 and no sideband noise, and sends 200 or 400 blocks of
  the power-virus kind (eight colours a block, all text) or of random
  24-bit colours (all graphics),
* the reconstruction gate ``GATE_GROUP`` with a group of 1, 4, 16 or 64
  blocks in place of its fixed 4, and rows back to back, so that the
  reconstruction of blocks ``64c`` to ``64c + 63`` starts once the result
  of block ``64c + 63`` is taken and arrives as one burst,
* the period measured as in ``+test=workload`` (results 16 to the last),
  the longest gap between the last beats of consecutive source blocks,
  and the longest time from a block's last beat to its result,
* a probe of ``u_sad_check`` (survivors taken to result handed on), which
  the sign-off's bench may not have, because it reaches inside the design.

Each build used Verilator with the sign-off's options, once on revision
1.2's RTL and once on release 1.1's RTL with the same changes to its
bench. The two gave the same figures for every input below, because the
bank arbiter, SAD check and updater are the same in both.

Results
-------

Text blocks, 200 blocks, seed 1 unless a range of seeds is given:

.. list-table::
   :header-rows: 1

   * - Reconstruction
     - Period (cycles)
     - SAD check, longest
     - Longest gap of last beats
     - Last beat to result, longest
   * - each block after its own result
     - 116.00
     - 40
     - 151
     - 258
   * - groups of 4
     - 115.98
     - 40
     - 157
     - 262
   * - groups of 16
     - 116.47
     - 133
     - 233
     - 338
   * - groups of 64, seeds 1 to 6
     - 116.18 to 116.74
     - 84 to 210
     - 160 to 232
     - 311 to 415

Over 400 blocks the period with groups of 64 was 116.02 to 116.50 for
seeds 1 to 6. Outside bursts every SAD check of a block with survivors
took 40 cycles. With groups of 64 and seed 1, the same check took up to
162 cycles, and in seeds 3 and 6 up to 210. The period stays within the
128 of the requirements in every case, and every result was right
(``BENCH PASS`` in every run).

Graphics blocks, each reconstructed block after its own result, 400
blocks:

.. code-block:: text

   STUDY longest spacing of last beats 95 cycles
   STUDY SAD check with no refused row: 370 checks, 1 to 40 cycles, mean 39.2
   STUDY kind graphics group 1: period 61.50 cycles over 383 results, longest last beat to result 147 cycles, text 0 of 400

A graphics search is one pass of 56 read cycles, so the SAD check of 40
cycles and the ingest of 16 that follows it set the period, not the
search's ``56 + 2 + 2 * u``.

Cause
-----

Reconstruction writes take a bank first and updater reads second, and a
SAD row read is granted only when none of its two or three banks is
taken. During a burst the writes and the updater's reads keep the banks
of the block being written and of the one to its left busy, and the
z-scan order keeps the block in the SAD check near them, so its row reads
wait. The source buffer is released later, so the next ingest and search
start later. The old bound counted the writes and reads of one block
only.

Not run
-------

The scratch bench is not kept, so these figures are not checked by any
run of the repository's bench. The sign-off bench's ``workload`` run
still measures the period with one reconstructed block for each source
block (116 cycles).
