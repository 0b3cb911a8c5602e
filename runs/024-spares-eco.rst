Release 1.3 ECO: spare cells on revision 1.2's database
=========================================================

Release 1.3 adds 92 clusters of 22 spare cells to revision 1.2's final
database (``build/tonatiuh_ibc_geometry/8_geometry.odb``), for later fixes
by metal and via layers alone (specification, Spare cells). This record
covers the five starts of the two ECO stages in one checkout on
2026-12-24, all on the revision 1.2 database of the fresh clone of run 023
(commit 71f1d67), and the sign-off and project checks of the last start.
No fresh clone of release 1.3 has been run yet.

Method
------

``eco/spares.tcl`` (stage ``9_0_spares_place``) lays the cluster grid,
moves centres out of the SRAM halos, adds the control clusters, and places
each cluster's cells on the free sites nearest its centre with every cell
of revision 1.2 held. ``eco/spare_access.py`` first reads which stretches
of each M2 track revision 1.2's wires cover, and a site is taken only where
every M2 shape of the cell clears them and each pin has a free M2 point.
The fillers under the spares are taken out, the tie nets made and routed
globally. ``eco/spares_route.tcl`` (stage ``9_spares``) checks revision
1.2's database with the router's rule check, routes the tie nets with
revision 1.2's held route (``eco/geometry_held.tcl``), whose rule check
then counts only markers that revision 1.2 does not have, fills the rows,
extracts both corners and writes the database, DEF, SPEF and reports.

Prediction
----------

Written at 15:27, after the first placement and before the first route
finished: 2,024 cells added (92 clusters of 22), none removed, resized or
moved; the 92 tie nets routed (one a cluster at that time), and between 50
and 300 held nets routed again, since the spares stand on former filler
sites under revision 1.2's wires.

Runs
----

==========  =====================================  ==================================================
Start       Change before it                       Outcome
==========  =====================================  ==================================================
1 (15:26)   first placement, one tie net           held route attempt 1 grew to 43.5 GB in its
                                                   sixth pass with 45 violations and was killed by the
                                                   kernel
2 (15:49)   sites need free M2 over each pin       attempt 1 left 7 violations; the rule check found
                                                   198 new markers, 85 of them shorts between held
                                                   wires and the scan flop's M2; stopped
3 (16:02)   the flop's inner M2 clears wires       3 attempts, 143 nets routed, no new marker; the
                                                   sign-off's goals failed: ``cells_added`` 1,932
4 (17:09)   inputs tied by leakage, TIEHIx1 used   4 attempts, 251 nets routed; SIGNOFF PASS with 30
                                                   checks, 248 nets routed again by the sign-off's
                                                   count
5 (18:18)   review: every M2 shape of a cell,      4 attempts, 236 nets routed; SIGNOFF PASS with 30
            pins too, clears wires; all LVT        checks
==========  =====================================  ==================================================

The first start's held route never converged because a spare pin under a
held wire can be reached only by moving that wire, which the held route
does only in its next attempt. Its later passes kept widening their search
around the 45 violations until the memory ran out. The rule on free M2
cured that. The shorts of the second start sat on the scan flop, whose
inner wiring and ``SE`` pin are on M2. The third start's sign-off counted
1,932 added cells against the stage's 2,024: it did not count the 92
TIEHIx1 cells, whose one pin was then open and whose netlist entry had an
empty port list. Tying the NOR2 and BUF inputs high by leakage gave those
cells a load, and the fourth start's sign-off counted 2,024. The review of
the plan (design review, Release 1.3) then found that 8 flops' M2 ``SE``
pins still overlapped revision 1.2 wires and that RVT spares would serve
the south band's core-clock registers poorly, which the fifth start fixed.

The held route of the fifth start, from the log of ``9_spares``::

   ECO: waited 480 s for the sign-off runs
   ECO: held route attempt 1 routes 184 nets, 21 violations left
   ECO: attempt 1: the rule check finds 68 markers that the release does not have, naming 50 held nets
   ECO: held route attempt 2 routes 234 nets, 0 violations left
   ECO: attempt 2: the rule check finds 9 markers that the release does not have, naming 1 held nets
   ECO: held route attempt 4 routes 236 nets, 0 violations left
   ECO: 8 rule markers on nets that were routed again from nothing stand, left to the sign-off's routing check: spare_c014_tie_low
   Change: 2024 cells added, 0 removed, 0 resized, 0 moved, 236 nets routed

"The release" in these lines is revision 1.2's database, whose rule check
the stage makes first. The 236 nets are the 184 tie nets and 52 held nets,
two of them clock nets (``clknet_leaf_25_clk_regs`` and a lane's gated
clock leaf). The 8 markers are end-of-line and spacing markers between
shapes of ``spare_c014_tie_low`` alone, which the sign-off's routing and
DRC checks passed. The placement stage took about a minute and the route
stage 49 min on 8 threads, 8 of them waiting for a sign-off run.

Sign-off and checks
-------------------

``signoff run signoff/tonatiuh_ibc_spares.toml -j 6 --record`` on the fifth
start's database (19 min 21 s)::

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 92 changes
           note: logic: frozen.except allows 92 changes
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS tonatiuh_ibc_spares: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals are ``cells_moved`` 0 (measured 0), ``cells_added`` 2,024
(2,024) and ``nets_rerouted`` at most 261, 5% above the fourth start's 248
(measured 232). The 92 changes that ``except`` allows are the spare flops.
The sign-off does not judge a spare's mix, tie-offs, distance or access;
the floorplan check does, with the spare list::

   PASS listed spares: 2024 in 92 clusters, 2024 in the database as listed, 0 not listed
   PASS spare mix: 92 clusters of 22 cells, all LVT
   PASS no open spare input: 4048 inputs of 92 clusters on their tie nets
   PASS no spare on a chain or a clock net: 741 clock and 9876 chain nets traced, 6072 spare pins clear
   PASS spare distance: 16.637 um at _119234_ (162.513, 118.935), in the 11 channels 18.222 um at scan_out_buffer_15 (162.459, 161.865), 7156 of 76779 cells in the channels
   PASS spare pin access: 6072 of 6072 spare signal pins with a point from pin_access (231 s), 0 of 4232 connected pins with a stored point
   PASS spare pin clearance: 6072 of 6072 spare signal pins with free M2 over them

``make check-spares-faults`` failed each spare rule on its bad input
(26 min): ``spare_fault_access``, ``chain``, ``clearance``, ``clock``,
``far``, ``missing``, ``mix`` and ``open_input``. The access case takes out
the track grids and so fails the clearance rule too, which its ``# also:``
line allows, because no fault of one pin was found that ``pin_access``
sees. On the same database scan shift passed on every chain, the four-state
reset check passed on the final netlist, the clock targets and SRAM taps
passed, the timing models matched flat timing on 2,240 arcs within 2 ps at
SS and FF, and the sign-off's ``gatesim`` ran the bench on the final
netlist. ``make spares-fix-case`` passed on the spare list, and
``make spares-fix-case-fault`` failed on each of its four faults.

Before and after
----------------

===============================  ======================  =====================
Figure (sign-off)                Revision 1.2 (run 023)  Release 1.3 (start 5)
===============================  ======================  =====================
Setup at SS, ``func``            +5.21 ps                +4.80 ps
Hold at FF, ``func``             +3.67 ps                +3.70 ps
Placed cells                     76,779                  78,803 (2,024 spares)
Cell area                        10,239.7 um2            10,403.4 um2
Utilization                      52.4%                   52.9%
Power on the power virus         75.406 mW               75.420 mW
Leakage                          3.056 mW                3.065 mW
IR drop at 1.25 x power          1.4992%                 1.4992%
IR drop VDD, VSS at the power    1.06%, 1.20%            1.06%, 1.20%
DRC markers, router violations   0, 0                    0, 0
===============================  ======================  =====================

The 0.4 ps of setup is lost on the held nets that the tie nets moved. The
IR hot spots stand where they stood (``clock_sink_buffer_154134`` for VDD,
``clock_sink_buffer_04119`` for VSS), so the hot-spot record of revision
1.2 holds. The power and IR figures rest on the typical-only SRAM views
and are estimates.

Not run
-------

No fresh clone has rebuilt release 1.3 beside releases 1.1 and 1.2, so
``make signoff`` with its third side has not run end to end; the stages
were run here one by one, on the databases of run 023. ``make
mutant-equiv`` and ``formal-bad-inputs`` were not run for this release,
whose RTL is revision 1.2's.
