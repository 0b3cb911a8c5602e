ECO route retry on DRT-1231
===========================

The release rebuild of ``v1.0`` stopped in the ECO stage's detailed
route with ``[ERROR DRT-1231] Pin u_search_ctl.held_cm_high\[2\]$_DFFE_PP_/SI
does not have access point``, in the second optimization iteration, on a
flop whose cell, neighbours and nets the ECO had not touched
(``011-release-rebuild.rst``). Commit 5c69e7a makes ``flow/eco.tcl`` run
the route under ``tee``; on DRT-1231 it drops the wires of every signal
net on the named cell (its clock pin's net aside) and routes again, up
to five attempts. The same pin twice, or any other error, still fails
the stage.

Probe
-----

A diagnostic copy of ``flow/eco.tcl`` (not in the repository) had
written the ECO's database just before the route, after the repair,
``detailed_placement``, the dropping of the 326 touched nets' wires and
``global_route -end_incremental``, from the release rebuild's
``6_final.odb``. The route block of ``flow/eco.tcl`` at 5c69e7a was run
on that database alone, at 8 threads, without the Liberty views (the
router needs none).

Results
-------

=========================  ==============================================================
First attempt              stopped with DRT-1231 on the same pin, in the same (second)
                           optimization iteration, after the same counts as the release
                           rebuild (981 violations after the initial pass, 127 after the
                           first iteration, 111 when it stopped): the stop follows from
                           the database, not from the run
Nets dropped               4, the signal nets of ``u_search_ctl.held_cm_high\[2\]$_DFFE_PP_``
                           (``_039500_``, ``_041176_``, ``net1374``, ``_039645_``)
Second attempt             ran to its end without a stop: 45.8 min, 64 optimization
                           iterations, peak 30.0 GB, 535,908 um of wire
Violations left            111: 79 metal spacing, 19 cut spacing table (V4, V5), 6 shorts,
                           6 end-of-line keep-out, 1 end-of-line spacing; 111 from the
                           fourth iteration on
=========================  ==============================================================

The loop in ``flow/eco.tcl`` does what it was written for: the route no
longer stops on the pin. The route leaves 111 of the router's own
markers; the first attempt had the same 111 in its second iteration
before it stopped, so they are not caused by the retry. The ECO stage
does not fail on the router's markers (the route stage does); sign-off's
``routing`` and ``drc`` checks judge the layout.

Reading ``reports/eco_drc.rpt`` against the pre-route database: the 111
violations name 70 nets. 54 of them still had their wires when the route
began, so the ECO had not dropped them; 16 had been dropped. 33 are clock
nets, 31 of those with the tree's non-default rules (the ``clknet_0_``
roots, the ``ctl_clk_delayed_`` root delay chain, the lanes' gated
clocks); 76 of the 111 violations involve a clock net and 46 involve VDD
or VSS, mostly on M1 and M2. The routed database that the route began from
(``6_final.odb``) had no violations, and the clean rebuild's ECO
(``008-clean-rebuild.rst``) routed clean. Why the router finds and cannot
mend violations on clock wires that it did not drop is not known; it was
not read further in this run.

Sign-off on the probe's layout
------------------------------

The probe's routed database was filled (``filler_placement`` with the
flow's filler cells, ``global_connect``), written as stage ``7_eco`` in a
scratch build folder, and streamed to GDS with the commands of the
Makefile's GDS rule. ``signoff run signoff/tonatiuh_ibc.toml --only
routing,drc -D stage=7_eco`` in a clone of 5187ce4 gave::

    PASS  drc          3 of 3 items passed, 839 s
            note: the deck ran on 79 of the die's 391 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 965 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PARTIAL tonatiuh_ibc (not signed off): 2 passed

So sign-off's router check, run afresh with the technology LEF's rules,
found no marker where the ECO's route left 111. Its note says that nets
with a non-default rule are held to the LEF's spacing; 76 of the 111
markers name a clock net under the tree's double-spacing rule, which
would account for those 76 if the router held the rule there; that was
not checked marker by marker. The other 35 were not read one by one.

Not done: the rest of the ECO stage (extraction, timing), the hold stage
and the other sign-off checks were not run on the probe's layout, so it
is not known whether the v1.0 rebuild would have signed off with this
loop. The next full run from a fresh clone is the test.
