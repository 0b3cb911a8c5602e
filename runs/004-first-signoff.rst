First full sign-off
===================

``signoff run signoff/tonatiuh_ibc.toml -j 12`` on ``6_final.odb`` and
``6_final.gds``, built from the RTL of commit 7a4f4b0 by a working copy of the flow from
between commits 6bb394d and 4340772 (the stage keys in the build folder
hold its scripts' hashes). The committed flow adds an extraction stage and
the hold swap in the fill stage, and has not yet rebuilt these databases.
The stages were:
clock tree, global route (no overflow, 17.5% of the routing resources
used), detailed route (0 violations after 48 minutes on 8 threads), fill
and the final database. The run took 15 minutes.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv,
         structure, crossings, placement, macros, grid, routing, lvs, drc,
         power, parasitics, corners, sdc, constrained, exceptions
   FAIL  rtl          5 of 6 items passed
         fail registers: 152 of 8901 registers' next states differ from the RTL: u_palette.colors[1][0], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.8548 % (at most 2.4), 30.6 mV at clkbuf_leaf_162_clk_regs (146.286, 156.33)
         fail drop/VSS: 3.4714 % (at most 2.4), 21.9 mV at clkbuf_5_26_0_clk_regs (160.65, 140.4)
   FAIL  slack        51 of 54 items passed
         fail hold/func/FF: -0.005017 ns (at least 0), u_table_2.wdata_q[98]$_DFF_P_/QN to u_table_2.u_macro/wd_in[98]
   FAIL  clocks       19 of 24 items passed
         fail port_skew/func/SS/core_clk: 0.04838 ns (at most 0.04715), ...; 2 of 231 port registers over
         fail slew/func/TT: 69.845 ps (at most 60), u_bank_3.we_q$_DFF_P_/CLK; 14 of 9013 pins over
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 18 pins over; worst u_sig_update.rm_second[0][62]$_DFF_P_/D 0.4285 ns (at most 0.32)
   FAIL  goals        2 of 3 items passed
         fail ir_drop_virus_pct: 6.0685 (at most 3)
   SIGNOFF FAIL tonatiuh_ibc (not signed off)

==========================  ====================================
Figure                      Value
==========================  ====================================
setup slack, SS             +5.8 ps
hold slack, SS / TT / FF    +15.4 / +8.6 / -5.0 ps
clock latency / skew        276 ps / 73 ps
power on the workload       74.7 mW, 46.7 mW of it in the macros
IR drop VDD / VSS           4.85% / 3.47% (limit 2.4%)
utilization                 53.8%
cells placed / logic cells  78,242 / 65,789
wire length                 466,009 um
==========================  ====================================

Diagnosis
---------

* ``rtl``: the palette's colour table is eight 24-bit registers in the RTL,
  and synthesis turns its four write ports into two 96-bit memory words, so
  the register names pair wrongly. ``equiv`` (netlist against synthesis)
  and ``gatesim`` (all runs on both netlists) pass, so this is a naming
  fault, not a functional one. The RTL should declare the table so that
  synthesis keeps its names.
* ``ir``: the grid was sized before any power figure. The worst drop of
  both rails is near the north edge at x = 146 to 161 um, between the
  tables and the luma banks, at clock buffers of the core clock tree. The
  power is 2.0 W/mm2 over the die, above the plan's 1.5 W/mm2 estimate,
  and most of it is in the macro models. The drop map was not yet read
  beyond the worst points.
* ``slack``: one hold miss of 5 ps at the fast corner into an SRAM data pin.
  The fill stage now swaps the launching flop of each fast-corner hold miss
  to a slower flavour, which keeps every wire. A scratch build of the same
  stages with that swap moved this flop from LVT to RVT and read +1.7 ps;
  the committed databases have not been rebuilt with it.
* ``electrical`` and ``clocks``: long nets in ``sig_update``, whose cells
  sit far from the east band where its pins are, and leaf clock buffers of
  the bank registers.

Next: rebuild from extraction with the hold swap, run the ECO stage on
the routed database (``flow/eco.tcl``: slew and hold repair with
incremental routing), then a grid with denser M8 and M9 straps over the
tables and banks, sized from this power figure.

The ECO's first run, on this database, first buffered every endpoint under
a 15 ps hold margin (2,272 buffers, 8,463 nets to route again) and was
stopped. With a 3 ps margin it added 15 slew buffers, resized one cell,
added 6 hold buffers and left 77 nets to route again; its detailed route
was still in its first pass, at 231 violations, when it was stopped to
land this work.
