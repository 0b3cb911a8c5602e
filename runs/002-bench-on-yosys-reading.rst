Bench on the RTL as Yosys reads it
==================================

The first mutation run (``signoff run signoff/tonatiuh_ibc.toml --only
lock,design,bench,mutants``, RTL of commit ce6acab before its sig_gen
change) stopped before drawing any mutant, because the bench failed on the
design as Yosys reads it, with no mutant on:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 50 s
       error run: with no mutant on, run test=directed of tonatiuh_ibc_tb does not
       pass on the RTL as Yosys reads it: BENCH FAIL: 12 errors, after: ERROR at
       edge 393: block 1, frame 1 CTU (0,0) block 1 at (8,0): result d6b600f8
       (dx -8, dy 0, SAD 5814, text); the model allows d05600f8 (dx -8, dy 0,
       SAD 4182, text)

The same runs passed in Verilator on the RTL itself. Synthesis reads the RTL
with the same front end, so the netlist would have carried the fault.

Diagnosis
---------

Each unit in turn was taken from Yosys's reading (``read_slang
--keep-hierarchy; proc; write_verilog``) and simulated with the RTL of all
the others, on the directed and register runs. Only ``sig_gen`` failed. Its
source buffer was written with a variable part-select into an unpacked
array, ``buffer[write_buf][ing_beat[3:1]][32 * ing_beat[0] +: 32]``, which
Yosys read as always writing the same half row.

After that change the second mutation run failed the same way on block 3.
A side-by-side simulation of ``rec_ingress`` and its Yosys reading, 20,000
random cycles, showed ``row_buffer`` differing from the first block on. It
is written with ``row_buffer[64 * write_row +: 64]``.

Fix
---

Both writes now loop over constant indices and compare the index
(commits ce6acab and 7a4f4b0). The skid buffer's write in ``rec_ingress``
was changed the same way. The unit comparison then found no difference,
and the third mutation run passed:

=======================  ======================  =====================
Run                      Bench on Yosys reading  Mutants caught
=======================  ======================  =====================
ce6acab before sig_gen   fails (block 1)         none drawn
ce6acab                  fails (block 3)         none drawn
7a4f4b0                  passes                  27 of 30, 16 of 20
=======================  ======================  =====================

Not done: no other construct was searched for systematically. The
equivalence and gate-level checks of the full sign-off will compare the
netlist with the RTL once the design is routed.
