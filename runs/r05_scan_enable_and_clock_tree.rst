Scan-enable tree and the first clock trees
==========================================

Scan enable
-----------

Global routing of the first tree database warned of one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 8260 terminals.

Both modes hold ``scan_en`` by case analysis, so ``repair_design`` never saw
the net, and the SE pins had about 113 ns of slew. Freeing the net for
repair built a chain of 319 buffers in series, over 2.4 ns from the pin to
the last load. The placement stage now drives each 12 um group of loads from
a ``BUFx4`` (334 leaves) under 15 ``BUFx12f`` trunks, repairs the top net with
``scan_en`` free, and holds it again before setup repair. The furthest SE pin
is then 4 buffers from the port, about 910 ps at the slow corner.
``repair_tie_fanout`` also split the one tie cell that fed 53 loads across
the die into 52 local cells. Placed timing did not move (WNS +44.8 ps).

Clock tree
----------

The tree is rooted at (114.75, 119.34) um, the middle of the north band.
The SRAM clock pins are taken off the tree while it is built and hung back
on their bank gates, which are upsized to ``ICGx4`` and padded with buffers
until each SRAM lands on the registers' mean arrival.

In the first tree the register clock gates stayed where placement had put
them, some far from their registers (``u_engine.u_allocate_gate`` gave
237 ps of slew into its first buffer), and hold repair needed 4,427 cells.
The second tree moves each register gate to the middle of its registers as
an ``ICGx2`` before the tree is built.

========================  ===============  ===============
Figure, after the tree    First tree       Gates moved
========================  ===============  ===============
Cells added               6,422            4,746
Hold cells                4,427            2,875
Setup WNS, slow           +5.8 ps          +1.5 ps
Hold WNS, fast            -13.3 ps         +4.8 ps
Hold WNS, slow            +7.7 ps          +5.9 ps
SRAMs from flop mean      -12.3 to +4.9    -5.3 to +31.3
========================  ===============  ===============

The first tree's clock report (``make clock-report`` on placement
parasitics) gave a mean insertion delay of 484.9 ps at the slow corner and
306.4 ps at the fast one, 91.6 ps and 63.0 ps of skew, and port registers
within 26.1 ps (slow) and 13.9 ps (fast) of their own mean. The report was
not yet repeated on the second tree. Both trees were built from the placed
database with the scan-enable tree (commit 215aaa7 for the second).
