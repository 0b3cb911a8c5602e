Placement at 8 lanes
====================

``make place`` at the RTL of commit 7a4f4b0 and the flow of commit 6bb394d
(the stage keys in ``build/tonatiuh_ibc/*.key`` hold the hashes of the
inputs), with the scan chains stitched after global placement. Timing is at
the slow corner in ``func`` with ideal clocks, 28 ps of setup uncertainty
and 5% derates. The picture in ``runs/layout.png`` is this database.

.. code-block:: text

   0* |  0 |   0 |  0 | 0 |  0 | +0.0% | -742.212 | -49752.0 | -311335.2 | 2167 | u_sad_check.sad_req$_SDFFE_PP0P_/D
   final | 30 | 946 | 46 | 0 | 21 | +0.0% | 0.086 | -16031.0 | 0.0 | 0 | u_palette.colors\[1\]\[28\]$_DFFE_PP_/D
   wns max -7.50
   tns max -15.27
   worst slack min 18.87
   Design area 18176 um^2 52% utilization.
   SLVT share: 17891 of 71097 cells (25.2%)

========================  =================
Figure                    Value
========================  =================
WNS, setup                -7.5 ps
TNS, setup                -15.3 ps
worst hold slack          +18.9 ps
cells                     71,097
SLVT share                25.2%
utilization               52%
die                       226.8 x 162.0 um
========================  =================

Before repair the worst path ran 742 ps short, from the SAD check's
request logic. Repair sized 946 cells and added 46 buffers, and the power
recovery that follows gave back SLVT cells until the worst path stood at
-7.5 ps, from ``u_rec_ingress.skid_count`` to ``u_sig_update.column_sum``.
That is within the 47 ps (5% of the period) allowed at placement.

The picture shows the standard cells packed into the south-west and
centre, with the east band and the south-east corner nearly empty. The
reconstruction path, whose pins and units are on the east edge, therefore
runs long, and the worst paths start there. The placement density and the
east band are to be reviewed at global route, where congestion shows.

Not run: hold at the fast corner, and any timing with a built clock tree
or parasitics.
