==================================
001 First synthesis and N_UNITS
==================================

Cells per unit
==============

The whole top was synthesized at 6.25 ns against the slow corner, with the
technology LEF, same-polarity registers kept by name, and clock gates on
``sg13g2_slgcp_1``. The first synthesis inferred only 7 gates for 44
register bits (``[SEQ-011] module msp: 7 clock gates for 44 bits``), while a
track unit alone got 98. The cause was the ``test_mode`` bypass in
``msp_clk_rst``, which puts ``rst_n`` on the core's clears. With the reset's
maximum-delay exception and ``test_mode`` free in the flow constraints, those
clears counted as untimed, and no enable behind them was gated. The synthesis
script now times ``rst_n`` and ``test_mode`` against ``clk`` for synthesis
alone (the constraints are unchanged), and the log reads ``1709 clock gates
for 13398 bits``.

The cells per unit at commit 56aabb9 are given in the following table
(``flow/cell_counts.tcl``). The netlist is flat, so a combinational cell is
counted with the first register or macro that it feeds.

==================  ==========  =========
Unit                Logic       Buffers
==================  ==========  =========
12 track units      91,367      2,341
sort                5,422       889
broadcast, 3        8,557       1,189
seed selector       3,707       297
register block      3,283       276
link receivers, 4   2,829       102
table groups, 3     2,082       61
TAP                 227         2
MBIST               121         0
clocks and resets   9           2
top level           0           32
Total               117,604     5,191
==================  ==========  =========

The total also has 2 tie cells and 15 macros, 122,812 cells in all, with a
cell area of 1.82 mm2 besides the 0.742 mm2 of SRAMs.

Choice of N_UNITS
=================

The block was also synthesized with N_UNITS set to 8 in a copy of the
package, before and after the clock-gate fix. The counts are given in the
following table, buffers, ties and macros apart.

===========  ================  ===============  ===============
N_UNITS      Without gates     With gates       Against 105,000
===========  ================  ===============  ===============
8            96,735            80,597           -23%
12           138,780           117,604          +12%
===========  ================  ===============  ===============

N_UNITS stays at 12, the value nearest the estimate of 105,000 cells. At 12
the block is 12% over the estimate in cells, while its cell area of 1.82 mm2
is 4% under the 1.9 mm2 of the estimate, because the kit's cells are smaller
than the estimate assumed. The track units are the difference: 7,600 cells
each against the 6,900 planned. Nothing was padded or cut.

Open
====

About 300 register bits keep their enable multiplexers because their
enables are timed by the AXI budgets (configuration registers). The clock
gates that synthesis adds in the TAP leave their test enable unconnected in
the synthesized netlist, and the scan stage connects it to ``scan_en``.
