IR hot spots on the fresh-clone run at 3dec400
==============================================

The sign-off's static IR analysis of the fresh-clone run
(``015-rebuild-3dec400.rst``) loads the grid with the workload run's
power at SS, 75.35 mW, which stands in for the power-virus power, and
feeds each rail at the M9 strap points under its own bumps (112 points
for VDD and 105 for VSS, ``signoff/bumps.toml``). The limit is 3% at 1.25
times that power, so 2.4% at the power itself.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1182 s
   drop/VDD  1.0635 % (at most 2.4), 6.7 mV at clock_sink_buffer_154134 (109.026, 159.03)
   drop/VSS  1.199 % (at most 2.4), 7.55 mV at clock_sink_buffer_04119 (145.854, 158.76)

Hot spots
---------

``scripts/ir_hot_spots.py --def build/signoff/tonatiuh_ibc/layout/final.def
--signoff build/signoff/tonatiuh_ibc``, run in the clone after the
sign-off:

.. code-block:: text

   VDD: 4 spots at least 30 um apart, drop in mV and % of 0.63 V
        x um    y um     mV     %  nearest SRAM  cells within 5 um, some by name
       109.1   159.0   6.70  1.06  u_table_3     122 cells, clkbuf_leaf_107_clk_regs, u_ctl_reset.rst$_DFF_P_, ...
       145.9    96.9   5.86  0.93  u_bank_4      134 cells, clkbuf_2_2__f_u_mbist.gated_clk, ...
       162.0   126.6   5.86  0.93  u_bank_1      83 cells, clkbuf_5_26_0_clk_regs, clkbuf_5_27_0_clk_regs, ...
       193.6   151.5   5.33  0.85  u_bank_3      93 cells, clkbuf_leaf_155_clk_regs, clkbuf_leaf_156_clk_regs, ...
   VSS: 4 spots at least 30 um apart, drop in mV and % of 0.63 V
        x um    y um     mV     %  nearest SRAM  cells within 5 um, some by name
       145.9   158.8   7.55  1.20  u_bank_0      49 cells, clkbuf_leaf_142_clk_regs, u_bank_0.addr_q[0]$_DFF_P_, ...
       176.8   158.2   6.95  1.10  u_bank_2      128 cells, clkbuf_leaf_154_clk_regs, u_bank_2.addr_q[0]$_DFF_P_, ...
       162.0   126.4   6.76  1.07  u_bank_1      82 cells, clkbuf_5_26_0_clk_regs, clkbuf_5_27_0_clk_regs, ...
       145.9    97.2   6.16  0.98  u_bank_4      131 cells, clkbuf_2_2__f_u_mbist.gated_clk, ...

``scripts/ir_bands.py`` with the same arguments gives the drop by
floorplan band:

.. code-block:: text

   Die 229.8 x 164.2 um, 75.4 mW
   band              mW      um2  W/mm2  VDD mV  VDD %  VSS mV  VSS %
   west            4.54     5239   0.87     3.9   0.61     4.6   0.73
   tables         20.30     8313   2.44     6.7   1.06     5.3   0.84
   match array     8.12     5596   1.45     4.3   0.69     4.6   0.73
   banks          35.02     8938   3.92     5.9   0.93     7.6   1.20
   east            4.96     6473   0.77     5.3   0.85     5.6   0.89
   south           2.41     3170   0.76     3.0   0.47     3.7   0.59

Every spot and fix
------------------

.. list-table::
   :header-rows: 1

   * - Rail
     - Place
     - Drop
     - At 1.25 x power
     - Fix
     - Timing after
   * - VDD
     - (109.1, 159.0) um, north edge beside ``u_table_3``
     - 6.70 mV, 1.06%
     - 1.33%
     - grid of ``005-power-grid.rst``: M8 and M9 straps of 1.8 um at a 5.6 um pair pitch, M7 straps of 0.544 um at 5.4 um
     - setup +5.9 ps, hold +3.7 ps at FF (sign-off)
   * - VDD
     - (145.9, 96.9) um, south edge of ``u_bank_4``
     - 5.86 mV, 0.93%
     - 1.16%
     - same
     - same
   * - VDD
     - (162.0, 126.6) um, between the bank rows
     - 5.86 mV, 0.93%
     - 1.16%
     - same
     - same
   * - VDD
     - (193.6, 151.5) um, beside ``u_bank_3``
     - 5.33 mV, 0.85%
     - 1.06%
     - same
     - same
   * - VSS
     - (145.9, 158.8) um, north edge beside ``u_bank_0``
     - 7.55 mV, 1.20%
     - 1.50%
     - same, the worst rail within the limit
     - same
   * - VSS
     - (176.8, 158.2) um, north edge beside ``u_bank_2``
     - 6.95 mV, 1.10%
     - 1.38%
     - same
     - same
   * - VSS
     - (162.0, 126.4) um, between the bank rows
     - 6.76 mV, 1.07%
     - 1.34%
     - same
     - same
   * - VSS
     - (145.9, 97.2) um, south edge of ``u_bank_4``
     - 6.16 mV, 0.98%
     - 1.22%
     - same
     - same

No spot needed a fix of its own on this database.

Did the hot spots move
----------------------

No. Every spot is where it was on the clean rebuild
(``009-ir-hot-spots.rst``), to the printed 0.1 um, and each drop is
within 0.03 mV of it. The power fell from 75.42 to 75.35 mW, and the
worst rail at 1.25 times the power reads 1.4988%, as before. The
worst nodes are now the input pins of two of the ECO's clock repeaters,
``clock_sink_buffer_154134`` on VDD and ``clock_sink_buffer_04119`` on
VSS, on the north edge above the top row of bumps; the clean rebuild's
worst VSS node was a filler's pin at the same place. The changes
between the two runs (scan chains regrouped by clock leaf, 1,003 fewer
hold buffers) lie in the logic, while the drop is set by the SRAMs and
the bumps, which did not change.

The drop rests on the SRAMs' Liberty power plus the specification's
full-access figure for each macro (46.76 mW for the 12), so it is an
estimate and pessimistic by the Liberty part (35.96 mW). The activity
comes from a run without cell delays, so glitch power is left out.
