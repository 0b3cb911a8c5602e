First synthesis and the lane count
==================================

The full RTL was synthesized at the slow corner with ``make synth`` at 12
lanes (``LANES=12``, build folder ``build/lanes12``) and at 8 lanes (the CI
run of commit 94e4ae5). Both runs used the RTL of commit 7a4f4b0, which
94e4ae5 leaves unchanged. The count per unit comes from the flow's own
report (``Cells per unit`` in ``logs/1_synth.log``), summed over the
instances of each module.

=============  =========  ========  ========  =======
Unit           Instances  12 lanes  8 lanes   Plan
=============  =========  ========  ========  =======
lane           12 or 8    33,786    22,631    26,000
best_merge     1          1,339     928       (array)
sig_update     1          8,964     9,237     4,000
search_ctl     1          7,811     7,254     2,000
sig_gen        1          7,679     7,679     3,000
rec_ingress    1          3,881     3,881     600
palette        1          3,224     3,224     3,000
ram_256x128    4          2,968     2,968     1,800
luma_arb       1          2,700     2,671     1,000
sad_check      1          2,531     2,532     3,000
src_ingress    1          1,924     1,984     1,000
ram_256x32     8          1,744     1,744     (wrappers)
axil_regs      1          1,121     1,173     1,000
recon_map      1          708       696       500
mbist          1          692       692       2,500
vec_egress     1          616       616       300
other          --         132       115       --
Total          --         81,820    70,025    48,000
=============  =========  ========  ========  =======

Yosys gives 18,347 um2 at 12 lanes and 16,900 um2 at 8 lanes, macros
included, with 31.0% and 30.2% of the cells in SLVT after mapping.

Diagnosis
---------

The count is 70% over the plan at 12 lanes. The match array is near its
estimate (35,125 with the merge, against 26,000). The rest is 46,695
against 22,000, for three reasons:

* ASAP7 has no flop with an enable, so every held register costs a flop
  and a multiplexer. ``sig_gen``'s two source luma buffers (1,024 bits) and
  ``sig_update``'s tile storage (1,152 bits) are held registers.
* ``search_ctl`` aligns the table words into columns, which the plan had
  put in the match array, and keeps about 1,290 flops for it.
* ``rec_ingress`` holds the block row buffer and the skid buffer (about
  800 flops).

Decision
--------

The plan sets ``LANES`` within 8 to 14 to come nearest 48,000 cells in
total. Eight lanes give 70,025, the nearest, so ``LANES`` is 8 from commit
ce6acab on. The text window is then 48 x 16 and the block period is
unchanged (two passes of 56 read cycles). The planned size is corrected
to 70,000 cells. No logic was added or removed to reach a size.
