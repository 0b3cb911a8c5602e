Power grid sized from the first power figure
============================================

The first full sign-off (``004-first-signoff.rst``) read 74.7 mW on the
workload and a static drop of 4.85% on VDD and 3.47% on VSS, against 2.4%
at the power itself. This record breaks that run down by band, finds which
layers carry the drop, and sizes the grid for the second pass.

Power and drop by band
----------------------

``scripts/ir_bands.py`` on the sign-off output of run 004 and its final
DEF. The bands follow the floorplan (west of the tables, tables, match
array under them, banks, east of the banks, and the 20 um south band). The
macro power is the SRAM models' Liberty power plus the specification's
full-access figure, which the IR analysis adds to each macro, so the banks
band carries 3.6 mW for each ``256x32``.

.. code-block:: text

   Die 226.8 x 162.0 um, 74.7 mW
   band              mW      um2  W/mm2  VDD mV  VDD %  VSS mV  VSS %
   west            3.18     4951   0.64    16.6   2.63    12.6   1.99
   tables         21.02     8313   2.53    24.2   3.84    16.8   2.67
   match array     9.77     5387   1.81    20.9   3.32    13.5   2.15
   banks          34.95     8804   3.97    30.6   4.85    21.9   3.47
   east            3.07     6116   0.50    23.3   3.70    16.0   2.54
   south           2.69     3170   0.85    16.8   2.66    11.9   1.88

Hot spots
---------

==========================  ==========================  =========================================
Hot spot                    Cause                       Fix
==========================  ==========================  =========================================
VDD, 30.6 mV at (146.3,     banks band at 4.0 W/mm2,    M8 and M9 straps widened and packed
156.3) um, leaf clock       far from the strap points   (below); each SRAM clocked by a buffer of
buffer ``clkbuf_leaf_162``  under the VDD bumps at      its own, so no leaf drives two SRAM clock
beside banks 0 and 1        x = 113 and 163 um          pins; cells spread at density 0.50
VSS, 21.9 mV at (160.7,     same band, between the      same
140.4) um, clock buffer     VSS bumps at x = 117 and
``clkbuf_5_26_0``           167 um
==========================  ==========================  =========================================

Which layers carry the drop
---------------------------

The sign-off tool's own IR script for VDD was run again on the same
database with the resistance of some layers divided by 100. Nothing else
changed.

================================  =========
Layers made nearly ideal          VDD drop
================================  =========
none (the sign-off figure)        4.85%
M8, M9 and their vias             1.02%
M7 to M9 and their vias           0.58%
M5 to M9 and their vias           0.48%
================================  =========

M8 and M9 carry four fifths of the drop. Both are power-only layers at
0.4 ohm a square, and the first grid used 1.6 um straps at a 12.48 um pair
pitch (a quarter of the bump pitch), so each rail covered 13% of the layer
and each bump pad reached one strap of its rail. M7 carries another tenth.

Grid change
-----------

* M8 and M9: 1.8 um straps at a 5.6 um pair pitch with 1.0 um spacing, so
  each rail covers 32% of each layer. 1.8 um stays below the 1.805 um width
  that needs two cuts, and 1.0 um is the spacing of wide parallel straps.
  A 16 um pad now covers two or three straps of its rail.
* M7: 0.544 um straps (the widest in the layer's width table) at 5.4 um, in
  place of 0.288 um at 10.8 um. Signals used 2,310 um of M7 in run 004.

Both grids were built on the placed database of run 004 (before the clock
tree, 66.0 mW of cell and macro power on the sign-off's instance powers)
and analysed with the sign-off tool's VDD script and the feed points that
``scripts/bumps.tcl`` writes for each grid:

==================  =========
Grid                VDD drop
==================  =========
first grid          4.42%
new grid            0.81%
==================  =========

The second full pass is built with the new grid. Its sign-off figures are
in the next record.
