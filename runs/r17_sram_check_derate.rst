SRAM check derate and a new layout of the original
==================================================

The constraints now derate the SRAM's setup and hold checks, so both
databases were laid out again. The same run took up three more changes
that need no layout: sign-off's equivalence holds ``scan_en`` only, the
bench has a twelfth run that drives ``test_mode`` high, and the size
check reads the locked 48,000 cells.

SRAM check derate
-----------------

Both modes set ``set_timing_derate -cell_delay`` on the SRAM cells, which
OpenSTA applies to the macro's delay arcs only. A one-flop OpenSTA session
with the SS sequential Liberty and the SRAM's view read 50.0 ps of library
setup and hold time into ``addr_in[0]`` with or without those lines, and
55.0 ps for each once ``-cell_check`` derates of 1.10 were added. Both SDC
files now carry them (5167794). Placement then read a required time of
1,086.0 ps on its worst path into an SRAM (1,176 - 35 - 55), against
1,091.0 ps before.

The run
-------

``make final`` ran at 5167794 in a fresh clone whose build folder started
empty, at 8 threads. The later commits change no input of synthesis to
the route stage: a second synthesis at 32bf6ff gave a netlist that differs
from the first only in its source-path attributes, and in the clone every
stage up to ``final`` was kept by its content hash.

=====================================  ========  ===============================================
Stage                                  Finished  Notes
=====================================  ========  ===============================================
synthesis, floorplan                   15:11     51,168 cells, 8,078 flops
global placement, placement            15:19     setup +14.2 ps at SS, 55.2% utilization
clock tree                             15:27     7.8 min, setup +0.1 ps, hold +4.8 ps at FF
route                                  17:13     106.6 min (detailed route 97 min), peak 26.5 GB,
                                                 0 markers
route repair, final                    17:25     29 swaps; setup +11.4 ps at SS, hold +1.1 ps at FF
=====================================  ========  ===============================================

Clock slew at the typical corner
--------------------------------

The sign-off command failed this database on one item:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 80.323 ps (at most 60), g_table[1].u_tile.u3_tag[5]$_DFF_P_/CLK; 20 of 8078 pins over
   SIGNOFF FAIL tage (not signed off): 26 passed; failed: clocks

All 20 pins hang on one net, ``g_table[1].u_tile.u3_clk``, driven by its
``ICGx2`` with no buffer. The clock-tree stage takes the buffers out below
a gate whose port registers arrive more than 30 ps late, so that they come
earlier; here it left 20 flops spread over 15.9 x 21.9 um on the gate.
Every other register gate keeps its buffers. The stage has no slew check
at the typical corner, and release 1.1's layout had no such gate.

In an OpenROAD session with the TT libraries and the flow's extraction,
the net read 80.3 ps as in sign-off. The same net read 72.3 ps with the
gate swapped to SLVT, 57.3 ps as an ``ICGx3`` and under 50 ps as an
``ICGx4``, the bank gates' size. As an ``ICGx4`` the 20 flops' clock came
18.5 ps earlier at SS, and the hold slack of paths from them fell from
+2.9 ps to -5.4 ps at FF.

The repair stage now finds register gates that drive more than 16 clock
pins with no buffer between and resizes them to ``ICGx4`` in its ECO
round, whose hold pass covers the earlier clock (44f9e1b, 4d170bc). Its
first try resized the gate before the round's snapshot, so the round
locked it and stopped on the overlap with the next cell (DPL-0033). The
second left one M2 short between the held net ``net3064`` and a new net
after 20 passes, and the stage had no retry. The apply phase now releases
the held nets that the markers name and runs again, at most four times,
as the ECO's detail phase does (12c237f). The stage was run again in a
second clone at 12c237f from the first clone's stages:

.. code-block:: text

   repair: apply attempt 1 left markers on held nets; 1 released for the next
   clock_gates_upsized              1
   eco_hold_cells                   7
   eco_cells_added                  17
   eco_cells_resized                1
   eco_nets_touched                 38
   eco_drc_markers                  0

The 17 new cells are the 7 delay cells and 10 buffers that the round's
``repair_design`` put on nets it read as slow under wire-load models,
since the round gives it no estimated parasitics; the ECO's repair passes
behave the same. The final stage read setup +11.4 ps at SS and hold
+1.0 ps at FF. An ECO started on the first final database was stopped
when the original changed.

Short inside the resized gate
-----------------------------

Sign-off of that database passed the clock slew but failed three checks
on two spots:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: _26505_ to the inside of g_table[1].u_tile.u_u3_gate.u_icg
   FAIL  routing      5 of 7 items passed
           fail rules/Corner_Spacing/M3: 1 in build/signoff/tage/routing/violations.txt: net2585 and net3930 at 141.039 32.734 um
           fail rules/Short/M2: 1 in build/signoff/tage/routing/violations.txt: _26505_ and inst:g_table[1].u_tile.u_u3_gate.u_icg at 80.791 50.949 um
   FAIL  drc          3 of 4 items passed
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (141.04, 32.73) in tage; stock blocks have none
   SIGNOFF FAIL tage (not signed off): 24 passed; failed: routing, drc, lvs

The ``ICGx4`` has shapes on M2 inside it, and ``_26505_`` kept an M2
wire across the place where the wider gate now stands. The round holds
every kept wire as a fixed shape, and the router reported no marker. The
corner spacing lies between a held net and ``net3930``, one of the round's
new nets, which is the miss that the ECO's routes showed in r15 and r16;
the original has no late fix for it.

Since 4e8fee5 the round also routes again each net with a wire on M1 or
M2 over a new, moved or widened cell, on a layer that the cell's master
uses (``::eco::crossing_nets``). On the database above it found
``_26505_`` among 7 nets over the gate in 11 s. The stage ran again in
the second clone; the round found 3 more nets over its 18 changed cells,
and its first attempt left the same M2 short between ``net3064`` and a
new net, which the second attempt cleared:

.. code-block:: text

   eco: 3 more nets have wires over 18 changed cells on their layers
   eco: 17 cells added, 1 resized, 0 removed, 41 nets touched
   repair: apply attempt 1 left markers on held nets; 1 released for the next
   eco_drc_markers                  0

The final stage again read setup +11.4 ps at SS and hold +1.0 ps at FF.
Sign-off passed LVS on this database but failed routing and DRC on the
same M3 corner spacing between ``net2585`` and ``net3930``.

Late fix of the original
------------------------

The original now has the ECO's late fix as a stage of its own
(``make route-fix``, 6095eb2): the nets listed in
``flow/drc_fix_nets.txt`` lose their wires and are routed again with
every other wire held. It routed the two nets in 133 s with no marker.
``make signoff-original`` on that database, in the second clone:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tage: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS vt: SLVT 17.4% of 54858 cells (at most 25%), LVT 32.4%, RVT 50.2%
   PASS port_skew: 204 port registers, worst g_table[1].u_tile.u4_index[2]$_DFF_P_ at 41.5 ps from the mean arrival (limit 58.8)
   scan-sim: PASS, 32 of 32 chains deliver their pattern
   xcheck rtl: PASS, no unknown control output and no unknown response in a valid cycle
   xcheck netlist: PASS, no unknown control output and no unknown response in a valid cycle

The lock check is not applicable in a clone outside the project folder.
The layout checker passed 9 of 9 items and the clock report all of its
own; ``make signoff-original`` exited 0.

==============================  ======================  ======================
Sign-off figure                 Release 1.1 (r16)       r17, 6095eb2
==============================  ======================  ======================
SRAM setup and hold checks      50 ps                   55 ps (derated)
Setup WNS, SS                   +4.0 ps                 +11.4 ps
Hold WNS, FF and SS             +1.1 ps, +3.9 ps        +0.8 ps, +2.7 ps
Clock slew at TT (limit 60)     not recorded            53.4 ps
Port registers from the mean    41.1 ps                 41.5 ps
IR drop, power                  2.08%, 65.7 mW          2.08%, 65.6 mW
==============================  ======================  ======================

The figures of this database are not written to ``runs/signoff.csv``,
which keeps release 1.1's.

Checks that need no layout
--------------------------

Every sign-off run of this record read the new configuration: its
equivalence check, with ``scan_en`` held and ``test_mode`` free, passed
6 of 6 items, and its size check passed on 51,168 cells against the
72,000 that 48,000 planned cells allow. Its bench passed all 12 runs,
``test=test_mode`` among them. That run fails with the bank enable's
``test_mode`` term removed from a copy of the RTL, on all three of its
checks:

.. code-block:: text

   ERROR cycle 341 (test_mode): the target hit in test mode, so a bank was read
   ERROR cycle 487 (test_mode): the target hit after capture traffic in test mode, so a bank was read
   ERROR cycle 1271 (test_mode): target prediction 000000000000 pointer 6 after the reset in test mode, expected 04a44b44f092 and 6
   BENCH FAIL

Throughput under full lookup load
---------------------------------

``make throughput`` and ``make throughput-eco`` ran on the RTL at 8 and
12 tables, seeds 1 to 5, 10,000 measured cycles for the side mixes and
6,000 after training for the loops. Both fail. Ranges over seeds and
table counts:

===================================  ==================  ==================  ==================  ==================
Workload                             Original, cycles    Original, lookups   ECO, cycles an      ECO, lookups in
                                     an update           in steal cycles     update              steal cycles
===================================  ==================  ==================  ==================  ==================
Sides 50:50, an update every 3       3.00 (offered)      2.1% to 2.6%        3.00 (offered)      2.2% to 2.6%
70% of blocks on one side            2.59 to 2.67        24.0% to 24.9%      2.76 to 2.84        25.2% to 26.5%
80%                                  3.12 to 3.21        29.2% to 30.0%      3.40 to 3.53        30.0% to 31.4%
90%                                  3.77 to 3.89        33.6% to 34.4%      4.05 to 4.22        34.8% to 35.4%
100%                                 4.51 to 4.56        38.0% to 38.4%      4.90 to 4.94        38.9% to 39.2%
Trained loops of 1 to 8 blocks       1.21 to 4.16        0% to 33.3%         1.21 to 4.16        0% to 33.3%
===================================  ==================  ==================  ==================  ==================

Only loops of 1 to 3 blocks meet one update in three cycles with no
steal cycle at every seed. In the loop runs read after training, every
mispredicted slot came from a lookup in a steal cycle, which reported no
tagged hit, and no bank was written in the measured window.

Not run
-------

The two-entry allocation ECO was not run to its end on the new original,
so ``tage_eco`` has no database, no sign-off and no ``make eco-paths`` at
HEAD. ``make views`` and ``make views-eco`` did not run on the new
layout.
