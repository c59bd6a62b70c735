Routing of the second clock tree
================================

The second clock-tree database (build/flow3, stages of commit 215aaa7) was
routed by the route stage: global route, bulk hold repair inside an
incremental global route, then detailed route on M1 to M7 at 8 threads.

Global route left no overflow at 20% usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              622194        237976           38.25%             0 /  0 /  0
   M3              832049        266676           32.05%             0 /  0 /  0
   Total          3993317        800428           20.04%             0 /  0 /  0

Hold repair on global-route parasitics added 408 delay cells in three
rounds. Detailed routing then converged slowly:

=========  ==========  ===========  ========
Iteration  Violations  Elapsed      Peak
=========  ==========  ===========  ========
0          25,913      22 min 40 s  23.4 GB
1          5,026       32 min 24 s  25.4 GB
2          4,052       26 min 19 s  25.6 GB
=========  ==========  ===========  ========

Most markers of the first pass were on M2: 9,363 end-of-line keep-out,
3,217 rechecks, 2,448 shorts and 1,853 end-of-line spacing, against 38%
global usage there. For part of the first two passes a second detailed
route of the first clock tree shared the machine and took 20 GB of memory;
it was stopped when free memory fell to 2 GB.

The fourth and fifth passes, which ended with no marker, are in r08.

The second pass removed only a fifth of the markers. What remains is
mostly on M2 (1,857 end-of-line keep-out, 434 end-of-line spacing, 212
shorts) and a steady 231 M1 spacing markers that no pass has changed:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0    434      0     41      0     21      0      0
   Metal Spacing      231     89      0    450      0     39      0      5
   Short                0    212      6    107      0     14      1      1
   eolKeepOut           0   1857      0    131      0     89      0      3

The later passes cleared all of these, the M1 markers included, so they
were not read further. Each of the first three passes took 22 to 32
minutes, so a higher global-route adjustment on M2, which would spread
wiring onto M3, is worth trying to shorten the route.
