tonatiuh-ibc interface
======================

This is what you see at the ports and registers of ``tonatiuh_ibc``. It is
written so that a testbench can check the block from it alone. Function,
timing budgets and the visibility rule are in the specification
(``specification.rst``).

Conventions
-----------

All stream ports use valid/ready. A transfer happens at a rising clock edge
at which both valid and ready are 1. Once valid is 1 it stays 1, with the
same data, until the transfer, and the block does the same on its outputs.
The block's ready outputs come straight from registers. Every input is
registered at the boundary, except the ready inputs of the output channels
(``vec_ready``, ``s_axil_bready``, ``s_axil_rready``), each of which reaches
its output register's load enable through one gate.

Edges are counted on the clock of the port. Each reset input is
registered at the port, so a reset acts inside the block from the second
rising edge after the input is first sampled active, until the second
rising edge after it is first sampled inactive. Counted from the edge
``s`` that first samples the input active and the edge ``t`` that first
samples it inactive, the reset acts at edges ``s + 2`` to ``t + 1``, the
first cycle after it follows edge ``t + 1``, and the first transfer can
happen at edge ``t + 3``. "During a reset" means while it acts inside the
block, and "the first cycle after a reset" is the cycle that follows its
end. A transfer made in the two cycles before a reset acts is lost with
the rest of the domain's state.

Ports
-----

===============  ===  =====  =======  ===================================================================
Port             Dir  Width  Clock    Function
===============  ===  =====  =======  ===================================================================
``clk``          in   1      --       core clock, 943 ps
``ctl_clk``      in   1      --       control clock, 1886 ps, ``clk`` divided by two
``rst_n``        in   1      clk      core domain reset, active low, synchronous
``ctl_rst_n``    in   1      ctl_clk  control domain reset, active low, synchronous
``src_valid``    in   1      clk      source beat valid
``src_ready``    out  1      clk      source beat ready
``src_data``     in   96     clk      four source pixels
``src_sof``      in   1      clk      start of frame, on the first beat of a frame
``vec_valid``    out  1      clk      result valid
``vec_ready``    in   1      clk      result ready
``vec_data``     out  32     clk      result
``rec_valid``    in   1      clk      reconstructed row valid
``rec_ready``    out  1      clk      reconstructed row ready
``rec_data``     in   64     clk      eight reconstructed luma pixels
``rec_sof``      in   1      clk      start of frame, on the first row of a frame
``s_axil_aw*``   --   --     ctl_clk  write address: ``awvalid``, ``awready``, ``awaddr[11:0]``
``s_axil_w*``    --   --     ctl_clk  write data: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axil_b*``    --   --     ctl_clk  write response: ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axil_ar*``   --   --     ctl_clk  read address: ``arvalid``, ``arready``, ``araddr[11:0]``
``s_axil_r*``    --   --     ctl_clk  read data: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``test_mode``    in   1      clk      1 in scan test: macro bypass
``scan_en``      in   1      clk      scan shift enable, clock-gate test enable
``scan_in``      in   16     both     scan chain inputs (chain 15 on ``ctl_clk``)
``scan_out``     out  16     both     scan chain outputs, 0 until chains are stitched
``mbist_start``  in   1      clk      memory test request
``mbist_done``   out  1      clk      memory test ended
``mbist_fail``   out  1      clk      memory test found a fault
===============  ===  =====  =======  ===================================================================

The AXI4-Lite port has no ``awprot`` or ``arprot``.

Source port
-----------

A source block is 16 beats. Beat ``b`` carries row ``b >> 1``, pixel
columns ``4 * (b & 1)`` to ``4 * (b & 1) + 3``. Pixel ``k`` of a beat is in
``src_data[24k + 23 : 24k]``:

=================  =======
Bits of the pixel  Channel
=================  =======
7 to 0             Y
15 to 8            Cb
23 to 16           Cr
=================  =======

``src_sof`` is read only on the first beat of a block. When it is 1 there,
that block is the first block of a frame: CTU ``(0, START_CTU_ROW)``,
block index 0, and the source frame parity toggles. ``src_sof`` on any
other beat is ignored.

``src_ready`` is 0 during a core reset, while both source buffers are in
use, and, from a memory-test request until the test ends, at every block
boundary (a block already started is taken whole). In revision 1.2 it is
also 0 while a block that starts a frame waits for the reconstruction
stream to take the previous frame's geometry (specification, Frame
geometry). One or two beats of that block are taken before it falls. The
port has a skid buffer of two beats.

Vector port
-----------

One result leaves for every source block, in source order.

========  ================================================================
Bits      Field
========  ================================================================
7 to 0    ``dx``, two's complement, -48 to -1 (0 when not found)
15 to 8   ``dy``, two's complement, -8 to +7 at 8 lanes (0 when not found)
29 to 16  SAD, 0 to 16320
30        class, 1 for text, 0 for graphics
31        found, 1 when the block had at least one valid candidate
========  ================================================================

Each result transfers exactly once, whether ``vec_ready`` is held at 1,
toggled every cycle or held at 0 for a long time. ``vec_valid`` is 0 during
a core reset and in the first cycle after it.

Reconstruction port
-------------------

A reconstructed block is 8 rows, top row first. Pixel ``k`` (frame column
``X + k``) of a row is in ``rec_data[8k + 7 : 8k]``. Blocks come in the
order of the Function section of the specification, which is also the
order of the source blocks. ``rec_sof`` is read only on the first row of a
block and has the same meaning as ``src_sof``, for the reconstruction
stream.

``rec_ready`` is 0:

* during a core reset,
* while the skid buffer of two rows is full, which happens while the
  updater reads the previous block's neighbours (a burst is accepted at 8
  rows in 16 cycles),
* when the skid buffer is full because the first row of a block that
  retags its CTU slot waits there. That row waits while the previous
  block's update is still running, and while any source block between the
  signature step and the end of its SAD check has the slot's old CTU as
  its current or left CTU. The block's CTU is known only from its first
  row, so up to two rows are accepted before ``rec_ready`` falls,
* from a memory-test request until the test ends, at every block
  boundary,
* in revision 1.2, while the first row of a block that starts a frame
  waits for the source stream to start that frame (specification, Frame
  geometry). One or two rows are taken before it falls.

A block of the CTU that a slot already holds never waits for a search, so
late blocks of the left CTU are accepted while the next CTU is searched.
Only a block whose slot holds a valid tag of another CTU can wait, and
only while a block between the signature step and the end of its SAD check
has that old CTU, with the same frame parity, row and column, as its
current or left CTU. Within a frame that is a block of CTU ``n + 2``,
which would overwrite CTU ``n``, waiting for a block whose left CTU is
``n``. A slot with no valid tag, after a reset, a memory test or a drop at
a frame start (specification, Frame geometry), never makes a block wait.
The wait never depends on ``vec_ready`` for a later block, so the intra
loop cannot lock up through this rule.

Ordering and shared resources
-----------------------------

=================================================  ==================================================================================================
Requests that meet                                 Outcome
=================================================  ==================================================================================================
update write and search read on one table macro    the write goes first, the search stalls 1 cycle for each write cycle
reconstruction write and any other bank access     the write goes first
updater read and SAD read on one bank              the updater read goes first, the SAD read waits
reconstructed block B and a running search of S    S sees B by the visibility rule of the specification
new CTU in a slot and a search that uses it        the block waits, with ``rec_ready`` at 0, as above
memory-test request and traffic                    the test waits for the engine to be idle, then runs, then the map is cleared
``mbist_start`` and ``MBIST_CTRL.START`` together  one test runs
write to a frame register and a frame start        the source stream's frame start takes the registers' values at its edge
source and reconstruction frame starts             the n-th reconstruction frame takes the n-th source frame's geometry (revision 1.2)
a start while a test runs or waits                 ignored
memory-test request and a core reset               a request made up to the reset's edge ``t`` (Conventions) is lost, so make it again after the reset
memory-test request and the end of a test          ignored if made before the edge at which ``mbist_done`` rises
AXI4-Lite write and read at the same time          the write is performed first, so the read returns the new value
two AXI4-Lite writes                               performed in the order of their write addresses
=================================================  ==================================================================================================

After a memory test, no search sees a block that was reconstructed before
the test. A block counts as reconstructed at the edge at which its last
row is accepted.

Registers
---------

The registers are on ``ctl_clk`` and reached through AXI4-Lite at byte
addresses 0x000 to 0xFFF. Accesses are 32 bits wide. A write updates the
bytes whose ``wstrb`` bit is 1. Reads and writes to an address not listed
return ``SLVERR`` (``2'b10``) and read data 0, and change nothing. Writes to a
read-only register return ``OKAY`` and change nothing. Reserved bits read
0.

=======  ================  ======  ==========  =============================================================================================================================================================
Address  Register          Access  Reset       Fields
=======  ================  ======  ==========  =============================================================================================================================================================
0x000    ``ID``            RO      0x1BC00102  ``[31:16]`` block identifier ``0x1BC0``, ``[15:8]`` and ``[7:0]`` major and minor RTL revision
0x004    ``FRAME_SIZE``    RW      0x010E003C  ``[6:0]`` ``WIDTH_CTUS``, 1 to 64; ``[24:16]`` ``HEIGHT_BLOCKS``, block rows, 1 to 511
0x008    ``FRAME_START``   RW      0x00000000  ``[5:0]`` ``START_CTU_ROW``
0x00C    ``MBIST_CTRL``    WO      0x00000000  ``[0]`` ``START``: writing 1 requests a memory test; reads 0
0x010    ``STATUS``        RO      0x00000000  ``[0]`` engine busy, the negation of the memory test's idle condition, ``[1]`` memory test waiting or running, ``[2]`` ``mbist_done``, ``[3]`` ``mbist_fail``
0x014    ``MBIST_RESULT``  RO      0x00000000  ``[11:0]`` fail bit of each macro: ``[7:0]`` banks ``L0`` to ``L7``, ``[11:8]`` tables ``S0`` to ``S3``
0x018    ``VEC_COUNT``     RO      0x00000000  results sent since the last core reset, modulo 2^32
0x01C    ``REC_COUNT``     RO      0x00000000  reconstructed blocks accepted since the last core reset, modulo 2^32
0x020    ``CONFIG``        RO      LANES       ``[3:0]`` number of lanes
=======  ================  ======  ==========  =============================================================================================================================================================

``ID`` reads ``0x1BC00100`` in revision 1.1, whose RTL is that of release
1.0 (RTL revision 1.0), and ``0x1BC00102`` in revision 1.2. Firmware that
reads ``ID[15:0]`` at ``0x0102`` or above can change the frame geometry
without a reset. Below that it must follow the revision 1.1 rule.

The reset value of ``FRAME_SIZE`` is a 3840 x 2160 frame: 60 CTUs and 270
block rows. ``START_CTU_ROW`` must lie inside the frame, below
``HEIGHT_BLOCKS / 8`` rounded up. Values outside the stated ranges give
undefined block positions.

In revision 1.2 you can change ``FRAME_SIZE`` and ``FRAME_START`` at any
time, with no reset. The source stream samples them at its frame start,
and the reconstruction stream takes the same values from the source
stream (specification, Frame geometry). A change takes effect at the next
source frame start. A write whose response is presented (``bvalid`` at 1)
before the first beat of a frame is offered applies to that frame. One
whose address and data are accepted after the last beat of the frame's
first block does not, and applies to the first frame whose first beat is
offered after its response.
When you change both registers, write ``FRAME_START`` first if
``START_CTU_ROW`` falls and ``FRAME_SIZE`` first if it rises, so that a
frame that starts between the two writes still lies inside the ranges.

In revision 1.1 each stream samples ``FRAME_SIZE`` and ``FRAME_START`` at
its own frame start, so a change takes effect at the next frame of each
stream. The map's slot tags carry only the frame parity, so a tag that no
block replaces for two frame starts can match again. That cannot happen
while every frame is at least two CTUs wide and both streams carry every
frame. In revision 1.1 only, reset the core domain between the last block
of one geometry and the first block of the next when you change
``FRAME_SIZE`` or ``FRAME_START``, and write them only while no frame
start of either stream can fall between the write and the other stream's
frame start.

The read-only registers show the core domain's state and read their reset
value during a core reset. A control reset leaves them as they are
(specification, Resets).

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes write addresses, write data and read addresses each into
a skid buffer of two entries, in any order relative to one another. A write
is performed when an address and a data word are both held, and its
response leaves in the cycle after. Each request gets exactly one response,
whether ``bready`` and ``rready`` are held at 1, toggled every cycle or
held at 0. All ready outputs and ``bvalid`` and ``rvalid`` are 0 during a
control reset and in the first cycle after it.

Memory test
-----------

``mbist_start`` at 1 for one or more ``clk`` cycles requests a test, as
does writing 1 to ``MBIST_CTRL.START``. A rising edge of ``mbist_start``
requests one test, however long the pin stays at 1. The test starts when
the engine is idle: no source or reconstructed block partly accepted, no
block in the signature step, search or SAD check, and no update running.
A block counts as done once its result is in the vector port's buffer,
which holds the result presented and two more. A further result waits in
the SAD check and counts as busy. In revision
1.2 a block that waits at a frame start does not count as partly
accepted. It waits through the test, with its port closed, and ``STATUS``
bit 0 does not count it either.

From a test request until the test starts, take every result that the
vector port offers without waiting for the reconstruction port. The
request closes the reconstruction port at the next block boundary, so an
intra loop that takes result k + 1 only after reconstructed block k would
keep results in the engine, and the test and the loop would wait for each
other. This holds for both revisions. A result
waiting at the vector port does not delay it. ``mbist_done`` and
``STATUS[2]`` fall at the start and rise at the end, and ``mbist_fail``
then shows whether any macro failed. Both hold until the next start or a
core reset. With no fault the test ends within 3,000 cycles of its start.

Scan
----

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
200 MHz. In capture mode ``test_mode`` is 1, ``scan_en`` is 0 and the
clocks run at their functional periods.
