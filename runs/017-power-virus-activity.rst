Power-virus activity against the pipeline's ceilings
====================================================

The sign-off's power and IR checks take their activity from the
testbench's power-virus run (``+test=workload``, named in
``signoff/tonatiuh_ibc.toml`` as ``[power] workload = "test=workload"``).
The specification (Power, Power-virus activity) derives the highest share
of cycles in which each lane, luma bank, signature table macro and the
palette table can be busy at the sustained period of 116 cycles.
``make virus-activity`` builds the bench in Verilator with
``tb/activity_probe.sv`` bound into the design, runs ``+test=workload``
and compares the shares over the window of the block period measurement
(from the 17th vector to the last) with the specification's table.

Before and after
----------------

"Before" is the bench of commit 03dc9c8, whose power-virus run is that of
release 1.1, measured with the same probe and script in an export of that
commit. "After" is the bench of this commit. Both runs take 28,187 cycles,
and the window is 25,868 cycles over 223 vectors in both. The whole run is
what the power check averages, so its shares are given too.

=====================  =======  =======  =======  ===========  ===========
Unit                   Ceiling  Before   After    Before, run  After, run
=====================  =======  =======  =======  ===========  ===========
lane, each             82.8%    82.61%   82.61%   81.74%       81.74%
signature table macro  50.0%    49.90%   49.90%   49.38%       49.38%
luma bank, mean        15.5%    13.89%   14.37%   13.56%       14.01%
palette table clock    13.8%    13.71%   13.71%   13.62%       13.62%
palette table write    6.9%     3.55%    6.84%    3.55%        6.81%
=====================  =======  =======  =======  ===========  ===========

The eight banks spread from 11.16% to 16.48% before and from 12.80% to
15.68% after. The block period is 116 cycles in both runs.

Before, the check failed on two units:

.. code-block:: text

   luma bank                   15.5%   13.89%       89.6%   13.56%  8, 11.16 to 16.48%
   FAIL luma bank: 13.89% is under 90% of its ceiling of 15.5%
   palette table write          6.9%    3.55%       51.5%    3.55%
   FAIL palette table write: 3.55% is under 90% of its ceiling of 6.9%
   VIRUS ACTIVITY FAIL: 2 failed

After, it passes:

.. code-block:: text

   unit                      ceiling   window  of ceiling      run  instances, range in the window
   lane                        82.8%   82.61%       99.8%   81.74%  8, 82.61 to 82.61%
   luma bank                   15.5%   14.37%       92.7%   14.01%  8, 12.80 to 15.68%
   signature table macro       50.0%   49.90%       99.8%   49.38%  4, 49.90 to 49.90%
   palette table clock         13.8%   13.71%       99.3%   13.62%
   palette table write          6.9%    6.84%       99.2%    6.81%
   VIRUS ACTIVITY PASS

Cause and fix
-------------

The palette table wrote on about four beats a block (919 write beats in
223 blocks). The run drew each of a block's 64 pixels at random from its
eight colors, so the first beat already brought about 3.3 new colors, and
the eight came in on about four beats. The content maker
now brings in color b at a random pixel of beat b, draws the other pixels
of the first eight beats from the colors already seen and the last eight
beats from all eight, and draws the eight colors distinct. Every block is
still a text block of eight random colors, and the table now writes on all
eight beats that the ceiling allows.

The luma banks lost SAD reads. The frame was two CTUs wide, so half the
blocks had no left CTU, and the blocks at the frame's left edge found no
candidate at all: 18 of the 240 results carried no vector and read no
luma, against 16 blocks at the left edge in the run. The frame is now four
CTUs wide and one CTU row high, so only the first CTU has no left CTU, 8
blocks of the run stand at the left edge, and 231 of 240 results carry a
vector. What
remains below the ceiling is mostly the quarter of the survivors whose
column is a multiple of 4 and whose rows read two banks instead of three,
which holds a run of random survivors to about 94% of the ceiling.

The lanes, the table macros and the palette table's clock were at their
ceilings already and are unchanged: every block is a text block with two
full passes, one reconstruction falls into every search, ``vec_ready`` is
held high, and the background register traffic slows nothing (116.00
cycles a block before and after).

Check and its faults
--------------------

``make virus-activity-fault`` runs the check, then runs it on four bad
inputs, each of which must fail:

.. code-block:: text

   FAIL the specification gives no ceiling for 'palette table write'
   FAIL counter bank_3 is missing from build/virus_activity_fault/no_counter.txt
   FAIL can't read 'ACTIVITY lane_2 21369x 23040' in build/virus_activity_fault/garbled.txt
   FAIL luma bank: 33.72% is over its ceiling of 15.5%
   virus-activity-fault: the check failed on each fault, as it must

The last one is the probe of ``tests/cases/activity_probe_fault.patch``,
which counts the banks that a SAD row needs as accessed, granted or not.
A build without the clock gate cell model stopped the check with
``virus-activity: the build failed``, as a check that can't run must.

Bench and coverage
------------------

``signoff run signoff/tonatiuh_ibc.toml --only design,bench,coverage -j 3``
before (at 03dc9c8) and after:

.. code-block:: text

   before  PASS  design       14 of 14 items passed, 7 s
           PASS  bench        16 of 16 items passed, 74 s
           PASS  coverage     3 of 3 items passed, 75 s
           figures: bench_update_visible_cycles=14 bench_cycles_per_block=116
   after   PASS  design       14 of 14 items passed, 6 s
           PASS  bench        16 of 16 items passed, 60 s
           PASS  coverage     3 of 3 items passed, 62 s
           figures: bench_update_visible_cycles=14 bench_cycles_per_block=116

Coverage is 99.811% of lines (1054 of 1056) and 99.07% of branches (426
of 430) in both runs, with the same points uncovered. The 12 runs took
4.1 s of simulation before and 2.9 s after (``rtl_simulation_s``), a
difference in machine load. Run one after the other five times each, the
power-virus run took 0.33 to 0.48 s before (median 0.365 s) and 0.34 to
0.38 s after (median 0.352 s), for the same 28,187 cycles.

The mutant check (``--only mutants -j 3``) on this commit caught 29 of 30
and 17 of 20, with survivors 7, 96, 97 and 102 as in release 1.1.

Power and IR before and after
-----------------------------

The sign-off's ``power`` and ``ir`` checks ran on the release 1.1
database, rebuilt by ``make`` in this checkout, with this stimulus
(``signoff run signoff/tonatiuh_ibc.toml -j 6 --record``, SIGNOFF PASS,
``019-mutant-draws.rst``). The "before" column is release 1.1's fresh-clone
sign-off at commit 3dec400 (``015-rebuild-3dec400.rst``) on the old
stimulus.

==============================  ==========================  ==========================
Figure                          Before (old stimulus)       After (this stimulus)
==============================  ==========================  ==========================
Power on the power-virus run    75.353 mW                   75.344 mW
IR at 1.25 x power-virus power  1.4988%                     1.4990%
==============================  ==========================  ==========================

The figures hardly move. The stimulus raised the palette table's writes
from 3.55% to 6.84% of cycles and the banks' mean share from 13.89% to
14.37%, and both units are a small part of the total, in which the SRAMs'
full-access figure does not depend on activity at all. The denser run is
also a different random stream, and its power came out 0.01 mW lower.

Not checked
-----------

The bench on the synthesized and final netlists (sign-off gatesim) was
not run with the new stimulus, nor were the power and ir checks. The
check measures the RTL, with the project's clock gate model
(``tb/cells``) in place of the one that the sign-off makes from Liberty.
The run's summary line was the same with both models, before and after.
