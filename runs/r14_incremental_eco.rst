Incremental ECO route
=====================

Release 1.0's ECO destroyed every wire and routed all 55,778 nets again
(runs/r13), so the original's paths moved as well. This run finds why the
incremental detailed route of r11 and r12 failed, fixes that at its
cause, and routes the two-entry allocation ECO again with every untouched
wire kept. It runs in the clean clone on the r12 original, at 12 threads
for the route phases and 8 for the rest.

Null ECO: the routed original taken up again
--------------------------------------------

The routed original was loaded in a fresh session, changed in nothing,
and given the incremental global route and the detailed route of the r12
repair round (probe scripts outside the repository, 8 and 12 threads).
The detailed router's first pass, which routes only nets without wires,
read the r12 signature exactly:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1193.
   Viol/Layer          M1     M2     M3
   Metal Spacing      370    822      1

So the failure comes from how a fresh session takes up the routed
database, not from the edit. The markers, written with
``-droute_end_iter 0``, all paired a net with a non-default rule (the
clock tree's ``CTS_NDR_*``, double spacing) with ``VDD`` or ``VSS``, at the
pin vias of clock sinks beside the rails. The first route laid those
vias under the default rule, which the database records as ``TAPER``; the
fresh session took them for vias of the wider rule. The router also wrote
all 376 clock nets with such a rule again, with the same shapes but
without the ``TAPER`` marks on their vias, so the wire check below counted
376 untouched nets as changed. Its other 55,156 nets kept their wires.

=============================================  ==========  =============  ========
Null ECO variant                               Markers     Nets changed   Time
=============================================  ==========  =============  ========
As in r12 (rules kept)                         1,193       376            14.0 min
``-no_pin_access`` (access points of the db)   crash       -              -
Clock rules detached for the route             0           376            6.0 min
Detached, clock wires put back, wires fixed    0           0              6.5 min
=============================================  ==========  =============  ========

With ``-no_pin_access`` the router stopped on an assertion in
``GuideProcessor::coverPins`` after warnings that pins lay outside their
guides. A separate ``drt::check_drc`` on the routed database in a fresh
session read 684 markers of other kinds (end-of-line keep-out, corner
spacing) at a 34 GB peak; its engine runs without pin access and does not
match the router's passes, so it was not used further.

Fix (``::eco::detailed_route`` in ``flow/scripts/eco_round.tcl``): the
rules are detached from their nets for the detailed route and attached
again after it, and each such net's wire is kept aside as the net's
global wire and put back, after a check that the router left its shape
count alone; every net that keeps its wires is also fixed for the route
(below). ``make eco-null``, part of ``make signoff``, runs this null ECO
and the wire check: 0 markers, every net's wires unchanged.

A second fault showed only once the edit was in. In a fresh session
``global_route -start_incremental`` has no state: the router loaded no
demand (``GRT-0009 rerouting 0 nets``, 0% usage) and left the new nets
without guides, even with their pins reconnected to mark them changed.
The ECO therefore routes every net globally afresh after each repair, and
the detailed router still keeps every net that has wires. The r09 trial
that read 947,290 violations after a fresh global route ran before either
fix; the null ECO with a fresh global route read 0 markers and kept every
wire.

The r13 fault (new delay cells under swept names, locked off the site
grid) stays fixed and did not arise here: every legalization ends with
``check_placement``.

Findings on release 1.0
-----------------------

F1, the flow against sign-off
   Both read the same worst setup path at FF: ``rst_n`` to ``upd_ready``,
   the block's one port-to-port path, at +121.6 ps in the flow's final
   stage and +121.6 ps in sign-off's ``setup_slack_func_FF_ns``. Sign-off
   lists that path under ``output_setup/func/FF``. Its ``setup/func/FF``
   item, +410.9 ps (``redir_valid`` to the enable of ``u_push_gate``,
   +410.7 ps in the flow), counts only paths that end at registers, clock
   gates and SRAMs. Every cell and net delay of both paths agreed to 0.1 ps
   in two OpenROAD sessions on the final database and its extraction;
   mode, constraints, derate, parasitics, SRAM model and corner play no
   part. At SS both read +4.0 ps on ``u_engine.steal`` to a table's valid
   gate. The report that was wrong is the project's own README and run
   records, which gave +410.9 ps as the FF setup WNS. They now give
   +121.6 ps. The final stage's timing report had no FF setup paths,
   which is why the path behind its figure was never read; it now lists
   the ten worst (``flow/scripts/finish.tcl``). Closure decisions were
   taken on SS setup and FF hold, where the figures agree.

F2, the layout pictures
   ``make pictures`` draws the placed cells by unit with the SRAMs
   outlined (``flow/scripts/cell_map.tcl`` and ``cell_map.py``); gates
   without a unit in their name take the unit of the nearest named
   register. With ``PICTURE_BASE`` it marks the cells added and resized
   against that database. ``runs/placed_tage.png`` (267 kB) is the
   original and ``runs/placed_tage_eco_r13.png`` release 1.0's ECO with
   its 468 added and 129 resized cells marked; the new ECO's picture
   waits for its route.

F3, the procedures written twice
   The supply-pin connection, the locked legalization, the hold pass in
   both modes, the change count and the detailed route now live once in
   ``flow/scripts/eco_round.tcl``, used by the ECO stage and the repair
   stage. The DRT-1231 retry is gone: it never cleared the stop in r11
   and r12, and it rerouted untouched nets. The make recipe of one repair pass is one function (``repair_pass`` in
   ``flow/backend.mk``) used by ``route-repair`` and ``eco-repair``. The
   route stage (``flow/scripts/route.tcl``) keeps its own hold pass and
   its own setup repair with the resizer's threshold-voltage swap, since
   the original's route stage hashes that file; both stay in the README's
   open list.

Threshold-voltage moves under ``set_dont_use``
----------------------------------------------

In release 1.0's route phase 13 of the 32 cells that the resizer resized
went to SLVT although every SLVT cell was marked do-not-use. A probe on
that ECO's edit database reproduced the phase's log line for line
(``Resized 120 instances: 69 up, 0 up match, 0 down, 51 VT``) and
sixteen SLVT cells. The do-not-use mark holds: ``report_dont_use`` lists
the 202 SLVT cells before and after the repair. The resizer's
``VTSwapSpeed`` move takes its candidates from a threshold-voltage list
that it builds once per cell kind and caches for every member; the
do-not-use filter skips the cell that the list is built for. When the
first lookup of a kind is for an SLVT driver, the list holds R, L and SL,
and every later swap of an R or L cell of that kind goes to SL. On a
fresh session ``report_equiv_cells -vt NOR2x1_ASAP7_75t_R`` gave R and L;
after one lookup of ``NOR2x1_ASAP7_75t_SL`` it gave R, L and SL. Building
every list from an R cell first did not help, since the SLVT lookup
builds the list again. With the held cells of the new route phase the
move also crashed (signal 11 in ``VTSwapSpeedMove::doMove``).

The ECO's setup repair therefore runs with ``-skip_vt_swap`` (0 SLVT
moves in the probe). Threshold-voltage changes on the ECO are left to the
repair stage, whose own swaps count SLVT against a 24% cap. The route
stage of the original runs the same move and put one cell on SLVT in
r12; it waits for the next route of the original.

Repair passes
-------------

``flow/scripts/route_repair.tcl`` took its setup swaps before its hold
swaps, and a hold swap on a clock buffer could push a setup path under
its margin; release 1.0's ``eco-repair`` ran the script twice for that.
The script now repeats, in one session, the setup swaps, the hold rounds
and a count of what is left, until a pass leaves no endpoint under either
margin or changes nothing (at most six passes). The original's repair
stage ran again with it:

.. code-block:: text

   route_repair: pass 1 leaves 0 setup and 0 hold endpoints under the margins
   route_repair: 31 cells swapped to another threshold voltage

Its swap list, repaired database and final database are byte-identical
to r12's. ``eco-repair`` runs passes of the script, limited to the cells
that the route phase left open, until a pass changes nothing and leaves
no setup, slew, capacitance or hold miss; a pass that changes nothing
with a miss left stops the stage, as does the fourth pass. It has not yet
run on an incrementally routed ECO.

ECO route with the untouched wires kept
---------------------------------------

The route phase now holds (do-not-touch) every original cell and net
outside the ECO's scope: the copied cones, the 32 patched registers, the
cells that drive the cones' leaf nets, and the loads of those nets, which
buffering moves. 51,969 cells and 54,903 nets were held, 3,063 cells and
871 nets open. Six attempts stopped before the detailed route:

============================  ================================================  =======================================================
Stop                          Cause                                             Change
============================  ================================================  =======================================================
RSZ-3006 in repair_design     a leaf net's load was a held cell                 the loads of open nets are open too
EST-0005                      no global-route state in a fresh session          every net routed globally afresh after each repair
RSZ-0074 on ``lfsr[1]``'s     stale global route after repair_timing            as above; touched nets lose their wires before each
output net                                                                      global route, since the router takes wires as routes
RSZ-0074 on scan net          not found; the sweep had left the net with one    touched nets released from the hold (no change), then
``_03145_``, three times      of its three loads, and repair_design read its    buffer removal off (no change), then repair_design
                              fresh route as reaching one of two pins           at global route dropped; slew and load are repaired
                                                                                on placement parasitics and checked on the extraction
============================  ================================================  =======================================================

The seventh attempt reached the detailed route (figures of the route
phase, whole block on its estimates):

.. code-block:: text

   eco: placed               setup -350.4 ps (TNS -11323.6), at the patched registers -350.4 ps
   eco: placement_repaired   setup -38.8 ps (TNS -942.1), at the patched registers -36.6 ps
   eco: grt                  setup -53.2 ps (TNS -258.6), at the patched registers -53.2 ps
   eco: grt_setup            setup -20.7 ps (TNS -74.5), at the patched registers -20.7 ps
   eco: grt_repaired         setup -10.9 ps (TNS -23.8), at the patched registers -10.9 ps
   eco: 514 cells added, 1 resized, 174 removed, 1 moved, 721 nets touched

The share of instances added or resized would be (514 + 1) / 55,009 =
0.94%, against release 1.0's 1.09%; 721 nets are touched against the
55,778 that release 1.0 routed again, and 207 of them had wires to
destroy. Hold at FF reads -41.6 ps on the global-route estimate of held
paths, which the hold pass does not take; the original's extracted hold
on them is +1.1 ps or more.

The detailed route then ran (12 threads, 11.4 min, 25.1 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2956.
   [INFO DRT-0199]   Number of violations = 373.
   [ERROR DRT-1231] Pin g_table\[2\].u_tile.u_buffer.entry_valid\[2\]$_SDFF_PN0_/SI does not have access point

An earlier run of the same route, before the kept wires were fixed,
stopped there too after the same two passes. This is the pin of r11 and
r12, in the same third pass. Its net,
``g_table[2].u_tile.u_buffer.older[14]``, is not touched and was fixed
for the route; no new, resized or moved cell lies within 4 um of the
flop; and the router's pin access reported no pin without an access
point (``#stdCellPinNoAp = 0``). The one marker near it after the second
pass was a V5 cut spacing of the new net ``eco_net_368``, 2.4 um away, so
the third pass's worker around that marker takes in the flop. A
``pin_access`` probe on the original gave the scan input one preferred
access point. The same detailed route with ``-min_access_points 5``
stopped at the same place (2,997 and 333 violations in the first two
passes).

A third variant ran ``pin_access`` in the detail session and then the
detailed route with ``-no_pin_access``, so that the router used the
access points of that same session; it stopped at the same pin after the
same 2,956 and 373 violations. Three changes aimed at the router's access
to that pin (the kept wires fixed, more access points, the session's own
pin access) have not fixed it, so the ECO route stands in
``signoff/pending`` under ``tage_eco:routing`` with its best figure, 373
markers after the second pass, and the ECO was not repaired, streamed or signed off in this run.
A last probe ran ``pin_access`` on the ECO's global-route database and
read the flop's pins: each of QN, D, SE and SI has one preferred access
point, before and after. So the message does not mean that pin access
found none; which access the third pass looks for there is not known.
The next steps are to read the instance's access pattern in the router's
debug output for that pin (``set_debug_level DRT pin_access``), and to
try the route with that flop's row left to the router, or with the new
net ``eco_net_368`` kept out of its worker.

What was not run
----------------

- ``make eco-repair``, ``make eco-final``, ``make eco-paths`` and the
  sign-off of ``tage_eco`` on an incrementally routed ECO: the route did
  not finish. The wire check ran on the null ECO (pass), on release 1.0's
  ECO database (fail: 36,126 untouched nets changed, 468 new and 182
  removed nets not listed as touched) and on its cases; the path compare
  ran on release 1.0's ECO database (fail: 29 of 30 unchanged paths moved
  by more than 0.1 ps, as every wire was laid again) and on its cases.
- The sign-off command ran on the original only. ``make
  signoff-original`` in the clean clone at c88dea8 (route-repair run again
  for its changed scripts, byte-identical result, final stage kept):

  .. code-block:: text

     SIGNOFF PASS tage: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     PASS vt: SLVT 17.3% of 55009 cells (at most 25%), LVT 32.6%, RVT 50.1%
     PASS port_skew: 204 port registers, worst g_table[4].u_tile.u4_word[28]$_DFF_P_ at 41.1 ps from the mean arrival (limit 58.8)
     xcheck netlist: PASS, no unknown control output and no unknown response in a valid cycle

  Setup +4.0 ps at SS and +121.6 ps at FF, hold +1.1 ps at FF (+1.4 ps in
  shift) and +3.9 ps at SS, IR drop 2.08%, power 65.7 mW: release 1.0's
  figures. The scan shift simulation passed on all 32 chains. Release
  1.0's ECO verdict stands for ``tage_eco``.
- No ``make signoff`` from an empty build folder ran here.
