ECO closure and release run
===========================

This run takes the two-entry allocation ECO of r12 to a clean route and a
repaired, signed-off database, and then signs off the original and the ECO
in one ``make signoff``. The ECO runs in the clean clone of r12, on the
same r12 final database (SIGNOFF PASS), at 12 threads for its route phase
and 8 for the rest.

Cause of the 21 markers of the second ECO
-----------------------------------------

The second ECO's detailed route held 21 violations on M1 and M2 (runs/r12).
Its route phase was run again up to the global route in a scratch folder
with the database written, and ``check_placement`` on it read:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (8).
    hold_delay_1681
    hold_delay_3063
    ...
    hold_delay_3069
   [ERROR DPL-0033] detailed placement checks failed.

The hold repair names its delay cells ``hold_delay_N`` with the first
serial that is free in the block. The sweep had removed eight of the
original's delay cells, so eight of the twelve new ones took those names,
with the same masters. The route phase takes a cell whose name and master
match the original as unchanged and locks it before legalisation, so
these eight stayed where the repair had put them, at their sinks' pins and
off the site grid, over their neighbours. M1 carries no wire here, so
such overlaps explain the M1 spacing and shorts that the router could not
clear. The markers' places were not read; the evidence is that the route
with this fixed ended with none (below). The same mistake also counted the eight as moved start cells rather than new
ones.

Fix (50ea062): the route phase starts the delay-cell serial above the
original's highest, every legalisation ends with ``check_placement``, and
the change count stops on a start cell that kept its master but moved.
That last check was seen to fail on the unfixed route phase (a scratch
copy without the first two changes, run to the global route):

.. code-block:: text

   eco: grt_repaired   setup 4.8 ps (TNS 0.0), hold at FF 3.0 ps
   FLOW-FAIL: hold_delay_1681 has its old master but moved: a new cell under an old name

Third ECO: clean route (50ea062)
--------------------------------

``make eco-final`` in the clean clone. Up to the global route the figures
equal the second attempt's, and the count now reads the eight delay cells
as new:

.. code-block:: text

   eco: grt_repaired   setup 4.8 ps (TNS 0.0), hold at FF 3.0 ps
   eco: 468 cells added, 32 resized, 182 removed, 7 moved, 669 nets changed

Every one of the 55,318 wired nets was routed again from a fresh global
route; 669 of them differ from the original in their pins. The 182
removed cells are the 174 swept ones and 8 buffers that setup repair took
out. With the 7 moved start cells (all of them resized) they
are the same 189 names that ``signoff/tage_eco.toml`` already listed
under ``except``. The detailed route, from the guides with every wire
destroyed:

=========  ==============  ============
Iteration  Violations      Elapsed
=========  ==============  ============
0          23,052          13 min 59 s
1          4,101           20 min 6 s
2          3,320           13 min 33 s
3          128             8 min 26 s
4          1               1 min 20 s
5          0               1 min 9 s
=========  ==============  ============

The detailed route took 58 min 36 s and the route phase 66.6 min, with a
28.4 GB peak. For 11 minutes of the first pass another detailed route (the
release run's original, below) shared the machine, until it was paused.
The final stage, on the ECO's own extraction, then read:

.. code-block:: text

   setup_wns_slow_ps                -57.4
   setup_tns_slow_ps                -482.4
   hold_wns_slow_ps                 0.1
   hold_wns_fast_ps                 -1.6

The worst setup paths were the copied cones again (``enable_mask[6]`` to
``u5_allocate[8]``, -57.4 ps) and original paths from ``l0_addr[11]`` into
SRAMs and clock-gate enables (-22.9 ps), which met timing in the original.
Every wire had been laid again, so the original paths were routed anew
too, and the global-route estimate (+4.8 ps) did not hold once extracted.

Repair on the routed ECO (23c94d6)
----------------------------------

The original closed its last misses with the route stage's repair script,
which swaps threshold voltages on the routed database with no new cell or
wire. The ECO had no such stage. A probe ran that script on the ECO's
routed database:

.. code-block:: text

   route_repair: 130 cells one flavour faster, 3 one slower
   route_repair: hold swaps: 0 data-path cells, 0 flops, 2 clock buffers; 0 endpoints under the margin left
   route_repair: after_setup_wns_slow_ps      -4.2
   route_repair: after_hold_wns_fast_ps       1.2

The path left at -4.2 ps runs from ``l0_addr[7]`` to the clock gate of
``g_table[1]``'s valid bits. It was not under the 2 ps margin when the
pass chose its cells; the pass's own swaps, two clock buffers made faster
for hold among them, moved it. A second pass over the result took it:

.. code-block:: text

   route_repair: 3 cells one flavour faster, 0 one slower
   route_repair: after_setup_wns_slow_ps      6.2
   route_repair: after_hold_wns_fast_ps       1.2

``eco/eco.mk`` now has an ``eco-repair`` stage between ``eco`` and
``eco-final`` that runs the route stage's repair script twice, each pass in
its analyse and apply sessions (about 5 minutes a pass). The first pass
made 135 swaps (83 to SLVT, 51 to LVT, 1 to RVT) and the second 3. Neither
left a slew, capacitance or hold miss, so neither ran a route.

``make eco-final`` in the clean clone kept the ECO route by content and
ran the repair and the final stage:

.. code-block:: text

   setup_wns_slow_ps                6.2
   setup_tns_slow_ps                0.0
   hold_wns_slow_ps                 3.0
   hold_wns_fast_ps                 1.2
   standard cells: 55009 original, 55295 ECO
     added       468
     resized     129
     removed     182
   ECO size: PASS (779 changed of 55009, 1.42% against 3%)
   frozen_except: signoff/tage_eco.toml lists the 189 removed cells

The project's own size check counts the removed cells too. The issue's
bound counts instances added and resized: (468 + 129) / 55,009 = 1.09%.
The 129 resized start cells are those whose master now differs from the
original's, by the route phase's repair (32 before the swaps) or by the
swaps; the swaps on new cells leave the added count as it was.

=========================  ============  ===========  ============
Figure (final stage)       Original r12  Third ECO    After repair
=========================  ============  ===========  ============
Setup WNS, SS              +4.0 ps       -57.4 ps     +6.2 ps
Setup TNS, SS              0             -482.4 ps    0
Hold WNS, FF               +1.1 ps       -1.6 ps      +1.2 ps
Hold WNS, SS               +1.9 ps       +0.1 ps      +3.0 ps
Router markers             0             0            0
=========================  ============  ===========  ============

Views of the ECO
----------------

``make views-eco`` at 23c94d6 in the clean clone built all nine views from
the repaired ECO database and read them back:

.. code-block:: text

   views: tage_eco.lef reads back, 231.12 x 153.36 um, 254 pins
   views: func slow worst setup slack 6.2 ps, hold 3.0 ps
   views: func fast worst setup slack 120.6 ps, hold 1.2 ps
   views: slow worst setup slack 6.2 ps, hold -14.3 ps
   views: fast worst setup slack 128.4 ps, hold 0.5 ps
   views: build/views/tage_eco/tage_eco_slow.lib reads back with the same 254 pins
   views: build/views/tage_eco/tage_eco_fast.lib reads back with the same 254 pins

As for the original, the two model sessions time the block with ideal
input edges (no ``set_driving_cell``), and the paths behind their hold
figures were not read.

Release run (23c94d6)
---------------------

``make signoff`` ran once in a fresh clone of 23c94d6, whose build folder
held a copy of the clean clone's stage results. Every stage kept its
result by content hash: synthesis to the final database were built by
make from an empty folder in r11 and r12, the ECO route at 50ea062 and its
repair and final stage at 23c94d6 in this run. The command therefore ran
the sign-off command and the project's own checks on both databases, in
24 minutes:

.. code-block:: text

   SIGNOFF PASS tage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS vt: SLVT 17.3% of 55009 cells (at most 25%), LVT 32.6%, RVT 50.1%
   SIGNOFF PASS tage_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS vt: SLVT 17.6% of 55295 cells (at most 25%), LVT 32.5%, RVT 49.9%
   PASS port_skew: 204 port registers, worst g_table[4].u_tile.u4_word[28]$_DFF_P_ at 40.0 ps from the mean arrival (limit 58.8)
   make signoff exit 0

On the ECO, sign-off's frozen check read 0 changes to pins, pin order,
outline and placement outside the 189 listed cells, and the goal
``eco_changed_pct`` read 1.085 against 3. ``lock`` is not applicable in
the patched copy, which has no lock folder beside it; the original's run
compared the same limit files. The scan shift simulation passed on all 32
chains of each database, and the four-state reset simulation on each RTL
and netlist.

==============================  ===================  ===================
Figure (sign-off)               Original             ECO
==============================  ===================  ===================
Setup WNS, SS (TNS)             +4.0 ps (0)          +6.2 ps (0)
Setup WNS, FF                   +410.9 ps            +410.3 ps
Hold WNS, FF (shift)            +1.1 ps (+1.4 ps)    +1.2 ps (+1.6 ps)
Hold WNS, SS                    +3.9 ps              +3.0 ps
Slew and capacitance            none over            none over
Port-register arrival, SS       41.1 ps              40.0 ps
Register skew, SS (clock rpt)   107.3 ps             113.0 ps
IR drop, worst rail             2.08%                2.09%
Power, TT                       65.7 mW              66.1 mW
Placed cells                    55,009               55,295
Update interval, workload       2.20 cycles          2.17 cycles
Lookup latency                  5 cycles             5 cycles
==============================  ===================  ===================

The worst setup path of the ECO is still a copied cone
(``enable_mask[7]`` to ``u5_allocate[13]``). The worst hold at FF is a
buffer word into an SRAM's write data, as on the original.

Empty-folder rebuild of the original (50ea062, 26edc1e)
-------------------------------------------------------

A second fresh clone, at 50ea062 with an empty build folder, ran ``make
signoff`` from 06:19. Synthesis, floorplan, placement and the clock tree
were rebuilt, and the route stage's detailed route was under way when the
kernel's out-of-memory killer stopped it at 07:49:

.. code-block:: text

   Out of memory: Killed process 28465 (openroad.bin) total-vm:26656764kB, anon-rss:25628368kB

At that time the release run's sign-off (12 jobs) and the ECO's views had
been started beside it. Earlier, a watcher meant to pause this route while
the ECO's route ran had paused the stage script instead of the router,
and the two detailed routes shared the machine for 11 minutes until the
router was paused by hand. Only one detailed route, with nothing large
beside it, fits in the machine's 47 GB.

The clone was brought to 26edc1e, whose flow files equal 50ea062's, and
``make signoff-original`` ran there with nothing else on the machine.
The stages up to the clock tree were kept, and the route stage, the
repair stage and the final stage ran. Each database matches the one that
the clean clone built in r11 and r12, byte for byte (the first 12 hex
digits of each SHA-256 are shown):

=============================  ====================  ==================
File                           Empty-folder clone    Clean clone (r12)
=============================  ====================  ==================
Floorplan database             9b7cc2c6b009          equal
Placed database                4a1b3f923398          equal
Clock-tree database            1441d7619716          equal
Routed database                65f2e87a7b0a          equal
Repaired and final database    c62286558da7          equal
Final netlist                  516debd052e6          equal
=============================  ====================  ==================

The synthesized netlist differs only in the checkout's path inside its
``src`` attributes, the SPEF only in its date line, and the GDS only in
its time stamps (KLayout's ``strmcmp`` found no difference). The route
stage took 102 min (107 min in r11), with the same violation counts in
each pass (22,086, 3,808, 3,132, 90, 3, 3, 0). The target then gave
SIGNOFF PASS on ``tage`` (28 passed) with the same figures as above, and
the layout checker, the clock report, the scan shift simulation (32 of 32
chains) and the four-state reset simulation passed. The ECO was not
rebuilt in this clone.

Weaknesses found
----------------

- ``set_dont_use`` on SLVT in the route phase did not hold the resizer's
  threshold-voltage moves: 13 of the 32 cells that it resized went to
  SLVT. The layout checker's SLVT share covers the total.
- The delay-cell names are now safe, but the resizer's own names
  (``rebuffer``, ``wire``, ``split``) could still take a name that the
  route phase removed earlier in the same session. The count's new check
  stops the stage if such a cell keeps the old master. One of a different
  master would be counted as resized and moved rather than added and
  removed, which leaves the share the same.
- The route phase and both repair passes ran only on this database.
