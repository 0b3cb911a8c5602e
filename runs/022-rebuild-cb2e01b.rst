Fresh clone at cb2e01b: both releases side by side
==================================================

``make signoff`` in a fresh clone of commit cb2e01b, made beside the
checkout so that ``lock`` compares the locked files, with ``build/``
linked to an empty folder under /var/cache, 8 flow threads and ``-j 6``
for each sign-off, on this 15-core machine with nothing else running.
Started at 07:02.

Release 1.1 side, stage start times from the run's log (``make``'s output
is synchronised, so the side-by-side part prints as each side ends)::

   07:02:16 == 1_synth
   07:05:40 == 5_place
   07:09:54 == 5_1_cts
   07:17:59 == 5_2_global_route
   07:28:40 == 5_3_route
   08:04:10 == 5_4_fill
   08:06:41 == 6_final
   08:07:45 == 7_eco
   08:33:37 == 7_1_hold
   09:06:41 SIGNOFF PASS tonatiuh_ibc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   09:06:41 figures: ... power_mw=75.344 period_ns=0.943 setup_slack_ns=0.005866 hold_slack_ns=0.003669 ... ir_drop_virus_pct=1.499

So the release flow reached ``7_1_hold.odb`` in 1 hour 34 minutes (the
detailed route 35 minutes, the ECO stage 26), and release 1.1's views,
checks, sign-off and reports ended by 09:06, beside the ECO. ``lock``
passed (2 of 2). The figures that ``--record`` writes equal
``signoff.csv``'s release rows to the last digit (the clone's copy of the
file showed no change in them). Every project check of the target passed
and each fault case failed as it must: ``RESET X PASS`` on the RTL and on
the final netlist, and both fault cases caught; 16 scan chains that agree
with the stitching report; the floorplan check (9 passed); the SRAM clock
taps and their fault case; the timing models at SS and FF (2,240 arcs
within 2.0 ps) and their fault case.

Revision 1.2 side: the patch (08:39 to 08:45), stage A from 08:45, the
route stage after it, waiting while release 1.1's sign-off ran. At 09:49
its held route had reached the same attempts as run 12
(``020-geometry-eco.rst``): 1,179 nets and 7 markers in the third
attempt. The ECO side had not ended when this record was written, so its
database, checks and sign-off in this clone are not recorded here.
