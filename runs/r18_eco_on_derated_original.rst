Two-entry allocation ECO on the original of r17
===============================================

The two-entry allocation ECO ran on the original that r17 laid out under
the SRAM check derate and signed off at 6095eb2. The run used the second
clone of r17, whose stages up to the original's final database were kept
by their content hash. The same record holds the throughput figures over
20 seeds and the hand-off views of both databases.

Throughput over 20 seeds
------------------------

``make throughput`` and ``make throughput-eco`` ran at d51543c (RTL as at
225b9c5) on the RTL at 8 and 12 tables and seeds 1 to 20, which is now the
script's default: 520 runs each, 228 s each target. Both fail, as before.
Ranges over seeds and table counts:

===================================  ==================  ==================  ==================  ==================
Workload                             Original, cycles    Original, lookups   ECO, cycles an      ECO, lookups in
                                     an update           in steal cycles     update              steal cycles
===================================  ==================  ==================  ==================  ==================
Sides 50:50, an update every 3       3.00 (offered)      2.1% to 2.8%        3.00 (offered)      2.2% to 2.8%
70% of blocks on one side            2.56 to 2.71        23.8% to 25.4%      2.74 to 2.90        24.6% to 26.9%
80%                                  3.09 to 3.25        29.0% to 30.4%      3.38 to 3.53        30.0% to 31.5%
90%                                  3.71 to 3.89        33.6% to 34.4%      4.05 to 4.22        34.6% to 35.7%
100%                                 4.49 to 4.59        37.9% to 38.4%      4.88 to 4.95        38.7% to 39.3%
Trained loops of 1 to 8 blocks       1.00 to 4.68        0% to 33.3%         1.00 to 4.68        0% to 33.3%
===================================  ==================  ==================  ==================  ==================

Against seeds 1 to 5 (r17), the ranges widen by up to 0.05 cycles on the
side mixes. Loops of 3 blocks now see steal cycles at some seeds (up to
8.2%, 9.4% on the ECO), and a loop of 5 blocks reaches 4.68 cycles, so
only loops of 1 and 2 blocks meet one update in three cycles with no steal
cycle at every seed. The loop figures follow the blocks' indices, which
the seed draws.

The ECO's frozen list
---------------------

The ECO removes 174 start cells of the new original, whose names differ
from release 1.1's, so ``make eco-final`` stopped on the frozen list until
``make eco-except`` wrote it again from the route phase (1ac9608).

First ECO: released nets left open
----------------------------------

``make signoff-eco`` ran at d51543c with that list. The detail phase
released 49 held nets after its first attempt and 2 more after the
second; the third left no marker. The repair made 131 threshold-voltage
swaps, which need no routing, and read setup +8.1 ps at SS and hold
+1.0 ps at FF. Sign-off then failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 51 of 55647 loaded nets have no or partial parasitics (unrouted or open?): _00101_, _00898_, _02237_, _02435_, _03222_ and 46 more
   FAIL  lvs          6 of 7 items passed
           fail opens: 51 of 55689 nets open: _07588_ (_67199_/C on M1 at 140.481 74.385 um does not reach _46666_/A), ...

The 51 open nets are the 51 released ones, and none of them had any wire
in the detail phase's output. That session loads the route phase's
database, in which only 695 nets had guides, nearly all of them the nets
left without wires: the global router skips wired nets. A net released in the detail
phase therefore had no guide, and the detailed router counted it (784
nets) but routed nothing for it and reported no marker. The run was
stopped there. In r15 and r16 the ECO released 36 to 38 nets and passed;
their repair passes routed again, and the repair's global route covers
every open net, which would have routed the released nets as well. That
explanation was not checked on those runs' databases, which no longer
exist.

Since 9110bc8 the detail phase routes every net globally again when it
releases nets (the wires stay, so only the open nets get guides), fails
when an open net has no guide, and fails when any net of two or more pins
is left without wires after the detailed route. That last test, run on the
failed database, named exactly the 51 released nets, and none on the
original's final database. The guide test, run on the route phase's
database with the 50 nets of the second run's release list stripped of
their wires and no new global route, named those 50 nets, and none before
they were stripped.

Second ECO
----------

``make signoff-eco`` ran again at 9110bc8 in the same clone. The patched
copy's synthesis ran again, since the patch's document hunks had changed,
and gave the same netlist: the cone stage was kept by its content hash.
The edit and route phases gave the same figures as before (setup -1.2 ps
at SS after the global-route repair, 24 hold cells, 482 cells added, 867
nets touched, 211 wires destroyed).

.. code-block:: text

   eco: detail attempt 1 left markers on 49 held nets; 49 released for attempt 2
   eco: detail attempt 2 left markers on 1 held nets; 50 released for attempt 3
   eco_nets_released                50
   eco_drc_markers                  0
   eco-repair: pass 1, 177 changes, 0 misses left
   eco-repair: pass 2, 0 changes, 0 misses left
   eco-repair: 84 swaps on cells outside the route phase's open cells

The second and third attempts read 13,840 guides, against 11,280 in the
first, so the released nets were routed; no net was left open. The
repair's first pass read setup -141.2 ps at SS on 39 endpoints of the
extraction, against -1.2 ps at global route, and ended at +7.1 ps; the
failing paths were not read. Sign-off then failed one item:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: _02294_ and net2922 at 153.188 95.700 um
   SIGNOFF FAIL tage_eco (not signed off): 27 passed; failed: routing

The flow's DRC deck passed. ``eco/drc_fix_nets.txt`` now names the pair
(c6ed72a), and ``make signoff-eco`` ran a third time. The late fix routed
the two nets again in 151 s with no marker; every earlier stage was kept.

Sign-off of the ECO
-------------------

.. code-block:: text

   fix_nets_rerouted                2
   fix_drc_markers                  0
   ECO size: PASS (745 changed of 54858, 1.36% against 3%)
   frozen_except: signoff/tage_eco.toml lists the 174 removed cells
   wire_check: PASS every untouched net keeps its wires but the 51 released
   SIGNOFF PASS tage_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS vt: SLVT 17.6% of 55166 cells (at most 25%), LVT 32.4%, RVT 50.0%
   PASS port_skew: 204 port registers, worst g_table[1].u_tile.u4_index[2]$_DFF_P_ at 41.6 ps from the mean arrival (limit 58.8)
   scan-sim: PASS, 32 of 32 chains deliver their pattern
   xcheck rtl: PASS, no unknown control output and no unknown response in a valid cycle
   xcheck netlist: PASS, no unknown control output and no unknown response in a valid cycle
   wire_check: PASS every untouched net keeps its wires
   unchanged_paths: FAIL (11 off by more than 0.1 ps, 0 untimed, 0 unmatched; 30 paths, worst difference 0.56 ps against 0.1 ps, 0 on a new route, 0 through changed logic)

The layout checker passed 9 of 9 items and the clock report all of its
own; the null ECO (the second ``wire_check`` line) held and released all
55,339 nets and left every wire as it was. The lock check is not
applicable in a clone outside the project folder. ``eco_compare.py``
counts 745 changed cells, the removed ones among them; sign-off's
``eco_changed_pct`` of 1.0409 counts added and resized cells.

==============================  ======================  ======================
Sign-off figure                 Release 1.1's ECO       r18, c6ed72a
                                (r15, r16)
==============================  ======================  ======================
SRAM setup and hold checks      50 ps                   55 ps (derated)
Setup WNS, SS                   +4.0 ps                 +7.1 ps
Hold WNS, FF and SS             +0.7 ps, +4.1 ps        +1.1 ps, +1.9 ps
Clock slew at TT (limit 60)     not recorded            53.5 ps
Port registers from the mean    41.0 ps                 41.6 ps
IR drop, power                  2.09%, 66.2 mW          2.09%, 66.0 mW
``eco_changed_pct``             1.9233                  1.0409
==============================  ======================  ======================

``runs/signoff.csv`` now holds the figures of r17's original and of this
ECO.

Unchanged paths
---------------

Of the 30 worst paths that run through no changed cell or touched net
(ten of each of slow setup, fast hold and fast setup), 11 moved by more
than 0.1 ps: 3 of slow setup by up to 0.29 ps, 6 of fast hold by up to
0.56 ps and 2 of fast setup by up to 0.20 ps, all on their own routes.
The nets on them were not read. Release 1.1 moved 14, by up to 2.36 ps.

Stage times
-----------

=====================================  ========  ===============================================
Stage                                  Finished  Notes
=====================================  ========  ===============================================
patched synthesis                      23:21     same netlist, cones kept
ECO edit and route phases              23:27     24 hold cells, 211 wires destroyed
detailed route, three attempts         00:25     31, 15 and 12 min at 12 threads, peak 14.1 GB
repair                                 00:47     22 min, two passes
late fix, final (third run)            01:15     151 s, then the final stage and its checks
sign-off                               01:30     about 15 min
own checks, null ECO, unchanged paths  01:44     the unchanged-path check fails
=====================================  ========  ===============================================

Views
-----

``make views`` on r17's original (at d51543c, whose inputs equal 6095eb2's)
and ``make views-eco`` on this ECO built all nine views of each, one
Liberty model a session at its own corner, and read the LEF and both
models back with the same 254 pins:

.. code-block:: text

   views: func slow worst setup slack 11.4 ps, hold 2.7 ps        (original)
   views: func fast worst setup slack 121.8 ps, hold 0.8 ps
   views: slow worst setup slack 11.4 ps, hold -13.4 ps
   views: fast worst setup slack 129.7 ps, hold -4.4 ps
   views: func slow worst setup slack 7.1 ps, hold 2.6 ps         (ECO)
   views: func fast worst setup slack 121.8 ps, hold 1.1 ps
   views: slow worst setup slack 7.1 ps, hold -14.2 ps
   views: fast worst setup slack 129.7 ps, hold -4.7 ps

The model sessions read the SDC without ``set_driving_cell``, so their
input edges are ideal; the paths behind their hold figures were not read.
The ECO's ``func slow`` hold, +2.6 ps in the flow's session, is +1.9 ps
in sign-off.

Not run
-------

No ``make signoff`` ran from an empty build folder at c6ed72a: the
original's stages come from r17's build, and its sign-off ran at 6095eb2.
The original's sign-off was not run again, since no input of its stages
changed. The failing paths of the repair's first pass and the nets of the
moved unchanged paths were not read.
