Revision 1.2 bench: wait bounds at a frame start
================================================

The bench bounds how long a reconstructed block may wait at the port: its
eight rows must be taken within 40 cycles of its first (40 plus
``RETAG_HOLD_LIMIT`` when a search holds its slot), and a first row that
waits must be taken by ``recon_deadline()``, 24 cycles after it is offered
or the hold ends. Revision 1.2's bench patch (``eco/geometry_tb.patch``)
had switched both off for the first reconstructed block of every frame in
the geometry sequences of ``frame_edge``. The only wait that revision 1.2
adds for such a block is the hand-over: its first row may wait until the
source stream starts the frame (specification, Frame geometry, Hand-over).

Change
------

Commit 8311523 changes only the bench patch, the sign-off configurations
of revision 1.2 and release 1.3 and one fault case. The RTL, constraints
and layouts are unchanged.

* For each frame the bench records the edge at which the third beat of
  the frame's first source block is taken. The source skid buffer holds
  two beats, so the first beat has left it and started the frame by the
  edge before. The bench sees the port only, and the beat taken at the
  port can wait in the skid buffer while both source buffers are in use,
  so the edge of the first beat would be too early.
* A frame's first reconstructed block counts both bounds from the later of
  its own start (the offer for the deadline, the first row for the 40
  cycles) and that edge. Until the source stream has started the frame, a
  waiting first row has no deadline.
* Whether a search holds the slot is judged from the searches alone, as
  for every other block, so the hand-over wait never loosens the bound to
  ``40 + RETAG_HOLD_LIMIT``.
* ``frame_edge`` reports how many frame-start blocks the bounds saw and
  fails when none of them waited for the source stream.

The rest of the patch was read for other exemptions of frame-start
blocks. The port-closed checks and the memory-test start apply only
while a block really waits for the other stream, which the specification
allows, and no other bound is switched off.

Runs
----

``signoff run signoff/tonatiuh_ibc_geometry.toml --only
design,bench,coverage,mutants,faults --out build/signoff/geo-function -j 8``
on the content of commit 8311523, after ``make eco-source``, took 5 min
45 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  coverage     3 of 3 items passed, 81 s
           pass lines: 100 % (at least 90), 1076 of 1076 covered
           pass branches: 99.321 % (at least 90), 439 of 442 covered
   PASS  mutants      2 of 2 items passed, 274 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           pass control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
   PASS  faults       2 of 2 items passed, 70 s
           pass geometry_start_stall: caught by bench:run/test=frame_edge: BENCH FAIL: 12 errors, after: ERROR at edge 43028: reconstructed block 0 (frame 1 CTU (0,1) block 0 at (0,64), new CTU in its slot) took 308 cycles to its last row, counted from edge 42720
           pass geometry_tag_drop_lost: caught by bench:run/test=frame_edge: BENCH FAIL: 12 errors, ...

The mutant survivors are 7, 96, 97 and 102, as in run 018. The same
command on ``signoff/tonatiuh_ibc_spares.toml`` with ``--only
design,bench,faults`` passed too, since release 1.3 has revision 1.2's RTL
and bench. ``frame_edge`` reports:

.. code-block:: text

   geometry: 40 first reconstructed blocks of a frame checked, 9 of them taken before the source stream's frame start, longest 124 cycles to the last row

The 124 cycles belong to block 672, the first of frame 23, whose first
row was taken while a search still used its slot's old CTU, so its bound
is 340 cycles. A scratch print of every frame-start block showed the
other blocks held by a search at 68 and 8 cycles and every block not held
at 25 cycles or less, against 40.

Fault case
----------

``tests/cases/geometry_fault_start_stall.patch`` adds a counter to
``rec_ingress`` that holds ``rec_ready`` at 0 for 300 cycles after a
frame's first row is taken while the hand-over flag is set, that is,
after the source stream has started the frame. The sign-off's ``faults``
check above plants it in a copy and sees ``frame_edge`` fail.

Two scratch builds with Verilator and the sign-off's options ran
``frame_edge`` on the faulty RTL, one with the new bench and one with the
bench of commit 026a68f:

============================  ====================================  ==========================================
Bench                         Errors before the geometry sequences  Errors in the geometry sequences
============================  ====================================  ==========================================
026a68f, bounds switched off  7                                     none in 40 frame starts
8311523                       7                                     5, from block 216 on, then the error limit
============================  ====================================  ==========================================

The first seven errors come from ``frame_edge``'s geometry changes, which
run ordinary traffic over several frames and whose blocks are not marked
as frame starts, so the old bench already caught this fault there. Inside
the geometry sequences, where revision 1.2's hand-over logic is exercised
with the streams apart, the old bench passed every frame start, and the
new one fails at the first four-frame sequence:

.. code-block:: text

   ERROR at edge 87898: reconstructed block 216 (frame 4 CTU (0,2) block 0 at (0,128), new CTU in its slot) took 308 cycles to its last row, counted from edge 87590

Not run
-------

The bench on the synthesized and final netlists (sign-off ``gatesim``)
was not run with the new bench, because this session built no database.
It last ran with the earlier bench in run 023.
