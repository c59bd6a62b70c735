Hold closure by swaps, the ECO and release runs
===============================================

This run continues the clean clone of r11 (an empty build folder at
0909bef, 8 threads a stage). Synthesis to routing were kept, since their
inputs had not changed; the repair stage and everything after it ran
again at each commit named below.

Repair round with delay cells (stopped)
---------------------------------------

At 24b1f2b the ECO round gave each new cell a free site on each side
(``set_placement_padding``), no longer routed the nets of neighbouring
cells again, and took hold endpoints under 3 ps in place of 5 ps:

.. code-block:: text

   route_repair: 9 swaps applied; 0 slew, 0 capacitance violations and 41 hold endpoints under 3 ps left
   hold: round 1, worst -9.5 ps, 42 cells added, 0 endpoints held back by setup
   eco: 60 cells added, 0 resized, 0 removed, 111 nets to route again
   [INFO DRT-0199]   Number of violations = 1789.
   [INFO DRT-0199]   Number of violations = 1215.
   Viol/Layer          M1     M2     M3     V3
   Metal Spacing      370    824      6      0
   [ERROR DRT-1231] Pin g_table\[2\].u_tile.u_buffer.entry_valid\[2\]$_SDFF_PN0_/SI does not have access point

The third pass stopped on the same pin as both attempts of r11, although
no new cell could abut that flop (each kept a free site on either side).
So the new cell against it, which r11 named as the cause, was not the
cause. The second pass had left 370
spacing violations on M1, where no wire runs, and 824 on M2, and the ECO
trial on r10 had shown the same kind (324 and 734 after its second pass).
The router's rip-up passes did not clear them, which points to the kept
wires and the cells rather than the 111 changed nets; this was not
confirmed. Their markers were not written, because the run stopped before
the router's report, and their cause was not found. The route was stopped after the retry began.

Two changes followed:

- The repair stage closes hold by threshold-voltage swaps, which keep
  every footprint and wire and need no route (below).
- The ECO round (``flow/scripts/eco_round.tcl``) now destroys the wires of
  every net, not only the changed ones, and the router starts from the
  guides that the incremental global route kept. This is a full detailed
  route, but from the routed design's own guides.

Units of the repair stage's margins
-----------------------------------

The analyse phase converted its margins and keeps to seconds
(``sta::time_ui_sta``) and then compared them with slacks that
``get_property`` gives in picoseconds, and passed them to
``find_timing_paths -slack_max``, which converts again. Every margin and
keep was therefore about zero: r11 swapped cells on hold paths with no
setup keep, and took no endpoint between 0 and 1 ps. A probe on the r11
database showed the unit: ``-slack_max 1`` returned 15 endpoints, the
last at +0.99 ps. The margins and keeps are now in picoseconds.

Hold closure by swaps
---------------------

A probe on the r11 database (routed, nine swaps, its own extraction) took
the paths from the ``scan_in`` ports one change at a time. The figures are
the flow's timer in the functional mode; the other column counts the other
endpoints of those paths under 0 ps.

=========================================  ===========================  ===================
Change, cumulative                         ``u3_slots[3]/SI``, FF (ps)  Others under 0 ps
=========================================  ===========================  ===================
None                                       -9.5                         2 at FF, 4 at SS
Port buffers of scan_in[9], [3], [2] L→R   -6.3                         2 at SS
Their capturing flops L→R                  -1.9                         2 at SS
``port_clock_delay_4`` L→SL                -0.7                         2 at SS
Two more capturing flops L→R               -0.7                         none
``clkbuf_3_2__f_u_engine.u3_clk`` L→SL     none under +3 ps             none
=========================================  ===========================  ===================

After the last change the worst hold of the whole block read -0.3 ps at
FF on another endpoint, which the rounds below take in turn. The flop of
``u3_slots[3]`` is a port register whose clock the tree stage delays by
``port_clock_delay_4`` to bring it to the mean, and its scan input is
reached from ``scan_in[9]`` by a port buffer and a long wire. Swapping the
flop from LVT to RVT gained 4.4 ps on this path; the Liberty tables behind
that were not read.

The analyse phase now does this in rounds after its first pass: every
endpoint under 1 ps at either corner in either mode gets one change, the
first that the setup keep (20 ps) allows, in this order: a cell on the data
path one flavour slower (port buffers included, with their do-not-touch
flag lifted for the swap), the capturing flop one flavour slower, or the
buffer that drives the flop's clock one flavour faster if every flop on
that net keeps 20 ps of setup and 4 ps of hold. The apply phase then runs
an ECO round only for a slew, capacitance or hold miss under 0 ps.

The first attempt read the flops' slacks in both modes for every pin, and
each change of case analysis timed the whole block again; it was stopped
after 20 minutes in its first round and now reads them in the functional
mode only (shift setup slack is over 1.8 ns, and a hold miss that a swap
makes in shift mode is found by the next round). The second attempt held
the clock buffer of ``u3_slots[3]`` back, because one of its flops had
4.6 ps of hold at its output against the keep of 8 ps, and left -0.7 ps;
the keep for a clock buffer is now 4 ps, since one flavour moves its
sinks' clock by about 1 to 2 ps. The third tried only the buffer that
drives the flop's clock pin, which was ``port_clock_delay_4``, already at
SL; the rounds now walk up to three buffers above the clock pin and check
every flop below the one they swap.

Repair stage (5dc444d)
----------------------

.. code-block:: text

   route_repair: 0 cells one flavour faster, 15 one slower
   route_repair: hold round 1, 11 endpoints under the margin, 11 changed
   route_repair: hold round 2, 3 endpoints under the margin, 3 changed
   route_repair: hold round 3, 1 endpoints under the margin, 1 changed
   route_repair: hold swaps: 3 data-path cells, 9 flops, 4 clock buffers; 0 endpoints under the margin left
   route_repair: before_hold_wns_fast_ps      -9.5
   route_repair: after_setup_wns_slow_ps      4.0
   route_repair: after_hold_wns_slow_ps       1.9
   route_repair: after_hold_wns_fast_ps       1.1
   route_repair: 31 swaps applied; 0 slew, 0 capacitance violations and 0 hold endpoints under 0 ps left

The 31 swaps, listed in ``build/flow/pd/5_1_repair.swaps``, are 15 cells
on hold paths made slower in the first pass (11 hold delay cells from LVT
to RVT, 4 ``AO221x1`` gates from SLVT to LVT), 3 port buffers
(``scan_in[9]``, ``[3]`` and ``[2]``) from LVT to RVT, 9 flops from LVT to
RVT, and 4 clock buffers from LVT to SLVT (``port_clock_delay_4`` and
``clkbuf_3_2__f_u_engine.u3_clk`` above ``u3_slots[3]``,
``clkbuf_3_3__f_u_engine.u3_clk`` and ``leaf_split_9``). With no
miss left, the apply phase ran no ECO round, so the repair stage added no
cell and no wire, and the final database has the 55,009 placed cells of
r11.

Sign-off of the original (1f8655d)
----------------------------------

``make signoff-original SIGNOFF_JOBS=6`` in the clean clone:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 366 s
   PASS  clocks       10 of 10 items passed, 626 s
   PASS  routing      6 of 6 items passed, 738 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1048 s
   SIGNOFF PASS tage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that follow passed: the layout checker (9 of 9, SLVT 17.3%),
the clock report (port registers 41.1 ps from the mean at SS, 26.7 ps at
FF; worst clock slew 119.5 ps), the scan shift simulation (32 of 32
chains) and the four-state reset simulation (RTL and netlist). A first
run of the same target stopped at ``slack``, which failed only because the
pending row for hold had been read before it was removed; it was stopped
and run again.

==============================  =========================  =========================
Figure (sign-off)               r11, before the ECO round  r12
==============================  =========================  =========================
Setup WNS, SS (TNS)             +4.0 ps (0)                +4.0 ps (0)
Setup WNS, FF (final stage)     +121.6 ps                  +121.6 ps
Hold WNS, FF                    -8.7 ps (5 endpoints)      +1.1 ps (+1.4 ps in shift)
Hold WNS, SS                    -7.4 ps                    +3.9 ps
Slew and capacitance            none over                  none over
Port-register arrival, SS       41.1 ps                    41.1 ps
Register skew, SS               107.3 ps                   107.3 ps
Routing, DRC, LVS               pass                       pass
IR drop, worst rail             2.08%                      2.08%
Power, TT                       65.7 mW                    65.7 mW
Placed cells                    55,009                     55,009
==============================  =========================  =========================

The FF setup row is the flow's final stage, not sign-off: sign-off read
+410.9 ps at FF in r12 (``redir_valid`` to the push clock gate's enable).
This table first gave the flow's figure under sign-off's heading.

The flow's final stage read setup +4.0 ps at SS and hold +1.1 ps at FF
(+1.9 ps at SS) on the same database: equal to sign-off at FF, and 2.0 ps
more pessimistic at SS, where sign-off reads +3.9 ps.

Views of the original
---------------------

``make views`` built all nine views from the r12 final database in the
clean clone, each Liberty model in a session of its own corner, and read
the LEF and both models back with the same 254 pins. The sessions read:

.. code-block:: text

   views: func slow worst setup slack 4.0 ps, hold 1.9 ps
   views: func fast worst setup slack 121.6 ps, hold 1.1 ps
   views: slow worst setup slack 4.1 ps, hold -11.9 ps
   views: fast worst setup slack 129.2 ps, hold -0.3 ps

The last two lines come from the model sessions, whose SDC has no
``set_driving_cell`` and so ideal input edges; the paths behind their
hold figures were not read.

Two-entry allocation ECO (635bb22)
----------------------------------

``make eco-final`` in the same clone took the r12 final database as its
start. The patched copy's synthesis was kept from r11, its inputs
unchanged.

.. code-block:: text

   eco_cones: 32 registers with a changed next-state function
   eco_cones: 416 gates to copy, 116 leaf nets (116 DFFHQN)
   eco: 416 gates copied, 32 D pins moved, 174 cells swept
   [INFO RSZ-0038] Inserted 9 buffers in 8 nets.
   hold: round 1, worst 0.0 ps, 30 cells added, 0 endpoints held back by setup
   hold: round 2, worst -9.2 ps, 4 cells added, 0 endpoints held back by setup
   hold: round 3, worst 0.0 ps, 1 cells added, 0 endpoints held back by setup
   eco: setup at the patched registers 356.2 ps, whole block 4.0 ps
   Total cells:                     460
   Total Placement Failures:          0
   max displacement           20.1 u
   eco: 460 cells added, 0 resized, 174 removed, 684 nets changed, 55318 nets' wires destroyed

The hold rounds print a worst of 0.0 ps when every endpoint under the
3 ps margin is still positive. The 460 new cells are the 416 copied
gates, 9 slew buffers and 35 delay cells, each placed with a free site on
either side and every other cell locked. The 174 swept cells are listed in
``build/eco/pd/tage_eco.removed.txt``, which ``eco/frozen_except.py`` wrote
into the ``except`` list of ``signoff/tage_eco.toml``.

The detailed route starts from the guides with every wire destroyed:

=========  ==============  ============
Iteration  Violations      Elapsed
=========  ==============  ============
0          22,909          21 min 26 s
1          4,100           29 min 54 s
2          3,398           21 min 28 s
3          115             13 min 17 s
4          2               2 min 12 s
5          0               17 s
=========  ==============  ============

The detailed route took 88 min 38 s and the whole stage 93 min (27.6 GB
peak), close to the r11 route from the tree (96 min). ``make eco-final``
then wrote the final views and checked the size and the frozen layout:

.. code-block:: text

   outline: PASS
   pins (294 shapes): PASS
   pin order (184 north, 68 west): PASS
   macro placement (16 macros): PASS
   standard cells: 55009 original, 55295 ECO
   ECO size: PASS (634 changed of 55009, 1.15% against 3%)
   frozen_except: signoff/tage_eco.toml lists the 174 removed cells

The project's own size check counts the removed cells too (634); the
issue's bound counts added and resized instances, 460 of 55,009 (0.84%).
But the final stage, on the ECO's own extraction, read:

.. code-block:: text

   setup_wns_slow_ps                -616.6
   setup_tns_slow_ps                -20183.2
   hold_wns_slow_ps                 -1.7
   hold_wns_fast_ps                 -7.6

Sign-off of the ECO (f4cc8e8 for the own checks)
------------------------------------------------

``make signoff-eco`` ran the sign-off command in the patched copy:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 226 s
   FAIL  electrical   11 of 13 items passed, 258 s
         fail slew/func/SS: 12 pins over; worst eco_cell_102/D 0.3703 ns (at most 0.32), eco_cell_110/D 0.3698 ns (at most 0.32)
   FAIL  slack        27 of 33 items passed, 264 s
         fail setup/func/SS: -0.61665 ns (at least 0), u_engine.enable_mask[7]$_SDFF_PN1_/QN to u_engine.u5_allocate[9]$_DFF_P_/D; 308 of 17537 endpoints miss, by 20.18 ns in all
         fail hold/func/SS: -0.001369 ns (at least 0), scan_in[26] to g_table[7].u_tile.u_buffer.g_entry[3].index[7]$_DFF_P_/SI; 1 of 17537 endpoints miss
         fail hold/func/FF: -0.007618 ns (at least 0), g_table[7].u_tile.u4_word[47]$_DFF_P_/QN to g_table[6].u_tile.u_buffer.g_entry[3].word[21]$_DFF_P_/SI; 1 of 17537 endpoints miss
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL tage_eco (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen check passed with placement kept (0 changes outside the 174
listed cells), and the goal ``eco_changed_pct`` read 0.836 against 3.
``lock`` read N/A, because the patched copy has no lock folder beside it;
the original's run judged the same limit files. The target's own checks
did not run after the sign-off command: the recipe changed into the copy
for it and stayed there, so the checks looked for their files in the copy
and failed. The recipe now runs the command in a subshell (f4cc8e8), and
the rest of the recipe was run by hand in the clean clone: the layout
checker, the clock report (port registers 40.3 ps from the mean at SS,
26.1 ps at FF; mean insertion 361.3 ps at SS, 7 ps less than the original,
since every clock net was routed again) and the rest listed below.

Cause of the ECO's misses
-------------------------

The worst path runs from ``enable_mask[7]`` through 16 copied gates to
``u5_allocate[9]``, with slews up to 310 ps on ``x1`` gates that drive up to
29 fF. The ECO stage copied the patched synthesis' gates as they were,
repaired slew and hold but not setup, and timed the cones with no
parasitics on their new nets: its check at the patched registers read
+356.2 ps before routing. The original's gates went through setup repair
at placement, after the tree and at global route; the copied ones went
through none. The hold and slew misses come from the same cause (new
nets timed without wire) and from routing every net again, which moved
the clock arrivals by a few picoseconds.

A probe on the ECO's final database, with every wire destroyed and
placement parasitics, read -350.4 ps, and ``repair_timing -setup`` (no
SLVT) reached +1.8 ps with 22 cells added and 84 resized:

.. code-block:: text

   placement_estimate: setup slow -350.4 ps tns -11329.3, hold fast -6.1 ps
   [INFO RSZ-0051] Resized 134 instances: 72 up, 0 up match, 0 down, 62 VT
   after_repair_no_slvt: setup slow 1.8 ps tns 0.0, hold fast -6.3 ps
   repair: 22 added, 84 resized

The same call on the routed database, with its wires kept, crashed in the
global router's callback (``GRouteDbCbk::instItermsDirty`` from
``swapMaster``), as the resizer did on a routed database in r09.

Second ECO attempt: repair before routing (d7227aa, 0404350)
------------------------------------------------------------

The ECO stage now runs in two sessions. The edit phase copies and sweeps
the cones and places the new cells at their centroids, as before, and
writes the edited database with a snapshot of the original. The route
phase loads it, destroys every wire, and repairs it as the route stage
repairs a block: slew, load and setup (``repair_timing -setup_margin 10``,
no SLVT) on placement parasitics, then a full global route, setup, slew
and hold on its parasitics, with new and resized cells legalised with
every unchanged cell locked after each step. It then routes the block in
detail. Run up to the global route in a scratch clone
(``make eco ECO_STOP=grt``, 7.5 minutes, 3.7 GB):

.. code-block:: text

   eco: placed         setup -350.4 ps (TNS -11323.6), hold at FF -6.1 ps
   [INFO RSZ-0051] Resized 120 instances: 69 up, 0 up match, 0 down, 51 VT
   eco: placement_repaired setup 1.4 ps (TNS 0.0), hold at FF -6.3 ps
   eco: grt            setup -30.4 ps (TNS -206.6), hold at FF -5.7 ps
   hold: round 1, worst -5.7 ps, 10 cells added, 0 endpoints held back by setup
   eco: grt_repaired   setup 4.8 ps (TNS 0.0), hold at FF 3.0 ps
   eco: 460 cells added, 32 resized, 174 removed, 15 moved, 669 nets changed

The share is (460 + 32) / 55,009 = 0.89%. Fifteen resized start cells
moved in legalisation; the route phase lists them with the swept cells in
``tage_eco.removed.txt``, so that the frozen placement's ``except`` names
them too. At global route the original read +5.1 ps of setup and +5.0 ps
of hold in r11, and +4.0 ps and +1.1 ps extracted.

The whole stage then ran in the clean clone (``make eco-final`` at
0404350, 12 threads). It read the same figures up to the global route as
the scratch run, and wrote the 174 swept and 15 moved start cells, which
``eco/frozen_except.py`` put into ``signoff/tage_eco.toml`` (f5e6de7). The
detailed route, from the guides with every wire destroyed:

=========  ==============  ============
Iteration  Violations      Elapsed
=========  ==============  ============
0          22,795          14 min 6 s
1          4,077           19 min 5 s
2          3,271           15 min 17 s
3          142             9 min 30 s
4          30              1 min 52 s
5          24              1 min 11 s
6 and 7    21, 21          15 s each
=========  ==============  ============

With 12 threads the passes took about two thirds of their time at 8
(27.6 GB at 8, 28.1 GB peak here). From the sixth pass on the router
held 21 violations, all on M1, where no wire runs, and M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21.
   Viol/Layer          M1     M2
   Corner Spacing       1      0
   Metal Spacing        8      5
   Short                6      1

The first ECO's route, with the same cones but no setup repair, ended at
0. What differs are the 32 resized and 15 moved start cells, which get no
free site beside them, and the repair's new buffers. Which cells the 21
violations touch was not read: the router writes its markers only at the
end. The
run was still in the router's later passes (21 violations, ninth pass)
when it was stopped before its end: the second ECO has no final database
and no sign-off. The next run should read the router's
markers, and if they lie at cells that the repair resized in place, give
resized cells the same free site as new ones.

The markers' cause was found in :doc:`r13_eco_and_release`: eight new
delay cells took swept names of the same master and were locked off the
site grid, not the resized cells that this record suspected.
