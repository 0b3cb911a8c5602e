Register tree branches sized for skew, dropped
==============================================

The hold buffers that remain after the scan regroup
(``010-scan-regroup.rst``) sit mostly on register paths between clock
leaves. A probe on the tree stage of the fresh clone of commit 3dec400
(``015-rebuild-3dec400.rst``, ``5_1_cts.odb``, placement estimates with
the tree stage's M5 clock wire, slow corner) timed the input of every
leaf buffer of the ungated register tree and followed it up the tree.

Cause
-----

The 384 leaf buffers see their input from 267.4 to 310.1 ps, while
the leaf stage itself (buffer and wire to the flops) takes 29.0 to
40.3 ps. Most of the spread is between the 32 bottom branches
(``clknet_5_*_clk_regs``), whose leaves start at 267 ps under
``clknet_5_0_0_clk_regs`` and at 299 to 310 ps under
``clknet_5_30_0_clk_regs``:

.. code-block:: text

   branch                  leaves  drives   leaf inputs
   clknet_5_0_0_clk_regs   11      229.4    267.6 to 270.5 ps
   clknet_5_11_0_clk_regs  20      234.2    282.9 to 295.3 ps
   clknet_5_13_0_clk_regs  10      230.2    266.0 to 300.3 ps
   clknet_5_30_0_clk_regs  17      247.9    298.2 to 310.1 ps

Two things make the late side late. The bottom branches drive 7 to 20
leaf buffers, and the heavy ones take 50 to 60 ps against 37 ps for the
light ones. The SRAM clock buffers hang on the upper nets of one half of
the tree (two on ``clknet_1_1_0_clk_regs``, three on
``clknet_2_3_0_clk_regs``, two on ``clknet_3_3_0_clk_regs``), and each
such net switches about 5 ps after its twin. A few bottom branches, such
as ``clknet_5_13_0_clk_regs`` over 37 x 36 um, also spread 30 ps within
themselves.

Change tried
------------

The stronger clock buffers of the library (``BUFx16f``, ``BUFx24``) have
the input capacitance of ``BUFx12f`` (2.26 fF), so a branch buffer can
be swapped without loading its parent. Swapping the late branches to
them, on the finished tree stage database, made the late leaves later
(310.1 to 324.7 ps): at these loads both cells are slower than
``BUFx12f``. So the trial used them the other way, as slower twins. A
step in ``flow/cts.tcl``, after the SRAM clock moves and before the root
delay buffers, swapped one size up every branch buffer of the register
tree whose leaves all saw the clock more than 5 ps before the latest
leaf, from the root down, leaving a swapped buffer's descendants to the
next pass. It ran six passes and swapped 35 buffers.

Trial
-----

The tree and global route stages ran in a scratch folder on the placed
database of the fresh clone of 3dec400, at 8 threads, with this change
alone. The baseline is the same two stages of that clone.

==================================  ===================  ===================
Figure                              Baseline (3dec400)   Branches sized
==================================  ===================  ===================
Register leaf inputs, tree stage    267.4 to 310.1 ps    274.6 to 310.9 ps
Flop arrival at SS, tree stage      298.7 to 351.5 ps    303.8 to 355.7 ps
Endpoints failing hold before       1,001                803
the tree stage's repair
Hold buffers, tree stage            1,835                1,663
Hold buffers, global route          168                  309
Hold buffers to global route        2,003                1,972
Setup at SS, global route           -4.1 ps (-41.1 ps)   -1.3 ps (-4.0 ps)
Hold at FF, global route            +10.0 ps             +6.8 ps
Global route wire                   655,627 um           658,621 um
Design area, global route           18,836 um2           18,848 um2
==================================  ===================  ===================

The tree stage lost 172 buffers, but global route, on routed clock wires
in place of the M5 estimate, found 250 endpoints failing hold against
151 and added 141 more. To global route the change saved 31 buffers
(1.5%) and cost 3.2 ps of FF hold margin, so it was dropped. The flow is
unchanged.

What limits the hold buffer count
---------------------------------

Sizing cannot reach the spread inside a bottom branch or the leaf stage's
own 11 ps, and its balance at placement estimates does not hold on routed
clock wires. Fewer hold buffers need a tree whose bottom branches carry
even loads over small regions, which the tree builder's clustering does
not give here, or hold repair that takes less than its 10 ps margin,
which the FF hold aim of +5 ps after extraction does not allow. Neither
was tried in this run.
