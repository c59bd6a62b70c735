Release 1.1 run and the tree nets' spacing in the ECO route
===========================================================

This run makes the release run of release 1.1, one ``make signoff`` from
a fresh clone whose build folder started empty, and reads why the
unchanged paths of the incremental ECO moved (runs/r15). It also records
a CI failure of the previous submission and its fix.

CI failure
----------

The CI run of d8b603d failed after 193 s in ``make eco-wires-bad`` with
make's error 141. The recipe piped the wire check through
``tee /dev/stderr | grep -q``: ``grep -q`` exits at its first match, and
when ``tee`` then writes the rest into the closed pipe it dies of SIGPIPE,
which ``pipefail`` turns into a failure. Whether it fails depends on
timing, so the same target had passed before. The recipe now writes the
check's output to a file and reads that (fefe5fc). The test was seen to
fail on a bad case: with the released list emptied, the target stopped
with "the moved wire, released, was not passed as released_rerouted 1".
``.ci/run`` then passed at fefe5fc in a fresh clone with an empty HOME in
14 min 15 s.

The release run
---------------

``make signoff`` ran at fefe5fc in a fresh clone with an empty build
folder. The experiments below ran beside it with their OOM score raised:
at 7 threads during the original's route, and one at 12 threads, at a
lower priority, during the ECO's route and repair. It took 3 h 56 min (14,172 s, peak 26.7 GB) and exited
2, from ``make eco-paths`` alone.

=====================================  ================  ==============================================
Stage                                  Finished          Notes
=====================================  ================  ==============================================
synthesis to clock tree                02:49             clock tree 7.8 min
route                                  04:17             88.1 min, peak 26.7 GB
route repair, final                    04:27             31 swaps; final database byte-identical to release 1.0's
``signoff-original`` and own checks    04:45
ECO synthesis and cones                04:45
ECO route stage                        05:37             52 min: edit, route, three detailed-route attempts (36, then 1 held net named; 37 released)
``eco-repair``                         06:06             three passes: 648, 6 and 0 changes
``eco-fix``, ``eco-final``             06:09
``signoff-eco`` and own checks         06:29
=====================================  ================  ==============================================

Results:

- ``SIGNOFF PASS tage: 28 passed`` (frozen, antenna, rebuilt, levels,
  faults and record not applicable). The final database has the same MD5
  as release 1.0's (``b8507635...``), so every figure of the original
  equals release 1.0's. Own checks: layout checker 9 of 9 (SLVT 17.3%),
  clock report (41.1 ps port-register arrival), scan shift simulation 32
  of 32 chains, four-state reset simulation on the RTL and the netlist:
  all pass.
- ``SIGNOFF PASS tage_eco: 28 passed`` (lock, antenna, rebuilt, levels,
  faults and record not applicable), ``eco_changed_pct`` 1.9233. The ECO's
  final database has the same MD5 as the r15 database in the clean clone
  (``9826f608...``), so its sign-off figures are r15's: setup +4.0 ps at
  SS, hold +0.7 ps at FF, power 66.16 mW; ``runs/signoff.csv`` was
  rewritten with the same values. Own checks: layout checker 9 of 9
  (SLVT 17.8%), clock report (41.0 ps), scan shift simulation 32 of 32,
  four-state reset simulation on RTL and netlist, the null ECO (every
  wire unchanged) and the wire check (every untouched net kept but the
  38 released): all pass. The ECO-size line of ``eco-final`` counts
  1,232 of 55,009 (2.24%), as it counts the 174 removed cells too.
- ``make eco-paths`` fails as in r15: 14 of the 30 worst unchanged paths
  moved by more than 0.1 ps, at most 2.36 ps.

``make views-eco`` did not run in this run; it ran in r15 on the same
database (same MD5).

Why the unchanged paths moved
-----------------------------

The sign-off command's SS extractions of the original and of the r15 ECO
(``parasitics/SS.spef``) were compared net by net on each net's total
capacitance with a probe script kept outside the repository. Of 55,492
nets, 13,750 that the ECO neither touched nor released changed: 4,345 by
more than 0.01 fF, 1,301 by more than 0.1 fF and 166 by more than 1 fF.
Their wires are unchanged; the new wires beside them add coupling.

The nets of the 20 paths at FF that ``make eco-paths`` compares were read
from the ECO database. On every one of them the nets that changed are
clock tree nets: ``clknet_0_clk_root`` +3.65 fF (of 7.42 fF),
``clknet_2_0__leaf_clk_root`` +1.01 fF, ``delaynet_52_core_clk``
+0.67 fF, ``clknet_leaf_4_clk_root`` +0.59 fF and ``clk_root`` +0.14 fF;
no data net on them moved by more than 0.02 fF. r15 named ``clk_root``
alone; the larger change is on the net after the root buffer.

The tree builder gives the tree's upper nets a non-default rule: 376 nets
with ``CTS_NDR_*``, each at twice the minimum spacing (36 nm on M1 to M3,
48 nm on M4 and M5, 64 nm on M6 and M7). The ECO's detailed route holds
every kept wire as special wiring, and the router spaces a new wire from
special wiring by the layer's own rule, so the held tree nets lost their
rule's spacing: 162 of the 376 changed, ``clknet_0_clk_root`` most.

Experiments
-----------

Each ran the ECO's stages by make in a copy of the clean clone's build
folder (the r15 stages), with the changed scripts, at the thread count
given. The coupling figures compare the flow's own extraction
(``extract_parasitics`` with the platform's rules) of the ECO's
detailed-route database, before repair, with that of the original, over
the tree nets that the ECO neither touched nor released.

.. list-table::
   :header-rows: 1

   * - Variant
     - Detailed route
     - Tree nets changed by more than 0.1 fF
     - Summed change of tree nets
   * - r15 (held wires, no spacing kept)
     - 3 attempts, 37 released, 0 markers
     - 118, 42 of them with the rule
     - +50.8 fF
   * - the rule's nets: held boxes grown by the rule's extra spacing on M2
       and up (ccc4388), 7 threads
     - 3 attempts (35, then 1 held net named), 36 released, 0 markers
     - 84, 7 with the rule
     - +21.1 fF
   * - every tree net's boxes grown (the rule's nets by the rule, the other
       1,066 by the layer's spacing), 7 threads
     - attempts 1 and 2 named 49 and 3 held nets (12 of the 52 tree nets);
       attempt 3 left one M2 spacing marker between the new net
       ``net4006`` and the SRAM of table 5's bank 1, on no held net, and
       the stage stopped
     - not extracted
     - not extracted
   * - the rule's nets as above, the other tree nets grown by the layer's
       spacing on M3 and up only, 12 threads
     - four attempts named 33, 4, 1 and 1 held nets (3 tree nets among the
       38 released); attempt 4 left one M3 short between the held
       ``net1759`` and the new ``eco_net_303``, and the stage stopped at
       its attempt limit
     - not extracted
     - not extracted

The grown boxes are special wiring of the same net and go with it after
the route; M1 is left alone, since the cells' pins lie there. With them,
``clknet_0_clk_root`` changed by +0.91 fF against +3.65 fF. Growing every
tree net's boxes broke the route and released 12 tree nets, whose wires
are then laid again: that moves clock arrival more than coupling does, so
that variant was dropped. Growing the other tree nets on M3 and up only
left the cells' M2 access alone, but the route still ended with a short
after its fourth attempt; it was dropped too.

The rule variant went on through repair, the late fix and the final stage
(the repair at 4 threads). Its route stage ran again at the flow's 12
threads when ``make eco-paths`` was called without the experiment's
thread setting, which the stage's key holds: the detailed-route database
came out the same, and the repair stage was kept on its content hash. Figures:

- Repair: SS setup -120.1 ps before (r15: -113.0 ps), FF hold -7.2 ps;
  pass 1 made 651 swaps and added 12 cells and 1 hold cell, pass 2
  changed nothing; 527 swaps outside the route phase's open cells.
- Late fix: the two nets of ``eco/drc_fix_nets.txt`` routed again, 0
  markers, 121 s.
- ``eco-final``: 1,235 of 55,009 changed (2.25%); the wire check passed
  with 215 rerouted, 526 new, 37 released and 55,106 kept.
- ``make eco-paths``, with release 1.1's late-fix pair still in the
  list: 14 of 30 paths moved by more than 0.1 ps, at most 0.73 ps (r15: 2.36 ps). At FF setup the ports' paths to
  ``l0_request_valid`` and ``l0_redirect_valid`` moved 0.64 ps against
  2.36 ps; the hold paths into table 5's bank 1 moved 0.37 to 0.73 ps.

The spacing change is committed at ccc4388. The remaining moves come from
new wires beside tree nets without the rule (the leaf and lower nets),
which the original route also left at the minimum spacing.

Sign-off of the ECO of ccc4388
------------------------------

``make signoff-eco`` on that database (clone of the clean clone's build
folder, stages kept by content hash; not an empty-folder run) first gave
``SIGNOFF FAIL tage_eco: 27 passed; failed: routing``: one
``Corner_Spacing`` marker on M4 at (96.526, 77.988) um between the ECO's
net ``eco_net_139`` and the kept net
``g_table[5].u_tile.bank_write_data[103]``, which the detailed router had
not reported. r15's route had one such marker too, on M3, between another
pair. The late fix's list (``eco/drc_fix_nets.txt``) named r15's pair,
whose wires are not where the new route put its own; it now names the new
pair. ``make eco-fix`` routed the two again with every other wire held (0
markers, 90 s), ``eco-final`` passed (wire check: every untouched net
kept but 37 released), and the sign-off command then gave
``SIGNOFF PASS tage_eco: 28 passed`` (lock, antenna, rebuilt, levels,
faults and record not applicable): setup +10.4 ps at SS, +121.6 ps at FF;
hold +1.1 ps at FF, +3.9 ps at SS; IR drop 2.09%; power 66.15 mW;
``eco_changed_pct`` 1.9288. These figures stay out of
``runs/signoff.csv``, which holds release 1.1's. The project's own checks
on it passed: layout checker 9 of 9, clock report (41.5 ps port-register
arrival), scan shift simulation 32 of 32 chains, four-state reset
simulation on the RTL and the netlist, and the null ECO. ``make
eco-paths`` failed as before: 14 of 30 paths moved by more than 0.1 ps,
at most 0.72 ps.

``runs/placed_tage_eco_r16.png`` (255 kB) is the ECO database of
ccc4388 drawn by ``make pictures PICTURE_DB=<that ECO's final database>
PICTURE_BASE=<the original's final database>``: 55,309 cells drawn, 526
added and 535 resized marked. Release 1.1's ECO is
``runs/placed_tage_eco_r15.png`` (the same database as this run's).

What was not run
----------------

- The ECO of ccc4388 has no release run, and ``make views-eco`` did not
  run on it.
- The detailed router leaves a corner-spacing marker between a new wire
  and a held one that only sign-off's routing check finds (one in r15,
  one here), so the late fix's list holds for one route only; a change
  that moves the route needs a sign-off run to name the next pair. Why
  the router misses it was not read.
- The route phase's estimate gap at ``u_engine.enable_mask[7]`` was not
  traced (the rule variant read -120.1 ps before repair).
