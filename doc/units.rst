tonatiuh-ibc units
==================

This is the internal structure of ``tonatiuh_ibc``: its units, the
signals between them and the timing that each unit promises to the next.
You need it to change a unit or to read a timing report. The shared types
are in ``rtl/tonatiuh_pkg.sv``.

Units
-----

===============  ===================================================================================================================================
Unit             Contents
===============  ===================================================================================================================================
``src_ingress``  source port registers, skid buffer of two beats, source block position and frame parity
``palette``      8-entry color table, four pixels a cycle, text or graphics class
``sig_gen``      two source luma buffers, row and column means of the source luma
``search_ctl``   search sequencing, map copy, candidate validity, table read addresses and read alignment, table write forwarding, slot use
``match_array``  ``LANES`` instances of ``lane``, best-four merge (``best_merge``)
``lane``         column-mean window, 16 absolute differences, own best four
``sad_check``    survivor SADs against the source luma, winner
``vec_egress``   result buffer of two entries and the output register, result count
``rec_ingress``  reconstruction port registers, skid buffer of two rows, position and parity, slot retag, block row buffer, bank writes, block count
``sig_update``   neighbour reads, tile sums and means, table writes, map set
``luma_arb``     bank arbitration between reconstruction writes, updater reads and SAD reads
``recon_map``    slot tags and map bits
``axil_regs``    AXI4-Lite slave and registers on ``ctl_clk``
``mbist``        March C- controller for all 12 macros
``ram_256x32``   ``fakeram7_256x32`` with input registers, memory-test multiplexer and test bypass
``ram_256x128``  ``fakeram_256x128`` with the same
``clock_gate``   the kit's ICG with test enable
``reset_pipe``   two-stage registered reset, active high out
===============  ===================================================================================================================================

Resets and clock gates
----------------------

``reset_pipe`` registers ``rst_n`` and ``ctl_rst_n`` at the port and gives
``rst`` (core) and ``ctl_rst`` (control), active high and synchronous, two
edges after the port. Every unit resets synchronously with them.

``clock_gate`` has ports ``clk``, ``enable``, ``test_enable`` and
``gated_clk``. Every instance's ``enable`` is ORed with its domain's reset,
and ``test_enable`` is ``scan_en``. Gates switch each lane, ``sad_check``,
``palette`` and ``mbist``.

Memory wrappers
---------------

Both wrappers have the same ports, with ``W`` = 32 or 128:

==================  ===  ===============================================
Port                Dir  Function
==================  ===  ===============================================
``clk``             in   core clock
``test_mode``       in   macro bypass
``ce``              in   functional access
``we``              in   functional write
``addr[7:0]``       in   functional address
``wdata[W-1:0]``    in   functional write data
``rdata[W-1:0]``    out  read data
``bist_sel``        in   the memory test owns the macro
``bist_ce``         in   test access
``bist_we``         in   test write
``bist_addr[7:0]``  in   test address
``bist_wdata``      in   test write data, one bit copied across the word
==================  ===  ===============================================

The selected request is captured in the wrapper's input registers at edge
``e``, the macro is accessed at edge ``e + 1``, and ``rdata`` holds the read
word in the cycle that ends at edge ``e + 2``. A write presented at edge
``e`` is visible to a read presented at edge ``e + 1``. With ``test_mode`` at
1 the macro's ``ce_in`` is 0 and ``rdata`` is the registered write data.

Source path
-----------

``src_ingress`` to ``palette`` and ``sig_gen``. A beat moves at an edge with
``ing_valid`` and ``ing_ready`` both 1.

=============  =============  ================================================
Signal         Width          Meaning
=============  =============  ================================================
``ing_valid``  1              a beat is offered
``ing_ready``  1              ``sig_gen`` has a free buffer (from ``sig_gen``)
``ing_data``   96             the beat, as at the port
``ing_beat``   4              beat index in the block
``ing_pos``    ``blk_pos_t``  block position and frame parity
=============  =============  ================================================

A beat accepted at the port at edge ``t`` can move at edge ``t + 1``.
``src_ingress`` also gives ``ingress_idle`` to ``sig_gen``, which forms
``src_idle`` from it.

``palette`` gives ``pal_text`` with ``pal_valid`` for one cycle, in the
cycle after the edge at which beat 15 moved.

``sig_gen`` to ``search_ctl``:

=============  =============  ============================================================================
Signal         Width          Meaning
=============  =============  ============================================================================
``blk_valid``  1              a block is ready to search
``blk_ready``  1              ``search_ctl`` takes it (from ``search_ctl``)
``blk_sig``    128            ``r(i)`` in bits ``8i + 7 : 8i``, ``c(j)`` in bits ``64 + 8j + 7 : 64 + 8j``
``blk_text``   1              class
``blk_pos``    ``blk_pos_t``  position
``blk_buf``    1              source buffer that holds the block's luma
=============  =============  ============================================================================

For a block whose last beat is accepted at the port at edge ``tS``,
``blk_valid`` is first sampled 1 at edge ``tS + 3``. An idle
``search_ctl`` that takes a block at edge ``e`` presents its first table
read, and captures its map copy, at edge ``e + 2``. Together these make
``D`` = 5.

``sad_check`` reads the source luma combinationally: it drives
``src_buf_sel`` and ``src_row[2:0]`` and gets ``src_luma[63:0]`` (pixel
``k`` in bits ``8k + 7 : 8k``) in the same cycle. It frees a buffer with a
one-cycle ``buf_release`` and ``buf_release_idx``.

``sad_check`` to ``vec_egress``: ``res_valid``, ``res_ready`` and
``res_data`` (``result_t``). ``vec_egress`` counts results sent
(``vec_count[31:0]``).

Search and tables
-----------------

``search_ctl`` aligns the table words into columns and hands each column
to ``match_array`` on ``column_*``: ``LANES + 7`` bytes of ``rm``,
``LANES`` bytes of ``cm``, the column's offset, pass and class, and the
validity of each lane's candidate from the map copy. The lanes clear their
lists at the first candidate column of pass 0 and keep them across both
passes. Reads of row octets that no lane uses are left out. The merge takes
four cycles and sends the survivors to ``sad_check`` on ``survivor_*``.
A text search takes ``114 + 2u`` cycles and a graphics search 58, with 2
cycles between searches.

``search_ctl`` drives the functional side of the four table wrappers:
``tbl_ce[3:0]``, ``tbl_we[3:0]``, ``tbl_addr[31:0]`` (macro ``i`` in bits
``8i + 7 : 8i``), ``tbl_wdata[511:0]`` and ``tbl_rdata[511:0]`` (macro ``i``
in bits ``128i + 127 : 128i``). Index ``i`` is the macro ``S0`` to ``S3``.

``sig_update`` sends table writes to ``search_ctl``: ``tw_valid`` is 1 for
exactly two consecutive cycles per update (edges ``tR + 16`` and ``tR + 17``), with ``tw_addr[31:0]`` and
``tw_data[511:0]`` laid out as above, one word per macro each cycle.
``search_ctl`` passes them to the wrappers in the same cycle and stalls its
own reads.

``recon_map`` gives ``map_bits[127:0]`` (slot ``s``, block ``blk_y * 8 +
blk_x`` at bit ``64 s + blk_y * 8 + blk_x``) and ``map_tag[1:0]``
(``slot_tag_t``).

``search_ctl`` gives ``slot_busy[1:0]``. Bit ``s`` is 1 when slot ``s``'s
tag is valid and equals the current CTU, or the left CTU, of a block that
is offered on ``blk_valid``, being searched, or in ``sad_check`` until its
result has gone to ``vec_egress`` (``sad_check`` reports that CTU on
``sad_ctu``). It is a function of the present cycle's state, so that a slot is never retagged
in the cycle in which a search that uses it takes its map copy.

SAD reads of the luma banks
---------------------------

``sad_check`` requests one 8-pixel row at a time from ``luma_arb``:

==============  =====  =======================================================================
Signal          Width  Meaning
==============  =====  =======================================================================
``sad_req``     1      a row read is requested
``sad_x``       7      window column of the row's left pixel
``sad_y``       6      window row
``sad_gnt``     1      the request is taken at this edge (from ``luma_arb``)
``sad_rvalid``  1      read data valid (from ``luma_arb``)
``sad_rdata``   64     pixel ``k`` (window column ``(x + k) mod 128``) in bits ``8k + 7 : 8k``
==============  =====  =======================================================================

A request granted at edge ``g`` returns with ``sad_rvalid`` in the cycle
that ends at edge ``g + 3``. Requests return in order.

Reconstruction path
-------------------

``rec_ingress``, ``sig_update``, ``luma_arb`` and ``recon_map`` together
drive the eight bank wrappers (``bank_ce[7:0]``, ``bank_we[7:0]``,
``bank_addr[63:0]``, ``bank_wdata[255:0]``, ``bank_rdata[255:0]``, bank
``j`` in the ``j``-th slice). For a block whose last row is accepted at the
port at edge ``tR``, the table writes are presented at or before edge
``tR + 18`` and the map bit is set at edge ``tR + 18`` (``U`` = 18). An
assertion in ``sig_update`` checks that ``U`` never exceeds 24.

A slot is retagged only in a cycle in which ``slot_busy`` for it is 0 and
no update is running. The block's CTU is known only from its first row, so
that row waits in the skid buffer for the retag. ``rec_ingress`` hands the
rows to ``luma_arb`` on ``wr_*`` and the finished block to ``sig_update`` on
``block_done``, ``block_index`` and ``row_buffer``. ``sig_update`` tells it
when a row must wait on ``upd_busy`` and ``upd_hold``, and sets map bits on
``map_set``. ``rec_ingress`` counts accepted blocks
(``rec_count[31:0]``).

Geometry hand-over (revision 1.2)
---------------------------------

In revision 1.2 ``src_ingress`` samples ``cfg`` at its frame start and
hands the sampled geometry to ``rec_ingress``, which no longer samples the
width and height (specification, Frame geometry).

==================  ===============  =============================================================================
Signal              Width            Meaning
==================  ===============  =============================================================================
``geometry``        ``frame_cfg_t``  the source stream's sampled width, height and start row (from ``src_ingress``)
``frame_ahead``     1                the hand-over flag, a register in ``src_ingress``
``frame_taken``     1                ``rec_ingress`` takes the geometry in this cycle, which clears the flag
``frame_parity``    1                the source stream's frame parity, to ``recon_map``
==================  ===============  =============================================================================

``src_ingress`` holds a head beat that starts a frame, with ``ing_valid``
at 0, while ``frame_ahead`` is 1. ``recon_map`` clears the valid bit of a
slot whose tag parity equals ``frame_parity`` while ``frame_ahead`` is 1,
unless the slot is retagged in that cycle. ``rec_ingress`` still compares
a frame's first row with its slot using ``cfg``'s start row, a compare
that never matches, and keeps the row from ``geometry``.

Memory test and idle
--------------------

``mbist`` raises ``mbist_hold`` from a request until the test ends.
``src_ingress`` and ``rec_ingress`` then accept no new block. The test
starts when ``src_idle`` (``src_ingress`` and ``sig_gen``: no block partly
accepted or held), ``search_idle`` (``search_ctl``, ``match_array`` and
``sad_check``: no block taken and no result held) and ``rec_idle``
(``rec_ingress`` and ``sig_update``: no block partly accepted and no update
running) are all 1. During the test ``bist_sel`` is 1 at every wrapper.
At the end ``mbist`` pulses ``map_clear`` for one cycle, which clears every
slot tag. ``mbist_done`` and ``mbist_fail`` fall when the test starts, after
the wait for idle, and ``STATUS[0]`` (engine busy) is the inverse of the
three idle flags together.

Control registers
-----------------

``axil_regs`` gives ``cfg`` (``frame_cfg_t``), registered on ``ctl_clk``,
to both ingress units, which sample it at a frame start. It gives
``mbist_req``, 1 for one ``ctl_clk`` cycle (two ``clk`` cycles) after a
write of 1 to ``MBIST_CTRL.START``, and ``mbist`` takes a rising edge of it
as a request. It reads ``vec_count``, ``rec_count``, the engine busy flag
and the memory-test status and result directly from the core domain.
These paths are timed as single-cycle paths between the synchronous
clocks.
