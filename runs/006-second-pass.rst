Second full pass
================

The whole flow was run again from synthesis with every fix that the first
sign-off called for, on 8 threads, and signed off on the ECO database.
The RTL is that of the first pass (frozen). The changes were:

* Synthesis maps arrays to registers word by word, so that the palette
  colour table, the map copy and the updater's sums keep the RTL's
  register names (the ``rtl`` check's miss).
* The power grid of ``005-power-grid.rst``.
* Placement density 0.50 in place of 0.60, which fills the east band.
* Each SRAM is clocked by a buffer of its own beside the nearest leaf, in
  place of hanging on the leaf's output.
* A 20 ps slew margin in the global-route repair.
* The ECO stage (``flow/eco.tcl``) on the routed database.

Stages
------

=================  ============  ===========  ==========  =========================================
Stage              Setup, SS     Hold, SS     Hold, FF    Notes
=================  ============  ===========  ==========  =========================================
placement          -0.0 ps       +8.9 ps      --          ideal clocks, 72,549 cells, SLVT 23.9%
clock tree         -13.8 ps      +17.8 ps     +4.7 ps     4 delay buffers on ``ctl_clk``, crossing
                                                          skew 3.1 ps
global route       -4.9 ps       +21.9 ps     +8.8 ps     no overflow, 20.5% of the resources;
                                                          -106.8 ps before repair
detailed route     -27.8 ps      +20.2 ps     -1.1 ps     0 violations, 552,964 um of wire
fill               -27.8 ps      +20.2 ps     +2.4 ps     one launching flop swapped to RVT
=================  ============  ===========  ==========  =========================================

Figures are the flow's own, with the extracted wires from the detailed
route on. The worst setup path after routing runs from ``u_table_0``'s
read data through the memory test's compare into
``u_mbist.mbist_result[8]``: the SRAM is clocked at 325 ps and the memory
test's gated flops at 228 ps, 70 ps before the tree's mean.

Hold buffers: 5,527 of the 79,844 cells after the final stage.

ECO
---

The first ECO run (commit e290186) repaired 7 slew nets with the
incremental router, and repaired setup with buffering and cloning. After
its detailed route and extraction the setup was worse:

.. code-block:: text

   Before the ECO
   Corner slow: setup worst -27.8 ps, total -45.0 ps, hold worst 20.2 ps, total 0.0 ps
   After the ECO
   Corner slow: setup worst -22.6 ps, total -1748.7 ps, hold worst 20.4 ps, total 0.0 ps

The worst path then went through a cloned ``BUFx4`` with 109 ps of delay,
placed away from its loads. Five slew pins were still over the limit, on
nets driven by ``INVx1`` cells (the wrappers' macro data lines among
them), which the repair in incremental mode had not seen. The run also
stopped at its end, because its script was edited while it ran, so its
database was not kept.

The second ECO run sizes the driver of every pin over 300 ps from the
extracted slews (three times the strength, or the strongest cell of its
function), repairs setup by sizing and flavour swaps only with a 5 ps
margin, and buffers each register clock pin over 55 ps at SS at the
register (one pin, ``u_axil_regs.mbist_req``, 67.2 ps, 80 um from its
leaf after timing repair had moved it).

Its log:

.. code-block:: text

   Before the ECO
   Corner slow: setup worst -27.8 ps, total -45.0 ps, hold worst 20.2 ps, total 0.0 ps
   Corner fast: setup worst 187.2 ps, total 0.0 ps, hold worst 2.4 ps, total 0.0 ps
   Clock: 1 register clock pins buffered
   Slew: 12 drivers of slow edges found
   [INFO RSZ-0038] Inserted 48 buffers in 53 nets.
   [INFO RSZ-0051] Resized 46 instances: 14 up, 0 up match, 0 down, 32 VT
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: 418 nets to route again
   After the ECO
   Corner slow: setup worst 4.5 ps, total 0.0 ps, hold worst 20.5 ps, total 0.0 ps
   Corner fast: setup worst 187.2 ps, total 0.0 ps, hold worst -3.3 ps, total -3.3 ps

The detailed route of the 418 nets ended with 0 violations. The one hold
miss is ``u_table_1.wdata_q[47]`` into the SRAM's ``wd_in[47]``, the line
whose inverter the ECO had made three times as strong. The stage after
the ECO (``flow/eco_hold.tcl``) swaps that launching flop from LVT to RVT
and fills the rows again, with no change to any wire:

.. code-block:: text

   u_table_1.wdata_q\[47\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
   Corner slow: setup worst 4.5 ps, total 0.0 ps, hold worst 20.5 ps, total 0.0 ps
   Corner fast: setup worst 187.2 ps, total 0.0 ps, hold worst 0.7 ps, total 0.0 ps

Sign-off
--------

``make signoff`` on commit b730d7a found every stage key current, wrote
the hand-off views, ran the project's checks (scan shift through all 16
chains on the final netlist, the four-state reset check and its fault,
the floorplan and clock tree checks on the final database) and then
``signoff run signoff/tonatiuh_ibc.toml -j 12 --record``, in 17 minutes:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 473 s
   PASS  ir           2 of 2 items passed, 767 s
   PASS  clocks       24 of 24 items passed, 846 s
   PASS  electrical   19 of 19 items passed, 467 s
   PASS  drc          3 of 3 items passed, 700 s
   figures: ... power_mw=75.831 period_ns=0.943 setup_slack_ns=0.004537 hold_slack_ns=0.000722 ... ir_drop_virus_pct=1.6708
   SIGNOFF PASS tonatiuh_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===================  ==================
Figure                     First sign-off       Second pass
=========================  ===================  ==================
setup slack, SS            +5.8 ps              +4.5 ps
hold slack, SS / TT / FF   +15.4 / +8.6 / -5.0  +20.5 / +12.9 / +0.7 ps
IR drop VDD / VSS          4.85% / 3.47%        1.25% / 1.34%
IR drop at 1.25 x power    6.07%                1.67%
power on the workload      74.7 mW              75.8 mW
clock slew at TT           69.8 ps              45.1 ps
port skew, ``core_clk``    48.4 ps              40.2 ps
slew pins over the limit   18                   0
wire length                466,009 um           552,031 um
placed cells               78,242               79,896
=========================  ===================  ==================

Power and drop by band on the final database (``scripts/ir_bands.py``):

.. code-block:: text

   Die 229.8 x 164.2 um, 75.8 mW
   band              mW      um2  W/mm2  VDD mV  VDD %  VSS mV  VSS %
   west            5.29     5239   1.01     3.6   0.56     4.9   0.77
   tables         20.79     8313   2.50     7.9   1.25     5.5   0.87
   match array     8.27     5596   1.48     4.2   0.67     4.3   0.69
   banks          34.85     8938   3.90     7.1   1.12     8.4   1.34
   east            4.45     6473   0.69     5.3   0.83     6.3   0.99
   south           2.18     3170   0.69     3.6   0.56     3.4   0.54

The worst points are now on the north edge, VDD 7.87 mV at ``hold3056``
(108.9, 161.7) um and VSS 8.42 mV at ``clkbuf_macro_u_bank_0`` (145.9,
161.5) um, above the top row of bumps at y = 157 um. Timing is met with
this grid (setup +4.5 ps, hold +0.7 ps).

``signoff run signoff/tonatiuh_ibc.toml -j 12 --release`` on the same
databases, at commit 206889b, then gave ``SIGNOFF PASS tonatiuh_ibc: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``, with
the figures within 2% of ``signoff.csv``.

Not run: a rebuild from a clean checkout. The stages were made one after
another during this work; their keys equal the content of commit b730d7a.
