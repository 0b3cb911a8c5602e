tonatiuh-ibc specification
==========================

tonatiuh-ibc is the intra block copy search engine of one encoder slice.
It takes 8x8 source blocks of 4:4:4 pixels and finds, for each block, the
best vector into the reconstructed luma of the current and the left 64x64
CTU. It returns the vector, the luma SAD of the reference block and the
block class (text or graphics).

The search has two stages, after the two-stage block matching method with
integral projections (Two-Stage Block Matching Algorithm Using Integral
Projections, sections II and III). A 1-D match of the eight row means and
eight column means of the source block against those of every candidate
narrows the search to four survivors. A full 64-pixel luma SAD on the four
survivors then picks the winner.

The block is implemented flat in ASAP7 at 1.06 GHz. The ports, handshakes
and registers are specified in the interface specification
(``interface.rst``). This document gives the function, the memories, the
pipeline and its budgets, the clocking, resets and test, and the floorplan
and power plan.

Function
--------

Block order
~~~~~~~~~~~

A frame is a whole number of 64-pixel CTU columns wide and a whole number
of 8-line block rows high. The source and reconstruction streams both
carry blocks in coding order: CTUs in raster order, and the 64 blocks of a
CTU in z-scan order. Block index ``b`` (0 to 63) inside a CTU gives the
block column ``{b[4], b[2], b[0]}`` and the block row ``{b[5], b[3], b[1]}``.
Blocks below the frame's last line are neither sent nor searched, so the
last CTU row of a 3840 x 2160 frame holds only block rows 0 to 5 of each
CTU (48 lines).

Each stream tracks its own position from its start-of-frame flag. A frame
starts at CTU row ``START_CTU_ROW`` (register ``FRAME_START``), column 0.
In revision 1.1 each stream samples the frame registers there. In revision
1.2 the source stream samples them and the reconstruction stream takes
them from it (Frame geometry). A block starts a frame
when it carries the flag, when it follows the last block of a frame, or
when it is the stream's first block after a core reset. Each stream keeps
a frame parity bit, which is 0 after a core reset and toggles once at every
frame start, so a flagged block that follows a frame's last block starts
one frame, not two.

Source signature and class
~~~~~~~~~~~~~~~~~~~~~~~~~~

For the luma ``Y(j, i)`` of source pixel column ``j`` and row ``i``
(0 to 7), the signature is

* row means ``r(i) = (sum over j of Y(j, i) + 4) >> 3``
* column means ``c(j) = (sum over i of Y(j, i) + 4) >> 3``

A block is a text block when it has at most eight distinct 24-bit colors
(Y, Cb and Cr together), and a graphics block otherwise.

Search window
~~~~~~~~~~~~~

``LANES`` is the number of lanes of the match array (8 to 14, 8 in this
design). For a source block whose top-left pixel is at frame position
``(X, Y)``, the candidates are the reference blocks whose top-left pixel is
at ``(X + dx, Y + dy)``, with

===========  =========  ======================
Block class  dx         dy
===========  =========  ======================
text         -48 to -1  -(2 * LANES - 8) to +7
graphics     -48 to -1  -4 to +3
===========  =========  ======================

At ``LANES`` = 8 a text block has 48 x 16 candidates (dy from -8 to +7)
and a graphics block 48 x 8. The lane count was set from the first
synthesis, as the plan's sizing rule asks (see ``runs/``).

A candidate is valid when all of the following hold:

* its eight rows lie inside the source block's CTU row
  (``64 * cy <= Y + dy`` and ``Y + dy + 7 <= 64 * cy + 63``, with
  ``cy = Y / 64``),
* its left column is inside the frame and not left of the left CTU
  (``X + dx >= 0`` and ``X + dx >= 64 * (cx - 1)``, with ``cx = X / 64``),
* every 8x8 block that it overlaps (one to four of them) is marked as
  reconstructed in the search's copy of the reconstructed-block map (see
  Visibility), in the current CTU or the left CTU of the same frame.

Note that a candidate that overlaps the source block itself is never valid
in ordinary operation, because that block is reconstructed only after its
vector has been sent.

Score and survivors
~~~~~~~~~~~~~~~~~~~

The row and column means of a candidate at ``(x, y)`` are those of its own
64 reconstructed luma pixels, rounded as for the source. Its score is

``score = sum over i of |r(i) - rc(i)| + sum over j of |c(j) - cc(j)|``

which lies in 0 to 4080. Candidates are ordered by score, and equal scores
by scan order: smaller ``dy`` first, then smaller ``dx``. The four first
valid candidates in that order are the survivors. A search with fewer
than four valid candidates has fewer survivors.

SAD and winner
~~~~~~~~~~~~~~

The SAD of a survivor is the sum of the absolute differences of its 64 luma
pixels against the source block's luma (0 to 16320). The winner is the
survivor with the smallest SAD, and equal SADs go to the survivor that
comes first in scan order. The result carries the winner's ``dx``, ``dy``
and SAD, the block class and a found flag. With no valid candidate the
found flag is 0 and ``dx``, ``dy`` and SAD are 0.

The reference model ``model/tonatiuh_model.py`` computes these results
bit-exactly from the frame's reconstructed luma and the set of visible
blocks.

Visibility
~~~~~~~~~~

A reconstructed block becomes searchable a fixed number of cycles after
its last row is accepted at the reconstruction port. Every search takes a
copy of the reconstructed-block map when it issues its first table read,
and uses only that copy for all its passes. A block that becomes
searchable later counts from the next search.

Counted in clock edges at the ports, with the engine idle:

* Let ``tR`` be the edge at which the last row of reconstructed block B is
  accepted, and ``tS`` the edge at which the last beat of source block S
  is accepted.
* S sees B exactly when ``tS - tR >= 14`` (``V`` = 14).

Internally, the updater writes B's table words and sets its map bit at
edge ``tR + 18`` (``U`` = 18), and an idle engine issues the first table
read of S, and takes its map copy, at edge ``tS + 5`` (``D`` = 5). The copy
holds the map as it stood before that edge, so ``V = U - D + 1``. ``U`` is
at most 24, as the requirements demand, and an assertion in the updater
checks it.

When the engine is busy, the search of S starts later, so more blocks can
be seen. B is always seen when ``tS - tR >= 14`` and B's slot still holds
B's CTU. B is never seen when its map bit is set at or after the edge at
which S's vector is first presented (``vec_valid`` rising for S), because
the copy is taken before that. Between the two, either outcome is allowed.
Blocks become searchable in the order in which they were accepted, so the
blocks seen by one search are always a leading part of the reconstruction
stream.

B stays searchable until the first block of the CTU two to the right of
B's CTU retags B's slot. That block waits only for blocks already in the
engine (interface specification, Reconstruction port). A reconstruction
stream that starts CTU ``n + 2`` before the source stream has sent the last
block of CTU ``n + 1`` therefore removes CTU ``n`` from the search, and the
blocks of CTU ``n + 1`` that come later find no candidate in it, however
early it was reconstructed. A reconstruction stream that follows the
results never runs that far ahead.

Memories
--------

Reconstructed luma
~~~~~~~~~~~~~~~~~~

Eight ``fakeram7_256x32`` banks (``L0`` to ``L7``) hold the reconstructed
luma of two CTUs, 128 x 64 pixels. Frame position ``(fx, fy)`` has window
position ``x = fx mod 128``, ``y = fy mod 64``, so CTU column ``cx`` uses
slot ``cx mod 2``.

================  ==================================================================
Item              Rule
================  ==================================================================
column group      ``g = x / 4``
bank              ``g mod 8``
address           ``y * 4 + g / 8``
byte in the word  ``x mod 4`` (bits ``8 * (x mod 4) + 7`` down to ``8 * (x mod 4)``)
================  ==================================================================

An 8-pixel row segment touches at most three banks, and an aligned block
row touches two.

Signature tables
~~~~~~~~~~~~~~~~

``rm(x, y)`` is the rounded mean of window pixels ``x - 7`` to ``x`` of row
``y``, and ``cm(x, y)`` the rounded mean of pixels ``y - 7`` to ``y`` of
column ``x``, both rounded as ``(sum + 4) >> 3``. Columns wrap modulo 128
and rows modulo 64. A candidate at ``(x, y)`` has row means
``rm(x + 7, y + i)`` and column means ``cm(x + j, y + 7)``.

Four ``fakeram_256x128`` macros hold the two tables. A word holds two
columns by eight rows of one table:

================  ==============================================
Item              Rule
================  ==============================================
column pair       ``p = x / 2``
row octet         ``o = y / 8``
``rm`` macro      ``S0`` when ``(o + p) mod 2 = 0``, else ``S1``
``cm`` macro      ``S2`` when ``(o + p) mod 2 = 0``, else ``S3``
address           ``p * 4 + o / 2``
byte in the word  ``8 * (x mod 2) + (y mod 8)``
================  ==============================================

A reconstructed block completes exactly the aligned 8x8 tile of ``rm`` and
of ``cm`` under it, so an update writes two words to each macro and never
changes a word that another block's candidates read. A tile's values near
its left and top edges use the seven columns to the left and the seven
rows above the block. Where those lie outside the frame or above the CTU
row, the values are whatever the banks hold, and no valid candidate reads
them.

All 12 macros are single-port with one cycle of read latency. The kit's
simulation models OR a write into the old word, so the project simulates
them with corrected models (``tb/models``).

Reconstructed-block map
~~~~~~~~~~~~~~~~~~~~~~~

``recon_map`` holds, for each slot, a tag (valid, frame parity, CTU row,
CTU column) and 64 bits, one for each block of the CTU, indexed
``blk_y * 8 + blk_x``. The first row of a block whose CTU differs from its
slot's tag retags the slot and clears its 64 bits. A bit is set when the
block's update completes. The map is cleared when a memory test ends.

Pipeline and budgets
--------------------

Steps of one block
~~~~~~~~~~~~~~~~~~

===============  ===========================================  ===============================
Step             Cycles (text, 8 lanes)                       Resource
===============  ===========================================  ===============================
source ingest    16 beats                                     source port, palette, signature
search           2 passes of 56 read cycles, plus 2 a update  signature tables
best-four merge  4, overlapped with the next search           lane registers
SAD check        32 row reads, plus bank stalls               luma banks
vector out       1                                            vector port
===============  ===========================================  ===============================

Ingest of block N+1, the search of block N and the SAD check of block N-1
overlap. Two source luma buffers hold a block from ingest to the end of its
SAD check, so block N+1 is ingested into the buffer that the SAD check of
block N-1 releases, about 45 cycles into the search of block N.

Search
~~~~~~

The lanes sit at one column and at consecutive rows. Lane ``k`` scores the
candidate at ``(x, y0 + k)``. A pass sweeps 55 table columns, ``X - 48`` to
``X + 6``, the first seven only filling the lanes' column-mean windows. A
column pair of ``rm`` for ``LANES + 7`` rows spans at most four row octets,
two in each of ``S0`` and ``S1``, and likewise for ``cm``. Each macro is
therefore read at most once a cycle, and a pass takes 56 read cycles.

===========  ===============  ===========================================
Block class  Passes           Rows ``y0`` (relative to Y)
===========  ===============  ===========================================
text         2, all lanes     ``-(2 * LANES - 8)``, then ``-(LANES - 8)``
graphics     1, lanes 0 to 7  ``-4``
===========  ===============  ===========================================

Lanes that a pass does not use are cleared when the pass starts and masked
from the merge.

Block period
~~~~~~~~~~~~

While the next block is ready, the search sets the block period. Searches
issue reads back to back, with at most 2 cycles between the last read of
one search and the first read of the next. A text search therefore takes

``112 + 2 + 2 * u`` cycles

where ``u`` is the number of updates whose table writes fall inside it.
With one reconstructed block for each source block, which is the
sustained case, ``u`` is 1 on average and the period is 116 cycles, within
the budget of 128 (one block per 128 cycles is 530 Mpixel/s at 1.06 GHz).
Six more updates can fall inside one search before that search alone takes
longer than 128 cycles. The power-virus run of the testbench
(``+test=workload``) measures the period (``FIGURE cycles_per_block``).

Block N + 1 is ready once it is ingested into the source buffer that the
SAD check of block N - 1 releases. Outside a burst of reconstructed blocks
the SAD check takes 40 cycles, or a few more when a reconstructed block
takes some of its banks, and the ingest 16, so a text search never waits
for them. A burst takes the banks ahead of the SAD check, because
reconstruction writes and updater reads go first and a SAD row read needs
all of its two or three banks. The arbitration gives the check no share of
the banks, so only the length of the burst bounds its wait. While the burst
writes and reads the banks that the survivors' rows need, the check can
take several times its 40 cycles, and the next ingest and search wait for
it. The last beats of the source port then come further apart, and results
come later after their blocks' last beats. How much later depends on which
banks the survivors' rows need, and so on the picture. When the
reconstruction of a whole 64-block coding unit arrives as one burst after
its last result, the period stays at about 117 cycles, within 128.

A graphics search is one pass of 56 read cycles, shorter than the SAD
check and the ingest that follows it, so for graphics blocks those two set
the period. It is about 62 cycles when each reconstructed block follows
its own result, and up to about 65 cycles with 64-block bursts, which slow
the SAD check. ``runs/028-block-period-bursts.rst`` gives the runs behind
these figures.

Reconstruction and update
~~~~~~~~~~~~~~~~~~~~~~~~~

Reconstructed rows are written to the luma banks as they are accepted,
with priority over every other bank access. After a block's last row, the
updater reads the seven columns to the left of the block (banks of column
groups ``g - 2`` and ``g - 1``) and the seven rows above it (banks of
groups ``g`` and ``g + 1``) in eight cycles, four banks at a time. Those
neighbours were written before the block arrived, because left and upper
neighbours come earlier in z-scan order and rows are written when
accepted. It then forms the tile's 64 row means and 64 column means,
writes two words to each table macro and sets the map bit at edge
``tR + 18``.

Table writes have priority over search reads, which stall for the two
write cycles. Updater reads have priority over SAD reads.

While the updater reads its neighbours, no further row is written to the
banks, so the next block's rows wait in the port's skid buffer and
``rec_ready`` falls when it is full. A burst of blocks is therefore
accepted at 8 rows in 16 cycles. The first row of a block that retags a
slot also waits while any block in the search or the SAD check still uses
that slot's old CTU (see the interface specification), and while the
updater is busy.

Resets
~~~~~~

``rst_n`` resets the core domain, ``ctl_rst_n`` the control domain. Both
are active low, synchronous to their own clock, and registered at the
port.

A reset of the core domain alone clears the engine: both streams' positions
and parities, all buffers, the map, the vector output and the memory-test
state. The registers keep their values. The engine samples the frame
registers again at the next frame start of each stream (in revision 1.2,
at the source stream's, with the hand-over of Frame geometry).

A reset of the control domain alone returns the read-write registers to
their reset values and clears the AXI4-Lite slave. The read-only registers
keep showing the core domain's state, and a memory test already requested
still runs. The engine keeps running with the frame configuration that
each stream sampled at its last frame start (in revision 1.2, that the
source stream sampled).

No port accepts a transfer while the logic behind it is in reset, and
every clock gate's enable is ORed with its domain's reset, so gated
registers see the reset too.

Frame geometry (revision 1.2)
-----------------------------

In revision 1.1 each stream sampled ``FRAME_SIZE`` and ``FRAME_START`` at
its own frame start, and the firmware had to reset the core domain between
frames of different geometry (interface specification, Registers).
Revision 1.2 removes that rule in hardware. Only the source stream reads
the frame registers. The reconstruction stream takes each frame's geometry
from the source stream, so both streams place the blocks of one frame with
the same geometry, and the map drops the slot tags that earlier frames
left behind. Everything else in this specification applies to both
revisions.

Hand-over
~~~~~~~~~

The source stream starts a frame at the edge at which the first beat of
the frame's first block enters the engine, that is, leaves the source
port's skid buffer for the palette classifier and the signature generator.
At that edge it samples ``WIDTH_CTUS``, ``HEIGHT_BLOCKS`` and
``START_CTU_ROW`` as the frame's geometry, toggles its frame parity and
sets the hand-over flag. The flag says that the reconstruction stream has
not yet taken this geometry.

The reconstruction stream starts a frame with the first row of a block
that starts a frame, as in revision 1.1. When the hand-over flag is set at
that row, the stream takes the source stream's geometry in the same cycle
and clears the flag. When it is clear, the source stream has not started
the frame yet. The row then waits in the skid buffer and takes the
geometry in the cycle after the source stream's frame start. Its parity
toggles at the row in both cases.

A source block that starts a frame waits at the head of the skid buffer,
with nothing of it in the engine, while the hand-over flag is still set,
that is, while the reconstruction stream has not yet started the source
stream's current frame. When the source stream starts frame n, the
reconstruction stream has therefore started frame n - 1 and no later one.
The source stream leads by at most one frame, however small the frames
and however late the reconstruction.

======================================  ============================  ==============================================
Event                                   Hand-over flag                Port
======================================  ============================  ==============================================
source frame start, flag clear          set                           --
source frame start, flag set            unchanged, the block waits    ``src_ready`` 0 from the second edge after its
                                                                      first beat is taken
reconstruction frame start, flag set    cleared                       --
reconstruction frame start, flag clear  unchanged, the row waits      ``rec_ready`` 0 from the second edge after its
                                                                      first row is taken
======================================  ============================  ==============================================

A waiting source block therefore has one or two beats in the skid buffer,
and a waiting reconstructed block one or two rows. Both ports stay closed
until the block moves on.

Slot tags
~~~~~~~~~

While the hand-over flag is set, every slot whose tag carries the source
stream's new parity is dropped (its valid bit cleared) at each edge. Such
a tag was written two or more frames earlier, because the reconstruction
stream is still in the previous frame and writes tags of the previous
parity. The first block of that slot's CTU in the current frame then
retags the slot and clears its 64 bits, as for any slot that holds another
CTU.

Every reader of a tag requires its valid bit: the search's match of the
current and left CTU, the retag decision, and the rule that makes a
retagging block wait for the searches of the slot's old CTU, which
compares parity, CTU row and column as well. A dropped slot has no old
CTU, so it never makes a block wait, and no search can match it. No block
in flight took its map copy while that slot matched it, because the slot's
tag is two frames old.

A search in flight at a source frame start sees what it saw in revision
1.1. The two source buffers hold at most the starting block and the one
before it, which belongs to the previous frame, whose tags carry the other
parity and stay. An older block can still wait in the SAD check to hand
its result to the vector port, but its searches and bank reads are done,
so dropping the tag of its CTU changes nothing for it. A search of a block
of frame n sees only blocks that the reconstruction stream sent in frame
n, in the block's own CTU and the CTU to its left. A reconstructed block's frame start changes no tag and
no map bit, and the retag of its slot waits for the searches that use the
old CTU, as before.

Register writes and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``FRAME_SIZE`` or ``FRAME_START`` takes effect at the next
source frame start. Each frame takes the values that the registers hold at
the edge of its source frame start:

* a write whose response is presented (``bvalid`` at 1) before the first
  beat of a frame is offered applies to that frame,
* a write whose address and data are both accepted after the last beat of
  the frame's first block has been accepted does not apply to that frame.
  It applies to the first frame whose first beat is offered after its
  response,
* between the two, either value can be taken.

A control reset returns the registers to their reset values, like a write
of those values, and changes neither the sampled geometry nor the
hand-over flag. One that acts (interface specification, Conventions)
before the first beat of a frame is offered applies to that frame, and one
that starts to act only after the last beat of the frame's first block has
been accepted does not. A write or a control reset that falls between the
two streams' frame starts therefore never changes the geometry of the
frame that either stream is in. The testbench places its writes and resets
outside the windows in which either value can be taken, and checks every
result against the geometry that the rule gives.

A frame that starts between a write to ``FRAME_SIZE`` and one to
``FRAME_START`` takes the new value of the first and the old value of the
second. The interface specification gives the order of the two writes
that keeps such a frame inside the registers' ranges.

A core reset clears both streams' positions and parities, the hand-over
flag, a waiting row and the map, and leaves the registers. The first block
of each stream then starts a frame. The source stream samples the
registers, and the reconstruction stream takes them from it, waiting if
its first row comes first.

Memory test
~~~~~~~~~~~

A block that waits at a frame start counts as idle for the memory test and
for ``STATUS`` bit 0, because nothing of it has entered the engine. The
test can therefore start while such a block waits, and the block moves on
after the test, when the other stream reaches its frame start. Its port
stays closed meanwhile. A reconstructed block counts from its last row, so
one that waited through a test counts as reconstructed after it.

No lock-up
~~~~~~~~~~

The source stream waits only while the flag is set and the reconstruction
stream only while it is clear, so the two never wait for each other. A
waiting source block needs the reconstructed blocks of the previous frame
up to that frame's first block, and the results of blocks already in the
engine. A waiting reconstructed block needs only the source stream's next
frame start. An intra loop in which reconstructed block k follows result k
can always supply them, and so can one that takes result k + 1 only after
reconstructed block k, or one that waits for the results of a whole coding
unit, because a coding unit never crosses a frame. The memory test does
not wait for a waiting block. While a test is requested, the results must
be taken without waiting for the reconstruction port, in both revisions
(interface specification, Memory test).

This holds while both streams carry the same blocks with the same
flagged frame starts, as the interface specification requires, and while
the register values are inside their stated ranges. Outside them block
positions are undefined and a stream can stop until a core reset, which
clears both.

Registers
~~~~~~~~~

The width and height need no hand-over copy. The source stream's own
sampled width and height keep the frame's values until its next frame
start, and that start waits until the reconstruction stream has taken
them.

================================  ====  ===========================================================
Register                          Bits  Function
================================  ====  ===========================================================
``u_src_ingress.start_row``       6     ``START_CTU_ROW`` sampled at the source frame start
``u_src_ingress.frame_ahead``     1     hand-over flag
``u_rec_ingress.start_wait``      1     a first row waits for the source stream's frame start
================================  ====  ===========================================================

These eight flops are all that revision 1.2 adds. The ``ID`` register reads
``0x1BC00102`` (interface specification, Registers).

Clocks
------

========  ===========  =======  ========================================
Clock     Port         Period   Source
========  ===========  =======  ========================================
core_clk  ``clk``      943 ps   slice clock
ctl_clk   ``ctl_clk``  1886 ps  ``clk`` divided by two outside the block
========  ===========  =======  ========================================

The two clocks are synchronous, with rising ``ctl_clk`` edges aligned to
every other ``clk`` rising edge, and every path between them is timed.
There are no synchronizers and no clock groups. The integrator must keep
the skew between the ``clk`` and ``ctl_clk`` pins within 20 ps. The
constraints add those 20 ps to the setup and hold uncertainty of the paths
between the two clocks, so a register path across the domains keeps its
margin when the pins arrive apart.

Both trees are built from their own pins and balanced against each other.
The SRAM clock pins join the register tree after it is built, each through
a buffer of its own, and are clocked ahead of the flops (SRAM clock lead,
below). Clock gates
(the kit's ICG, test enable from ``scan_en``) switch each lane, the SAD
check, the palette classifier and the memory-test controller.

The trees must meet these targets at the slow corner with extracted
parasitics. Arrival is the late arrival of the rising edge at a register's
clock pin. ``scripts/check_clocks.tcl`` holds the final clock report to
them.

===================================================  ==============
Target                                               Limit
===================================================  ==============
Insertion delay at any register or SRAM              400 ps
Spread of arrivals over the flops of one clock       94 ps
Lead of the latest SRAM on the core clock flops      at least 0 ps
Lead of the earliest SRAM on the core clock flops    at most 160 ps
``ctl_clk`` against ``core_clk`` at crossings        15 ps
===================================================  ==============

A lead is counted from the mean arrival over the core clock flops. The
crossing figure compares the two clocks' mean arrivals over the registers
of the paths between them.

Every SRAM must take its clock from a net of the register tree, which
feeds no clock gate, because extra load on a net above the gates delays
every gate below it. ``scripts/check_clock_taps.tcl`` holds the final
database to this rule.

The spread is a tenth of the core period. It limits the hold buffers that
the tree adds, because the port budgets and the sign-off's port skew limit
bound only the port registers.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM views need 50 ps of setup and 50 ps of hold at every input, and
give read data 218 ps after the clock, at every corner. The wrappers'
registers drive the inputs with no logic between, so an input path is a
flop's clock-to-output and its wire, about 40 ps at the fast corner and
up to about 260 ps at the slow one. With the SRAM clocked at the same time
as those registers, each input misses hold by about 25 ps at the fast
corner (50 ps of hold and 8 ps of uncertainty against 40 ps of path). In
the first two passes, which clocked the SRAMs that way, hold repair added
about 5,500 buffers, with up to five on one SRAM input.

An SRAM clocked a lead L ahead of its wrappers' registers gains L of hold
slack at its inputs and gives L to its read paths, which are among the
longest in the block, while its input paths lose L of setup slack, of
which they have over 600 ps. The tree stage therefore moves each SRAM's
clock buffer up the register tree, one level at a time, until its inputs
show 20 ps of hold slack at the fast corner on placement estimates. The
20 ps cover the loss from estimates to extracted wires. Each move saves a
tree stage but lengthens the wire to the SRAM, so the slack does not grow
with every level. An SRAM that never reaches the margin goes back to the
level where its slack was best, and no SRAM is taken onto the root nets,
whose extra wire would delay every flop.

The lower end of the window keeps every SRAM ahead of the core clock
flops, which the first two passes missed by 16 ps. The upper end keeps
the read paths clear of hold at the slow corner, where the lead is
largest. Read data leave the SRAM at least 196 ps after its clock (218 ps
less the 10% early derate of the SRAM views), and 8 ps of uncertainty and
about 18 ps of on-chip variation on the clock leave 170 ps, plus the read
path's own delay, against the lead and the capturing flop's lateness. The
input setup slack (over 600 ps) limits the lead far less.

The window counts from the mean over all core clock flops, not from each
SRAM's own wrapper registers, so it holds the plan but does not by itself
prove hold at an SRAM. The sign-off's hold check at every corner does.

A moved buffer stands beside the tap's nearest sink, so its wire to the
SRAM can be over 100 um long. Into the SRAM's 25 fF clock pin such a wire
gives up to 180 ps of slew at the slow corner after routing. The ECO stage
therefore drives every clock pin over 55 ps at SS by a chain of
``BUFx12f`` repeaters, one for every 35 um of distance from its driver,
the first next to the pin.

Test
----

Every flop becomes a scan flop, so every reset in the RTL is synchronous.
There are 16 chains, stitched by placement: 15 on ``core_clk`` and chain 15
on ``ctl_clk``. Once the clock tree is built, each chain is put in a new
order in which the flops of one leaf buffer follow each other, so that
few shift paths join flops on different leaves and need hold buffers. ``scan_out`` is driven low until the chains are stitched.

``test_mode`` selects the macros' test bypass. With ``test_mode`` at 1 the
macros are neither enabled nor written, and each wrapper returns its
registered write data as read data, so scan capture sees no unknown value
from a macro.

The memory test runs March C- on all 12 macros in parallel at the core
clock: ``w0``, up ``(r0, w1)``, up ``(r1, w0)``, down ``(r0, w1)``, down
``(r1, w0)``, ``r0``, with all-0 and all-1 words. It is started by the
``mbist_start`` pin or the ``MBIST_CTRL`` register. A start waits until
the engine is idle, and the ports accept no new block from the start
request until the test ends. A request is made at the edge that first
samples ``mbist_start`` at 1, or at the edge at which the response of the
``MBIST_CTRL`` write is presented. A block whose first beat or row is
taken up to two edges after that still enters the engine. The test takes
``10 * 256`` macro access cycles and at most 16 cycles more from its start
to ``mbist_done``. When it ends, the map is cleared because the macros
then hold test patterns, ``mbist_done`` rises and ``mbist_fail`` gives the
result. The per-macro result is in register ``MBIST_RESULT``.

RTL freeze
----------

The RTL is frozen. The first full pass through the flow and the sign-off
called for no change to it, so the freeze holds the RTL of the first
sign-off. A later RTL change needs a reason from a report, a review or a
failing test, written in its commit message. Revision 1.2 changes the
function (Frame geometry) as an ECO on the released database. Its RTL is
a patch in ``eco/`` that the build applies to a copy, so the released RTL
stays as it is.

Floorplan
---------

The core is landscape, 1.4 wide to 1 high, sized for 53% utilization from
the first synthesis. The outline was fixed at RTL freeze: the die is
229.824 x 164.160 um and the core 225.504 x 159.840 um, 2.16 um inside it.
The floorplan check holds a placed design to this outline. The macros are not rotated, because their M4 power
stripes and their pins, all on the west edge, follow the M4 direction.
Mirrored (MY) macros face their unmirrored neighbours across a channel.

From west to east:

1. West band. Source and vector pins, ``src_ingress``, ``palette``,
   ``sig_gen`` and ``vec_egress``.
2. Signature tables along the north edge, as two facing pairs: ``S0`` (MY)
   and ``S1`` with the ``rm`` read channel between them, then ``S2`` (MY)
   and ``S3`` with the ``cm`` read channel.
3. Match array under the tables, the lanes in a row.
4. Luma banks east of the tables, two rows of four as facing pairs, with
   ``luma_arb`` and the wrappers' registers in their channels, and
   ``sad_check`` between them and the match array.
5. East band. Reconstruction pins, ``rec_ingress``, ``sig_update`` and
   ``recon_map``.

``axil_regs`` and ``mbist`` are in the south band with the AXI4-Lite pins.
Clock, reset and test pins are on the north edge between the macro pairs.
Signals route on M1 to M7, and M8 and M9 carry power only.

Spare cells (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds clusters of spare cells to revision 1.2's final layout,
so that a fix found after the masks are made can be wired from them by a
change of the metal and via layers alone. Every spare input is tied low and
every spare output is open, so the spares change no function, and the RTL,
the bench and the ``ID`` value are those of revision 1.2.

Each cluster holds the same 22 cells. The mix covers what a metal-only
change usually needs: inversion and buffering, two-input NAND and NOR, one
AOI and one OAI (an AOI22 with one pair tied makes an AOI21, and with its
inputs paired it makes a 2:1 multiplexer with an inverted output), an
XNOR for compares, and a scan flop.

==========  =====  ==========  ================================================
Cell        Count  Width (um)  Use
==========  =====  ==========  ================================================
SDFHx1      1      1.350       a register, on a chain by metal alone
XNOR2xp5    1      0.486       bit compares
AOI22xp5    2      0.324       AND-OR terms, multiplexers
OAI22xp5    2      0.324       OR-AND terms
BUFx2       2      0.270       a longer wire, a hold delay
INVx2       4      0.216       inversions
NAND2xp5    4      0.216       two-input terms
NOR2xp33    4      0.216       two-input terms
TIEHIx1     1      0.162       the high tie net
TIELOx1     1      0.162       the low tie net
==========  =====  ==========  ================================================

A cluster takes 6.588 um of row and 1.779 um2. Every spare is LVT, the
flavour of the design's flops. The south band holds the ``core_clk``
registers of ``sig_gen`` beside the ``ctl_clk`` registers of
``axil_regs``, so a fix there may sit on either clock, and the core
clock's paths keep only a few ps of setup slack. No spare is SLVT.

Tie-offs
^^^^^^^^

Each input is tied to the value in which its cell leaks less, by the
kit's SS Liberty in both flavours. The cluster's TIEHIx1 drives
``spare_<cluster>_tie_high`` to the inputs of the NOR2xp33 and BUFx2 cells
(LVT leakage 1.53 against 2.34, and 11.1 against 14.7, in the Liberty's
units, pW). Its TIELOx1 drives ``spare_<cluster>_tie_low`` to every other
input, among them the flop's ``D``, ``SI``, ``SE`` and ``CLK``. The flop's
clock is tied low although a high clock leaks about a sixth less, because a
low clock keeps it out of every clock tree and shows an unused flop at a
glance. Every output is left
open. A fix cuts the pins that it uses off the tie nets and wires them,
and either tie net gives it a constant. To
use the flop, connect ``CLK`` to the nearest leaf net of its domain's clock
tree (``eco_clock.txt`` and the clock report name the leaves), and put it
on a chain by wiring ``SI`` from a flop of that chain, ``SE`` to the chain's
scan enable and its ``QN`` to the next flop's ``SI``. Note that a spare flop
added to a chain changes the chain length in the scan report, which the
scan shift check then reads.

Spare gates and tie cells are marked dont_touch in the database, so that
repair leaves them alone. The spare flops are not, because the clock tree
builder stops on a dont_touch flop.

Placement
^^^^^^^^^

A grid of 10 by 7 cells is laid over the core (22.55 by 22.83 um), with a
cluster at the centre of each. A centre that falls in an SRAM halo moves
to the nearest free point along its row or column, which puts it in a macro
channel or beside the macro. One more cluster stands at the centroid of the
control cells in each grid cell that holds at least 40 cells of
``axil_regs``, ``mbist``, ``search_ctl``, ``rec_ingress``, ``src_ingress``
or ``vec_egress``. That gives 70 grid clusters and 22 control clusters, 92
in all (``c000`` to ``c091``). The cells of a cluster go on the free sites
nearest its centre, widest first, within 6 um of it, and where no site is
free the search doubles its reach up to the grid pitch. A site is taken
only where no M2 shape of the cell (the flop's ``SE`` pin and its inner
wiring) comes within the M2 spacing of revision 1.2's wires and via pads,
and each pin of the cell has a free stretch of an M2 track over its M1
shape, so that the tie nets can reach every pin now and a later change can
reach it again. The flop, 1.35 um wide with M2 inside, is the cell that
most often goes beyond 6 um: in release 1.3, 20 of the 92 flops stand more
than 6 um from the centroid of their cluster's other cells, 9 more than
12 um, and the farthest 27.0 um (``c064``). Every other spare stands within
3.1 um of its cluster's centroid. The
fillers under the spares are taken out, and the rows are filled again
around them.

Clusters stay out of the SRAM halos, each macro's box grown by 2 um:

======  ==============  =======  =======  =======  =======
Macro   Instance        x0 (um)  y0 (um)  x1 (um)  y1 (um)
======  ==============  =======  =======  =======  =======
S0      ``u_table_0``    29.914   76.000   50.634  164.000
S1      ``u_table_1``    58.210   76.000   78.930  164.000
S2      ``u_table_2``    81.376   76.000  102.096  164.000
S3      ``u_table_3``   109.672   76.000  130.392  164.000
L0      ``u_bank_0``    132.892  118.000  145.252  164.000
L1      ``u_bank_1``    149.038  118.000  161.398  164.000
L2      ``u_bank_2``    163.888  118.000  176.248  164.000
L3      ``u_bank_3``    180.034  118.000  192.394  164.000
L4      ``u_bank_4``    132.892   55.984  145.252  101.984
L5      ``u_bank_5``    149.038   55.984  161.398  101.984
L6      ``u_bank_6``    163.888   55.984  176.248  101.984
L7      ``u_bank_7``    180.034   55.984  192.394  101.984
======  ==============  =======  =======  =======  =======

Every placed standard cell must lie within 17 um of a cluster centre (the
centroid of its cells), measured in a straight line. Cells in the narrow
macro channels, the gaps between two macros within the height that both
span, must lie within 19 um, because the gaps between ``L1`` and ``L2``,
between ``L5`` and ``L6`` and east of ``S3`` leave only 2.5 um outside the
halos, where no cluster fits. The floorplan check measures both. Note that
a wire runs farther than the straight line: measured as Manhattan distance
the largest is about 25.6 um.

Size
^^^^

The 92 clusters hold 2,024 cells of 163.6 um2, 1.6% of revision 1.2's
10,239.7 um2 of standard cells (taps and fill aside). Their leakage is
about 9 uW at the slow corner (OpenSTA on the placed ECO database, with its
default state probabilities), against revision 1.2's 75.4 mW of total power
on the power virus. The spares are named ``spare_<cluster>_<kind>_<index>`` (for
example ``spare_c004_nor2_3``), and every count of cells in the run records
gives them apart from the design's cells.

Worked case
^^^^^^^^^^^

The first fix planned on the spares of release 1.3 adds the range check
of ``FRAME_SIZE`` and ``FRAME_START`` to revision 1.2's netlist by metal
changes alone. A write whose values fall outside the registers' ranges
(interface specification, Registers) is answered with ``SLVERR``
(``2'b10``) and changes neither register. Every existing cell stays, and
the new logic is built from the spares near ``u_axil_regs`` in the south
band. This subsection shows how you check that release 1.3 can carry it.
The fix itself is not in the RTL or in any database.

The check works on the register values after the write's bytes are merged
by ``wstrb``, so a partial write keeps the bytes that it does not write:

* ``WIDTH_CTUS`` must lie in 1 to 64 after a write to ``FRAME_SIZE``,
* ``HEIGHT_BLOCKS`` must lie in 1 to 511 after a write to ``FRAME_SIZE``,
* ``8 * START_CTU_ROW`` must be below ``HEIGHT_BLOCKS`` after a write to
  either register. A write to ``FRAME_SIZE`` compares the merged height
  with the current start row, and a write to ``FRAME_START`` the merged
  start row with the current height. A height of 0 fails this compare
  too.

The fix takes its inputs from nets that revision 1.2 already has. The
netlist merges each written byte with the register through the register's
own load enable, so the fix merges the same way, with those enables as
selects. On an error it clears the four load enables and one factor of
the address decode behind ``write_resp``, which turns the response into
``SLVERR`` for both the response slot and ``s_axil_bresp``.

=========================  ===================================================  ==========================================================
Port                       Existing nets                                        What they carry
=========================  ===================================================  ==========================================================
``strobe0_load``           ``_000461_``                                         ``write_now`` and ``wstrb[0]``
``size_select``            ``_000490_``                                         write address is ``FRAME_SIZE``
``start_terms[2:0]``       ``_000561_``, ``_000562_``, ``_000518_``             factors of the write address decode for ``FRAME_START``
``start_load``             ``_000563_``                                         load enable of ``START_CTU_ROW``
``height_load``            ``_000528_``                                         load enable of ``HEIGHT_BLOCKS[7:0]``
``height_top_load``        ``_000715_``                                         load enable of ``HEIGHT_BLOCKS[8]``
``address_listed``         ``_000737_``                                         factor of the listed-address decode behind ``write_resp``
``data_*``, ``*_data_n``   22 nets of the write data multiplexer                write data bits 0 to 6 and 16 to 24, ``w_count != 0``
``width_n``, ``height_n``  QN of ``cfg[21:15]`` and ``cfg[14:6]``               current ``WIDTH_CTUS`` and ``HEIGHT_BLOCKS``
``start_row_tap``          buffers after ``cfg[5:0]``                           current ``START_CTU_ROW``
=========================  ===================================================  ==========================================================

Each output replaces the net of the same name without ``_gated`` at the
loads listed in ``eco/spares_fix_case.txt``: 8 loads of ``_000461_``, 3 of
``_000563_``, 3 of ``_000528_``, 2 of ``_000715_`` and 2 of ``_000737_``.
``_000461_`` keeps its load in the ``FRAME_START`` decode, to avoid a loop
through ``start_load``, and its load in the ``mbist_req`` decode. The
start row is taken after the buffers of ``cfg[5:0]``, because their QN
nets also drive ``ctl_clk`` to ``core_clk`` paths with only 15 to 57 ps
of setup slack at SS. The file lists every net and pin with the
database's escaped names. It was written by hand from a trace of the
write path in the hand-off netlist.

Mapped count
""""""""""""

``make spares-fix-case`` maps ``eco/spares_fix_case.sv`` with Yosys and
the ABC script ``strash; if -g; dch; amap; topo`` onto a Liberty that it
filters from the kit's LVT SS files to the ten cells of the mix. It then
proves the mapped netlist equal to the module, and simulates the hand-off
netlist with the fix spliced in against a model of the check (8192 random
states, 532 writes to the two registers, 378 of them with an error).

=============  =====  ===============
Kind           Cells  Clusters needed
=============  =====  ===============
``AOI22xp5``   14     7
``INVx2``      24     6
``NAND2xp5``   13     4
``NOR2xp33``   26     7
``OAI22xp5``   9      5
Total          86     7
=============  =====  ===============

The fix needs neither flops, ties, buffers nor ``XNOR2xp5``.

Reach
"""""

A spare cluster stands near the centre of every cell of the 22.6 by
22.8 um grid (Placement above). The 71 tapped pins lie in a box from
(144.3, 2.8) to (173.0, 13.9) um, inside the south band's first row of grid
cells. The clusters of that row lie within half a pitch of the box, and
those of the next row up within one and a half, apart from the first row's
clusters west and east of the box (``c005`` and ``c008``, about 18 and 21 um).
The reach is therefore one and a half pitches, 36 um, measured as Manhattan distance from a cluster's
centre to the box. It takes 9 of the 92 clusters (``make spares-fix-case``, step ``spares_fix_reach``):

=======  ===============  =============  ======
Cluster  Centre (um)      Distance (um)  Flavor
=======  ===============  =============  ======
c006     148.7, 13.1      0.0            LVT
c007     170.9, 13.6      0.0            LVT
c082     151.6, 5.8       0.0            LVT
c083     171.7, 8.6       0.0            LVT
c005     126.2, 13.6      18.1           LVT
c008     193.6, 13.5      20.6           LVT
c016     148.6, 36.3      22.3           LVT
c017     171.0, 36.4      22.5           LVT
c084     197.5, 14.0      24.6           LVT
=======  ===============  =============  ======

=============  ======  ========  ======
Kind           Mapped  In reach  Result
=============  ======  ========  ======
``AOI22xp5``   14      18        PASS
``INVx2``      24      36        PASS
``NAND2xp5``   13      36        PASS
``NOR2xp33``   26      36        PASS
``OAI22xp5``   9       18        PASS
=============  ======  ========  ======

Timing
""""""

The check then places each mapped cell, from the inputs on, on the free
spare of its kind in reach nearest its inputs and the loads it drives.
The 86 cells take spares of 8 of the 9 clusters (c005, c006, c007, c008,
c016, c017, c082 and c083), and every net is measured as the half
perimeter of its pins' box. The wires have the platform's signal values
of ``set_wire_rc`` (0.0323 kohm/um and 0.173 fF/um). A new wire is
driven by the tap's existing driver for an input and by its spare for an
output, with the output resistance and pin capacitance of the SS Liberty
tables, and its delay is the
Elmore delay to its pins. Slacks are setup slacks at SS on revision 1.2's
``8_geometry.odb`` with ``8_geometry.spef``, read as ``flow/corners.tcl``
reads the libraries. All figures come from ``make spares-fix-case``,
steps ``spares_fix_taps``, ``spares_fix_assign`` and ``spares_fix_logic``.

=============================================  ==================================================================
Figure                                         Value
=============================================  ==================================================================
Longest new wire                               53.7 um, ``height_load`` from ``_065274_/Y``
Its delay at SS                                49.5 ps
Slack of the paths through ``_065274_/Y``      1353.3 ps
Tightest tapped net                            QN of ``cfg[14]``, 541.7 ps, of which the new load takes 12.2 ps
Budget of the joined paths                     1316.5 ps, from the latest tap arrival to the earliest required time
Nets inside the fix                            81, 24.7 um long on average
Joined paths through the fix                   427.1 ps of setup slack
=============================================  ==================================================================

The last figure times the mapped fix on its own with OpenSTA, each input
arriving as its tap does plus its new wire, each output required as its
earliest moved load and loaded with its wire, and each net loaded with
its measured wire. It is the figure with the least margin. With every net
inside the fix 30 um long (``make spares-fix-case
SPARES_FIX_INTERNAL_UM=30``) the joined paths keep 208.1 ps, and at 60 um
they miss by 646.5 ps, so the fix's cells must be taken from neighbouring
clusters, as the assignment takes them, or long nets must be repeated with
the ``BUFx2`` spares.

These figures are estimates. The runs give about 41 ps of slack for each
um added to the mean inner net, so the 427.1 ps covers about 10 um of
routing beyond the half perimeter of each net. No detour factor is
applied, the wires take the platform's mean signal values (M2 alone has
0.0462 kohm/um), and the fix's own delay of about 0.9 ns takes no OCV
derate. The fix job must route the fix and time
it in its own sign-off, and shorten its chains or buffer long nets where
that sign-off asks. Note also that bit 3 of the start row is taken after
an isolation buffer whose only load leads to ``u_src_ingress.start_row[3]``,
a ``core_clk`` register, so that tap joins a ``ctl_clk`` to ``core_clk``
path, which the fix job must time with the rest.

The check fails when a kind is short, a net or pin is missing, or a slack
would turn negative. ``make spares-fix-case-fault`` shows it failing on a
spare list without ``NOR2xp33``, on a connection list that leaves one
load of ``_000461_`` behind, on a misspelt net, and on the fix with every
net inside it 60 um long.

Power
-----

The grid is built by ``flow/grid.tcl``. M5 straps over the macros reach
their M4 stripes. Each row of the table is one VDD strap and one VSS
strap a pitch.

=======  ===============  =========  ======  ===================================
Layer    Use              Width      Pitch   Share of the layer for each rail
=======  ===============  =========  ======  ===================================
M1, M2   cell rails       0.018 um   row     --
M5       straps           0.12 um    5.4 um  2%
M6       straps           0.288 um   5.4 um  5%
M7       straps           0.544 um   5.4 um  10%
M8, M9   straps, power    1.8 um     5.6 um  32%
=======  ===============  =========  ======  ===================================

M8 and M9 were sized from the first full sign-off, where they carried four
fifths of a 4.85% drop at 1.6 um straps and a 12.48 um pitch. M8 and M9
have 0.4 ohm a square. A strap of 1.8 um stays below the width that needs
two cuts, and 1.0 um is the spacing that wide parallel straps need. The
derivation and the figures before and after are in ``runs/``.

Supply enters from one array of bumps at a 50 um pitch over the block,
with VDD and VSS alternating in a checkerboard. Each rail therefore has
one bump per 5,000 um2, and the nearest bump of the same rail is 71 um
away along the diagonal. The IR analysis feeds each rail only at the M9
strap points under its own bumps' landing pads. The pad size is a package
assumption, stated in the integration notes.

Static drop must stay within 3% of 0.63 V at 1.25 times the power-virus
power. Static drop is linear in load current, so the limit at the power
itself is 2.4%. Macro power is taken as 1.5 mW for each ``256x128`` and
0.6 mW for each ``256x32`` at full access.

Power-virus activity
~~~~~~~~~~~~~~~~~~~~

The power-virus run of the testbench (``+test=workload``) gives the
activity for the power and IR analysis. It sends text blocks back to back,
each of eight distinct random colors, and sends the reconstruction of every
block as soon as its vector is out, with ``vec_ready`` held high and
register accesses in the background. Each of the first eight beats of a block
brings in one new color, and the other pixels repeat colors already seen,
so the palette table writes on eight beats. The frame is four CTUs wide,
so that only its first CTU has no left CTU to search.

No stimulus keeps every unit busy in every cycle, because the pipeline
gives each unit only some of the cycles of a block. At the sustained
period of 116 cycles (Block period), with 8 lanes and text blocks, the
highest shares of cycles are:

=====================  ========================================  =========  =======
Unit                   Cycles that carry an access               Per block  Ceiling
=====================  ========================================  =========  =======
lane                   candidate columns of both passes          96         82.8%
signature table macro  first read of each column pair, writes    58         50.0%
luma bank              row writes, neighbour reads, SAD reads    18         15.5%
palette table clock    ingest beats                              16         13.8%
palette table write    ingest beats that bring a new color       8          6.9%
=====================  ========================================  =========  =======

A pass sends 55 columns to the lanes, and the last 48 of them complete a
candidate, so each lane scores 96 candidates a block. The seven fill
columns of a pass clock the lanes but complete no candidate. Whether a
candidate is valid decides only whether it enters the lane's best four,
not whether it is scored.

At 8 lanes both passes start on a row octet (rows ``Y - 8`` and ``Y``),
so the 15 ``rm`` rows and the 8 ``cm`` rows of a column pair lie in its
first two octets, which the first read of the pair returns. The second read cycle of each pair enables no
macro. Each table macro is therefore read in 28 cycles a pass, 56 a block,
and written in the 2 cycles of the block's update.

The eight reconstructed rows of a block write two banks each (16
accesses), the updater's eight neighbour reads take four banks each (32),
and the SAD check reads 32 rows of two banks, or of three when the
survivor's column is not a multiple of 4 (at most 96). A block thus makes
at most 144 bank accesses, 18 a bank. This ceiling holds for the mean over
the eight banks. One bank can pass it while the survivors of many blocks
lie over its columns, but the other banks then lose as many accesses.
Survivors at random columns are aligned one time in four, so the mean
reaches about 136 of the 144 accesses.

The palette table's clock gate opens only on the 16 ingest beats of a
block. A text block has at most eight colors, and every beat that writes
the table brings at least one new color, so at most 8 of its beats write.

The shares are measured over the window of the block period measurement,
from the 17th vector to the last. There, the power-virus run must bring
each lane, each table macro, both palette figures and the mean of the
banks to at least 90% of the ceiling. A share above 1.01 times its
ceiling means that the probe or the derivation is wrong, and fails too.
The testbench may not reach inside the design, so ``make virus-activity``
measures the shares in a build of its own, with a probe bound into the
design (``tb/activity_probe.sv``).
