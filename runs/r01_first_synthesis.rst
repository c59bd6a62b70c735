First synthesis and the table count
===================================

The first ORFS synthesis of the full RTL at 10 tables, at the SS corner with
LVT first, gave 63,135 cells besides the 20 SRAMs, 9,542 of them flops, with
233 clock gates. That is about 30% over the planned 48,000.

.. code-block:: text

   synth: 63135 cells excluding fakeram (20 macros, 9542 flops)

Counted per module with the hierarchy kept, the two ring rotates (the
redirect rebuild and the update engine's U0) were the largest single items.
The engine's rotate was written as a shift of the doubled ring, which Yosys
builds at 1,024 bits a level, and the history's rotated 512 bits a level with
the smallest shift first. Both now use one rotate module that shifts by the
largest amount first, so that each later level is trimmed to the bits that
reach the 256-bit window: 2,854 cells against about 4,350. Synthesis then gave
60,647 cells at 10 tables.

A table costs about 4,700 cells (two banks' tile logic, mostly the write
buffer and the word registers of U3 to U5, plus its share of the folds and
the decision), so 8 tables come nearest 48,000:

==========  ===================  ===============
Tables      Cells (synthesis)    Source
==========  ===================  ===============
10          63,135               first run
10          60,647               rotates trimmed
8           51,168               chosen
==========  ===================  ===============

``NUM_TABLES`` is therefore 8 (16 SRAMs). The count at 9 tables was not run;
by the per-table figure it would be about 55,900. The bench and the
reference model take their table count from the same package constant.
