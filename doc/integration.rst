Integration notes
=================

``tonatiuh_ibc`` is the intra block copy search engine of one encoder
slice, a flat ASAP7 block of 229.824 x 164.160 um with 12 SRAM macros,
fed from the bumps above it. These notes are for the chip team that places
it. The function, ports and registers are in the specification and the
interface specification.

The figures below are those of release 1.2, the current release, and
each names its run: the fresh-clone run at commit 71f1d67
(``runs/023-rebuild-71f1d67.rst``) or run 12 of its ECO, signed off at
commit cb2e01b (``runs/020-geometry-eco.rst``). Release 1.2 keeps release
1.1's ports, pins, outline, placement and clock tree. Where no run record
gives release 1.2's figure, the notes give release 1.1's, from its
fresh-clone run at commit 3dec400 (``runs/015-rebuild-3dec400.rst``), and
say so. Every hand-off folder carries the figures of the run that made its
views in ``reports/``, and where the two differ the folder's reports hold.
Figures that rest on the SRAMs' typical-only models are marked as
estimates. The README gives every target against its result.

Clocks
------

===========  ========  =======  ==========================================================
Pin          Clock     Period   Drive
===========  ========  =======  ==========================================================
``clk``      core_clk  943 ps   slice clock
``ctl_clk``  ctl_clk   1886 ps  ``clk`` divided by two, rising edges aligned with every
                                other rising edge of ``clk``
===========  ========  =======  ==========================================================

The block times every path between the two clocks as synchronous, with no
synchronizer and no clock group. You must keep the skew between the
``clk`` and ``ctl_clk`` pins within 20 ps at every corner. The block's
constraints already count those 20 ps in the uncertainty of the paths
between the clocks (48 ps for setup and 28 ps for hold, against 28 ps and
8 ps inside one clock). Check the skew in chip-level timing with a path
from a ``clk`` register next to the pins to a ``ctl_clk`` register next to
the pins, or compare the two pins' arrival times.

Inside the block the two trees are built from their own pins and balanced
against each other, so you balance only the pins. The insertion delay
from each pin to its registers in release 1.1 (run 015) is:

======  ==================  ==================  =======================
Corner  ``clk``, mean       ``ctl_clk``, mean   Spread over the flops
======  ==================  ==================  =======================
SS      271.7 ps            284.9 ps            56.0 ps, 27.1 ps
TT      206.6 ps            219.9 ps            49.4 ps, 25.2 ps
FF      171.9 ps            183.7 ps            47.8 ps, 23.3 ps
======  ==================  ==================  =======================

These are the sign-off's propagated arrivals (``reports/clocks.txt``),
and release 1.2's folder holds its own. The flow's own report on release
1.2's database (``reports/clock_tree.txt``) gives late arrivals of at most
330.5 ps at SS (run 020), within the specification's 400 ps, and 7.9 ps
between the two clocks' means at the registers of the paths between them
(run 023, limit 15 ps). Release 1.1 gave 330.5 ps and 7.0 ps (run 015).

Resets
------

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain.
Both are active low and synchronous to their own clock, and each is
registered at its pin, so its timing budget is that of a data input. Hold
each one low for at least four cycles of its own clock. The two domains
can be reset apart.

Every ready output, and ``vec_valid``, ``s_axil_bvalid`` and
``s_axil_rvalid``, is 0 during its domain's reset and in the first cycle
after it. The first transfer on any port can therefore happen in the
second cycle after the reset ends, counted as in the interface
specification (Conventions).

After a core reset, each stream samples ``FRAME_SIZE`` and ``FRAME_START``
at its first block, so write them before you send that block. After a
control reset the registers hold their reset values (a 3840 x 2160 frame)
while the engine keeps the geometry that each stream sampled last, so
write them again before the next frame starts. In revision 1.1, when you
change the frame geometry, reset the core domain between the last block of
one geometry and the first block of the next (interface specification,
Registers). Revision 1.2 needs no such reset (Revision 1.2, below).

Port timing
-----------

Each budget is the time outside the block, in and out, counted from the
mean clock arrival at the block's registers. Slack is the worst of the
port paths in ``func`` in release 1.1 (run 015), and ``reports/timing.txt``
has every mode and corner. Release 1.2's sign-off passed every slack
item, port paths included (54 of 54, run 020), and its folder's
``reports/timing.txt`` gives the port slacks.

=================  ==============  =====  ========  =======  =================  =================
Interface          Ports           Edge   Clock     Budget   Setup at SS,       Hold at FF,
                                                             in / out           in / out
=================  ==============  =====  ========  =======  =================  =================
source             ``src_*``       west   clk       420 ps   +249.8 / +281.2    +13.8 / +82.8
vector             ``vec_*``       west   clk       380 ps   +49.5 / +338.9     +15.8 / +60.6
reconstruction     ``rec_*``       east   clk       610 ps   +50.1 / +80.8      +11.9 / +97.5
AXI4-Lite          ``s_axil_*``    south  ctl_clk   943 ps   +519.0 / +677.2    +7.8 / +71.8
control reset      ``ctl_rst_n``   north  ctl_clk   943 ps   +721.1             +12.3
core reset         ``rst_n``       north  clk       472 ps   +203.7             +23.3
memory test        ``mbist_*``     north  clk       472 ps   +184.2 / +105.1    +29.4 / +134.1
scan               ``scan_*``,     north  clk       472 ps   +141.4 / +136.3    +4.2 / +49.8
                   ``test_mode``
=================  ==============  =====  ========  =======  =================  =================

The pins that see the divided clock are the AXI4-Lite port and
``ctl_rst_n``, whose budget is half the 1886 ps period. The scan ports are
all timed against ``clk``, although chain 15 is clocked by ``ctl_clk``. The
budgets of the last three rows are half the period of their clock.

``vec_ready``, ``s_axil_bready`` and ``s_axil_rready`` pass through one gate
to their output register, so they leave 535 ps and 915 ps inside the
block. The smallest input slack, +49.5 ps on ``vec_ready``, is that path.
The block is signed off with a ``BUFx4_ASAP7_75t_R`` driving each input and
10 fF on each output, and hold counts from a minimum external delay of 0.

Power and package
-----------------

The block is fed from one array of C4 bumps at a 50 um pitch over it, with
VDD and VSS alternating in a checkerboard. The IR analysis assumes that
the array is centred on the block (5 x 4 bumps, the first, a VDD bump, at
(14.9, 7.1) um) and that each bump lands on a square pad of 16 um on M9.
It feeds each rail along the M9 straps of that rail under its own pads,
at points 4 um apart (112 points for VDD and 105 for VSS).
``scripts/bumps.tcl`` writes these points from the power grid to
``signoff/bumps.toml``, and ``reports/ir.txt`` repeats them. If your
package has a smaller pad or another pitch, the drop figures no longer
hold.

The static drop inside the block, from the M9 pads to the cell pins at the
slow corner (0.63 V), is in release 1.2 (hot spots of run 020's sign-off):

=========================  =======================  ==========================
Rail                       Worst drop               Worst spot
=========================  =======================  ==========================
VDD                        6.70 mV, 1.06%           (109.1, 159.0),
                                                    nearest SRAM ``u_table_3``
VSS                        7.56 mV, 1.20%           (145.9, 158.8),
                                                    nearest SRAM ``u_bank_0``
=========================  =======================  ==========================

The limit is 3% of 0.63 V at 1.25 times the power-virus power, so 2.4% at
the power itself. The power is that of the testbench's power-virus run
(``+test=workload``), and at 1.25 times it the worst rail reaches 1.50%
(1.4992%, run 023). Both worst spots are on the north edge, above the top
row of bumps, at the places of release 1.1's worst nodes
(``clock_sink_buffer_154134`` and ``clock_sink_buffer_04119``, run 015). The
drop rests on the SRAM power below, so it is an estimate.
Any drop in the package and in the chip grid above M9 is on top of these
figures. ``reports/ir.txt`` has the worst nodes and the drop by floorplan
band.

Budget the power as follows (power-virus run, ``func``, slow corner, release
1.1, run 015):

==================================================  =========
Part                                                Power
==================================================  =========
logic, clock tree and ports                         28.6 mW
four ``fakeram_256x128`` at 1.5 mW, full access     6.0 mW
eight ``fakeram7_256x32`` at 0.6 mW, full access    4.8 mW
total to budget                                     39.4 mW
==================================================  =========

The SRAM figures are the specification's full-access power (Power). The
IR run is more pessimistic, because it loads each SRAM with its model's
Liberty power on the power-virus run (36.0 mW for the 12, an estimate) and
adds the full-access figure on top, so it counts 46.8 mW for the SRAMs and
75.4 mW in all in release 1.1 (an estimate). Release 1.2 counts 75.406 mW
in all (run 023). The drop figures above are therefore upper bounds. The
activity comes from a run without cell delays, so glitch power is left
out.

Memory test
-----------

Pulse ``mbist_start`` or write 1 to ``MBIST_CTRL.START`` while the slice
is quiet. A few edges after the request the input ports take no new block
(specification, Test). The test starts when the engine is idle, runs March
C- on all 12 macros in parallel at the core clock and then raises
``mbist_done``. It takes ``10 * 256`` accesses plus a few cycles and ends
within 3,000 cycles (2.8 us). ``mbist_fail`` gives the result and
``MBIST_RESULT`` the fail bit of each macro. The map of reconstructed
blocks is cleared at the end, because the macros then hold test patterns,
so resend the reconstruction of the current CTU if you need it searched.

Scan
----

Every flop is a scan flop, in 16 chains stitched by placement. For shift,
set ``test_mode`` and ``scan_en`` to 1 and run both clocks at 200 MHz with
their rising edges aligned, so the divider in front of ``ctl_clk`` must be
bypassed in test. For capture, set ``scan_en`` to 0 and run the clocks at
their functional periods. With ``test_mode`` at 1 the macros are neither
enabled nor written, and each wrapper returns its registered write data.

=======================================  ========  ======  ================
Chains                                   Clock     Flops   ``scan_out``
=======================================  ========  ======  ================
0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13       core_clk  584     as shifted in
3, 7, 11, 14                             core_clk  585     inverted
15                                       ctl_clk   246     as shifted in
=======================================  ========  ======  ================

Every stage shifts through its flop's inverted output, so a chain of odd
length inverts its data. The longest chain sets the shift, 585 cycles or
2.93 us at 200 MHz. With the unload of one pattern overlapped with the load
of the next, each pattern takes those 585 cycles and its capture. The stitching report
of the clock tree stage (``build/tonatiuh_ibc/reports/scan_chains_cts.txt``),
which puts the flops of each leaf buffer next to each other, gives each
chain's flops in shift order, and ``make scan-shift`` checks every chain of
the final netlist against it.

Hand-off views
--------------

``make signoff`` builds everything from a clean checkout and writes the
views and reports of the final database (after the ECO stage and its hold
swaps) to ``build/tonatiuh_ibc/handoff``. ``MANIFEST.txt`` in that folder
lists every file with its size, hash and the run that wrote it, and the
commit of the checkout with whether its tree was clean.

===========================  ==================================================  =======================
File                         Contents                                            Made by
===========================  ==================================================  =======================
``tonatiuh_ibc.gds``         layout, cells merged, SRAMs as their abstracts      ``make eco``, copied by
                                                                                 ``make handoff``
``tonatiuh_ibc.lef``         abstract, every used layer covered, pins on edges   ``make handoff``
``tonatiuh_ibc.v``           netlist without fill, taps and decaps               ``make handoff``
``tonatiuh_ibc_supply.v``    netlist of every cell with its VDD and VSS pins     ``make handoff``
``tonatiuh_ibc.spef``        extracted wires                                     ``make eco``, copied by
                                                                                 ``make handoff``
``tonatiuh_ibc.sdc``         functional constraints, clocks propagated           ``make handoff``
``tonatiuh_ibc_slow_*.lib``  setup and hold timing models at SS (0.63 V)         ``make handoff``
``tonatiuh_ibc_fast_*.lib``  setup and hold timing models at FF                  ``make handoff``
``reports/``                 IR, timing, clock and power reports of the          ``make handoff-reports``
                             sign-off run
``MANIFEST.txt``             every file with its run and commit                  ``make handoff-reports``
===========================  ==================================================  =======================

Timing models
~~~~~~~~~~~~~

Each corner has a setup model and a hold model of the cell
``tonatiuh_ibc``. Use the setup model for max (setup) analysis and the hold
model for min (hold) analysis at the same corner, for example in OpenSTA::

    read_liberty -corner fast -max tonatiuh_ibc_fast_setup.lib
    read_liberty -corner fast -min tonatiuh_ibc_fast_hold.lib

==========================  ==============  ===================================================
Arc                         Model           Value
==========================  ==============  ===================================================
``setup_rising``, inputs    setup and hold  setup time at the pin against its clock pin, worst
                                            over the registers that the input reaches
``hold_rising``, inputs     setup and hold  hold time at the pin, likewise
``rising_edge``, outputs    setup           latest path from the clock pin, over the load
``rising_edge``, outputs    hold            earliest path from the clock pin, over the load
``max_clock_tree_path``     setup and hold  latest clock arrival at the block's registers
``min_clock_tree_path``     setup and hold  earliest clock arrival at the block's registers
==========================  ==============  ===================================================

Every arc counts from the ``clk`` or ``ctl_clk`` pin and includes the clock
tree inside the block. The clock tree arcs give the insertion delay to your
clock tree synthesis and latency reports, and must not be added to the
other arcs. ``test_mode`` and ``scan_en`` carry no arcs, because the
functional constraints hold them at 0.

Each corner's models are written in a session that holds that corner
alone, from the functional constraints without the ports' driving cell and
load, because you drive and load the ports yourself. ``write_timing_model``
gives only the latest path to each output, so the hold model is the setup
model with each clock-to-output table moved to the earliest path. The log
of ``make handoff`` gives the largest such move for each corner.

The models carry no derate. Apply the 5% on-chip variation to the model
cell at the top (late on the setup model, early on the hold model), and
10% on paths to and from the SRAMs.

``make check-models`` compares every arc of the four models with flat
timing of the final netlist and SPEF at the same corner, under the same
constraints and without derates. It fails on a difference over 2 ps, on a
missing arc or port, and on a model it can't read. ``make
check-models-fault`` moves one arc of a copy by 5 ps and expects the check
to fail.

Note these limits of the views:

==================  ========================================================================
View                Limit
==================  ========================================================================
GDS                 The kit has no SRAM layout, so the 12 macros are their LEF abstracts.
                    Replace them with the memory layouts at the chip level.
LEF                 The block is blocked on every layer it uses, M1 to M9, so route around it.
SPEF                One extraction with the kit's single rule set serves every corner.
SDC                 Functional mode only. Shift and capture are in ``constraints/shift.sdc``
                    and ``constraints/capture.sdc``. The budgets name reference registers of
                    this netlist.
timing models       No derate, so apply 5% on-chip variation to the model cell, and 10% on
                    paths to and from the SRAMs. The setup model holds the latest path to
                    each output and the hold model the earliest, so use each for its own
                    check. ``make check-models`` compares every arc with flat timing of the
                    final database. There is no typical model.
SRAM paths          The SRAMs have typical views only, so every path to or from them, in the
                    models and the reports, is an estimate.
IR and power        Static drop only, with the bumps assumed above. SRAM power is an estimate
                    and counted twice (see Power and package).
==================  ========================================================================

The thinnest margins of release 1.2 are the setup slack of +5.2 ps at SS
and the hold slack of +3.7 ps at FF (run 023). Its folder's
``reports/timing.txt`` names their paths. In release 1.1 (run 015), at
+5.9 ps and +3.7 ps, the worst setup path ran from ``u_sig_update.phase[1]``
to the address register ``u_table_0.addr_q[1]``, and the worst hold path
at FF from ``u_sig_update.rm_second[1][52]`` to
``u_sig_update.rm_second[1][44]``, inside the signature updater. Neither
path touches an SRAM.

Revision 1.2
------------

Revision 1.2 is an ECO on the release 1.1 database. Its ports, pin
places, outline, macro and cell placement and clock tree are those of
release 1.1, so the floorplan, the bump plan and the clock balance above
hold for both. These are the changes that you see:

* ``ID`` reads ``0x1BC00102`` (``0x1BC00100`` in revision 1.1). Firmware
  that reads ``ID[15:0]`` at ``0x0102`` or above can change ``FRAME_SIZE``
  and ``FRAME_START`` at any time without a core reset. Write
  ``FRAME_START`` first when ``START_CTU_ROW`` falls and ``FRAME_SIZE``
  first when it rises (interface specification, Registers).
* At a frame start the source port can hold ``src_ready`` at 0 until the
  reconstruction stream has started the previous frame, and the
  reconstruction port can hold ``rec_ready`` at 0 until the source stream
  has started the frame. Neither wait occurs in a sustained 3840 x 2160
  stream.
* From a memory-test request until the test starts, take every result
  without waiting for the reconstruction port (interface specification,
  Memory test). This holds for revision 1.1 too.
* The hand-off folder is ``build/tonatiuh_ibc_geometry/handoff/``, with the
  same files as release 1.1's. Use its timing models, SPEF and netlists
  with revision 1.2's GDS, because the ECO adds cells and routes nets
  again. Its ``reports/`` hold its port timing and power.

Release 1.2 is commit 71f1d67. One ``make signoff`` in a fresh clone of
it built both hand-off folders and signed off both databases
(``runs/023-rebuild-71f1d67.rst``). Each folder's ``MANIFEST.txt`` names
the run and commit that made its views.

Release 1.3
-----------

Release 1.3 adds 92 clusters of spare cells to revision 1.2's final layout
(specification, Spare cells), so that a fix found after the masks are made
can be wired by a change of the metal and via layers alone. Its RTL, ports,
pins, outline, cell placement and clock tree are those of revision 1.2, and
every spare input is tied, so the function, the timing models and the
abstract's pins are unchanged.

``ID`` still reads ``0x1BC00102``, so firmware cannot tell the two layouts
apart. Tell them apart by the layout and its hand-off folder:

* Release 1.3's GDS, DEF and netlists hold 2,024 instances named
  ``spare_<cluster>_<kind>_<index>`` and 184 tie nets named
  ``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``.
  Revision 1.2's hold none.
* Its hand-off folder is ``build/tonatiuh_ibc_spares/handoff/``. Beside the
  same files as revision 1.2's, it holds ``tonatiuh_ibc_spare_cells.txt``,
  the list of spare cells (instance, cell, lower-left corner in um,
  cluster), written by ``scripts/spare_list.tcl`` from the final database.
* Each folder's ``MANIFEST.txt`` gives the hash of its GDS and the run and
  commit that made it.

Release 1.3's sign-off (``runs/024-spares-eco.rst``) gives setup +4.80 ps
at SS and hold +3.70 ps at FF, 75.420 mW on the power virus and 1.4992% of
static IR drop at 1.25 times that power, against +5.21 ps, +3.67 ps,
75.406 mW and 1.4992% for revision 1.2. The other figures of these notes
hold for both.

A later metal-only fix starts from release 1.3's final database
(``build/tonatiuh_ibc_spares/9_spares.odb``) and keeps its base layers.
Use that fix's own hand-off folder, because its timing models and SPEF
change with the new wiring.
