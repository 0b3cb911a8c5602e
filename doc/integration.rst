Integration notes
=================

This note is for the chip team that places ``tonatiuh_ibc`` in an encoder
slice. The function and the ports are in the specification and the
interface specification.

Clocks
------

Drive ``clk`` with the slice clock (943 ps) and ``ctl_clk`` with the same
clock divided by two, rising edges aligned with every other ``clk`` rising
edge. The block times every path between the two clocks as synchronous,
so you must keep the skew between the two pins within 20 ps at every
corner. The block's constraints already count those 20 ps in the
uncertainty of the paths between the clocks. Check the skew in chip-level
timing with a path from a ``clk`` register next to the pins to a
``ctl_clk`` register next to the pins, or with the two pins' arrival
times.

Resets
------

Both resets are synchronous and active low. Hold each one for at least
four cycles of its own clock. The two domains can be reset apart. No port
accepts a transfer until its domain's reset has ended.

Port timing
-----------

==================  ==========  =========================================
Interface           Edge        Budget outside the block
==================  ==========  =========================================
reconstruction      east        610 ps in and out, ``clk``
source              west        420 ps in and out, ``clk``
vector              west        380 ps in and out, ``clk``
AXI4-Lite           south       943 ps in and out, ``ctl_clk``
clock, reset, test  north       half the period of their clock
==================  ==========  =========================================

The budgets count from the mean clock arrival at the block's registers.
``vec_ready``, ``s_axil_bready`` and ``s_axil_rready`` pass through one gate
to their output register, so they leave 535 ps and 915 ps inside the
block.

Power and package
-----------------

The block is fed from one array of C4 bumps at a 50 um pitch over it, with
VDD and VSS alternating in a checkerboard. The IR analysis assumes that the
array is centred on the block, with a VDD bump in its lower-left corner,
and a square landing pad of 16 um on M9 under each bump. It feeds each
rail along the M9 straps of that rail under its own pads, at points 4 um
apart. ``scripts/bumps.tcl`` writes these points from the power grid to
``signoff/bumps.toml``. If your package has a
smaller pad or another pitch, the drop figures in ``runs/`` no longer
hold. The static drop limit inside the block is 3% of 0.63 V at 1.25
times the power-virus power. Any drop in the package and the chip grid
above M9 is on top of it.

Memory test
-----------

Pulse ``mbist_start`` or write ``MBIST_CTRL.START`` while the slice is
quiet. The block waits for its own pipeline to drain, holds its input
ports, runs March C- on its 12 macros and then raises ``mbist_done``. The
search restarts with an empty reconstructed-block map, so resend the
reconstruction of the current CTU if you need it searched.

Hand-off views
--------------

``make handoff`` writes the views of the final database (after the ECO
stage) to ``build/tonatiuh_ibc/handoff``.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``tonatiuh_ibc.gds``            layout, cells and SRAM abstracts merged
``tonatiuh_ibc.lef``            abstract, every used layer covered, pins on the edges
``tonatiuh_ibc.v``              netlist without fill and taps
``tonatiuh_ibc_supply.v``       netlist of every cell with its VDD and VSS pins
``tonatiuh_ibc.spef``           extracted wires
``tonatiuh_ibc.sdc``            functional constraints, clocks propagated
``tonatiuh_ibc_slow.lib``       timing model at SS (0.63 V, 100 C)
``tonatiuh_ibc_fast.lib``       timing model at FF
==============================  ===============================================

Each model is written in a session that holds its own corner alone, and
from constraints without the ports' driving cell and load, because you
drive and load the ports yourself. Note these limits of the models. They
carry no derate, so apply the 5% on-chip variation (and 10% on the SRAM
paths) to the model cell at the top. Each clock-to-output arc is the
latest path to its output, also in the fast model, where the earliest
path is up to 17 ps sooner (``rec_ready``, ``vec_valid``, ``mbist_done``).
Check hold at these outputs on the flat netlist and SPEF.
