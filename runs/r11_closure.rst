Closure run from a clean checkout
=================================

The r10 sign-off run left four misses: hold at the scan inputs, slew,
unbuffered scan outputs and one port register's clock arrival. Each was
traced to the stage that made it, and all the fixes went into one layout
run. ``make signoff`` started in a fresh clone of commit 0909bef with an
empty build folder and 8 threads a stage. The clock-tree stage stopped on
its first attempt (below), so the run was resumed from that stage at
b49f5c8. Synthesis to placement were kept, since their inputs had not
changed.

Causes and fixes
----------------

Hold at the scan inputs
   The stages read the SDC on the bare database. The port budgets count
   from the register nearest the mean clock arrival, which the SDC finds
   when it is read, so the flow's hold repair timed the scan inputs
   against another register than sign-off did, and read +0.1 ps where
   sign-off read -10.4 ps. Every stage now reads the SDC again after the
   tree is built and after each change of parasitic source
   (``::flow::read_constraints``): the clock-tree stage on placement
   parasitics after the tree, the route stage on global-route parasitics
   before its hold pass, the repair stage and the final stage after
   ``read_spef``.

Slew and capacitance
   The three worst nets of r10 (710, 584 and 372 ps) were read before
   anything was changed. Two are the ``test_mode`` broadcast, driven
   across the die by an ``INVx1`` and a ``BUFx2`` (35 and 59 fF of wire).
   On the placed r10 database the timer listed 19 pins over the limit,
   most of them on those nets, and ``repair_design`` repaired none of them,
   because each mode holds ``test_mode`` by case analysis
   and the resizer passes over a net that the analysis holds constant.
   Sign-off still times its slew. ``::flow::repair_design_free`` frees
   both test inputs for each ``repair_design``, which now also has 20%
   slew and capacitance margins and runs a second time after setup repair
   at global route. The placement stage then repaired 43 nets where r10
   repaired 31. The third net (``net2402``, a ``BUFx10`` with 103 loads)
   read 180 ps on placement parasitics and 372 ps extracted. What remains
   after routing goes to the repair stage's new ECO round.

Unbuffered outputs
   The clock-tree stage buffered inputs only. Every output whose driver is
   not already a buffer or a tie cell now gets a ``BUFx2`` at its pin in
   the same step (61 outputs, the 11 scan_out bits among them). The port
   buffers' supply pins are joined before they are set do-not-touch.

Port register ``sweep_address[2]``
   The register is a port register because the synchronous reset from
   ``rst_n`` reaches its D pin. Its clock came 62 ps late because the
   tree builder gave the eight sinks of ``u_sweep_gate`` a two-level tree
   of their own, below five of its delay buffers (runs/r10_review). The
   clock-tree stage now finds the 204 port registers as sign-off does;
   for a late one whose gate clocks at most 24 sinks it connects them to
   the gate's output and removes the builder's buffers, and an early one
   gets a buffer ahead of its clock pin.

Incremental route after routing
   The r09 trial ran a fresh global route of every net before an
   incremental detailed route, so every net had new guides and the router
   took the whole block as changed (947,290 violations at 28 GB). The ECO
   round (``flow/scripts/eco_round.tcl``) opens ``global_route
   -start_incremental`` on the routed database, which keeps every other
   net's guides, places new cells with every other cell locked, destroys
   the wires of each net whose pins changed or moved, and ends the
   incremental route before ``detailed_route``. Timing in that session
   comes from the analyse phase's SPEF, since extraction drops the
   router's patches.

Clock tree
----------

The first attempt stopped with ``invalid command name "NULL"`` right after
it found the port registers. The builder's dummy loads are buffers with
no output net, and the walk below a gate followed that net. They are now
removed with the gate's other buffers.

.. code-block:: text

   cts: 106 input ports and 61 output ports buffered
   cts: 204 port registers, -41.5 to +67.6 ps from the flops' mean before balancing
   cts: 1 gates flattened (3 buffers removed), 9 delay buffers; port registers -25.5 to +45.1 ps from the mean
   cts: hold_cells_added             2878
   cts: setup_wns_slow_ps            0.3
   cts: hold_wns_fast_ps             4.8

Route
-----

Global routing kept capacity back per layer (M2 0.40, M3 0.35, M4 0.25,
M5 0.20, M6 and M7 0.15) in place of a flat 0.25. It left no overflow:

.. code-block:: text

   M2              485116        198390           40.90%             0 /  0 /  0
   M3              693454        243498           35.11%             0 /  0 /  0
   M4              638065        192050           30.10%             0 /  0 /  0
   Total          3892365        800964           20.58%             0 /  0 /  0

On global-route parasitics, with the SDC read on them, setup read
-45.9 ps and hold -11.8 ps. Repair added 55 cells for setup (+5.1 ps) and
327 delay cells for hold (+5.0 ps at the fast corner).

=========  ==================  ============  ==================  ============
Iteration  Violations, r10     Elapsed, r10  Violations, r11     Elapsed, r11
=========  ==================  ============  ==================  ============
0          26,262              22 min 56 s   22,086              23 min 12 s
1          4,899               30 min 37 s   3,808               32 min 14 s
2          4,136               19 min 43 s   3,132               22 min 25 s
3          161                 11 min 35 s   90                  14 min 2 s
4          6                   1 min 39 s    3                   1 min 5 s
5 and on   0                   7 s           0                   3 min 28 s
=========  ==================  ============  ==================  ============

The per-layer adjustments cut the first-pass violations by 16%, but the
detailed route took the same 96 minutes (26.7 GB peak). They did not
shorten the route, so by the rule that this trial was judged on they
should be dropped. They stay in the committed flow because the final
database of this run depends on them; the next route should go back to
the flat 0.25.

Repair on the routed database
-----------------------------

.. code-block:: text

   route_repair: before_setup_wns_slow_ps     4.0
   route_repair: before_hold_wns_fast_ps      -9.5
   route_repair: 9 swaps applied; 0 slew, 0 capacitance violations and 142 hold endpoints under 5 ps left
   [INFO RSZ-0038] Inserted 10 buffers in 9 nets.
   eco: 163 cells added, 0 resized, 0 removed, 317 nets to route again

The first ECO route stopped about 45 minutes in, during its third pass at
1,218 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin g_table\[2\].u_tile.u_buffer.entry_valid\[2\]$_SDFF_PN0_/SI does not have access point
   Error: route_repair.tcl, 138 DRT-1231

The flop's SI net had a new hold cell beside it, and the router found no
access point on a pin whose cell had not moved. The ECO round now routes
again every net of a cell within a row height of a new or moved cell
(2,434 nets in place of 317), and on DRT-1231 destroys the wires of the
named cells' nets and runs the router again. The second attempt went
from 7,705 violations after the first pass to 1,455 after the second, and
then stopped at the same point of the third pass with the same message on
the same SI pin. The retry cleared that flop's three nets and started the
router again, and it was still routing when this record was written, so
``make final`` and the sign-off of its database were not reached. The
pin's access is blocked by the delay cell placed against it, not by its
wires, so the next fix is to keep a delay cell at least a site away from
the flop whose pin it serves, or to let that flop's pins be reached from
the new cell's side.

Sign-off before the ECO round
-----------------------------

To see every other class while the ECO round routed, the routed database
was given the repair stage's nine swaps and its supply pins by a short
session outside make, streamed with the final stage, and signed off whole
in both modes (``signoff run signoff/tage.toml -j 4``, in a clone at
110a04c whose lock folder was missing, so lock read N/A):

.. code-block:: text

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/*: nothing fails under the pending row tage:electrical:slew/*: remove the row
         fail pending/port_buffers: nothing fails under the pending row tage:electrical:port_buffers: remove the row
   OPEN  slack        27 of 33 items passed
         fail hold/func/FF: -0.008744 ns (at least 0), scan_in[9] to u_engine.u3_slots[3]$_DFF_P_/SI; 5 of 17537 endpoints miss
   FAIL  clocks       10 of 11 items passed
         fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL tage (not signed off): 25 passed; failed: clocks, electrical; open: slack

The three failures are pending rows whose misses are gone, and they are
now removed. With them removed the run's verdict would be SIGNOFF OPEN,
with hold the one open class.

=====================================  ==========================  ==========================
Class                                  r10                         r11, before the ECO round
=====================================  ==========================  ==========================
Setup WNS, SS (TNS)                    +13.5 ps (0)                +4.0 ps (0)
Hold WNS, FF (endpoints)               -10.4 ps (3 to 4)           -8.7 ps (5)
Slew and capacitance                   77 to 85 pins over 320 ps   none
Port buffers                           11 outputs without          none
Port-register arrival, SS              62.2 ps (limit 58.8)        41.1 ps
Routing, DRC, LVS                      pass                        pass
IR drop, worst rail                    2.08%                       2.08%
Register skew, SS                      110.5 ps                    107.3 ps
Placed cells                           54,990                      55,009
=====================================  ==========================  ==========================

The flow's own figures now agree with sign-off's on the same database:
the repair stage's analyse phase and the final stage read setup +4.0 ps
at SS and hold -9.5 ps at FF (-9.3 ps at SS), against sign-off's +4.0 ps
and -8.7 ps. The hold gap of r10 (+0.1 ps in the flow, -10.4 ps in
sign-off) came from the reference register and is closed. What remains
is the step from global-route parasitics (+5.0 ps after repair) to the
extraction (-9.5 ps) on the three scan_in paths, which a 5 ps hold margin
at global route does not cover.

The project's own checks passed on the same database: the layout checker
(utilization 57.2%, SLVT 17.3%, channels 35% to 55%, 32 chains), the clock
report in both modes and at both corners (port registers 41.1 ps at SS and
26.7 ps at FF from the mean, which equals sign-off's mean of 368.4 ps; no
tree pin over 320 ps, worst 119.5 ps), the shift simulation through all
32 chains, and the four-state reset simulation of the RTL and the
netlist.

Review findings
---------------

R1
   The clock report now counts the 204 registers that sign-off counts and
   measures them from the mean of all registers; on r10 it reads sign-off's
   62.2 ps, and on r11 41.1 ps against sign-off's 41.1 ps (runs/r10_review).
R2
   The spread comes from the tree builder's delay buffers, not from gate
   levels, the SRAM branch or the root (runs/r10_review). Flattening the
   sweep gate's subtree moved the r11 skew from 110.5 to 107.3 ps. The
   larger steps (bypassing ``delaybuf_46``, delay cells ahead of the early
   gates) are estimated there at 86 and 61 ps and were not built in this
   run.
R3
   Per-layer adjustments were judged at global route (no overflow) and on
   the detailed route: 16% fewer first-pass violations, the same 96
   minutes. They did not shorten the route.
R4
   No input reaches the mutant: a formal proof (``make formal``, SymbiYosys
   with z3, temporal induction at depth 3, 1-inductive) shows that an
   allocated slot always has a useful count of 0 and a tag that missed, so
   the changed-word test is the same with or without its useful term. The
   proof fails as it must on two engine copies with a candidate condition
   removed.
R5
   The channels are placed at 32% to 50% and end at 35% to 55% on r11,
   under the checker's 60% (runs/r10_review). The item is closed on those
   figures.

Not run
-------

- ``make final`` and the sign-off of the database after the ECO round.
- The two-entry allocation ECO on the r11 database, its sign-off and its
  views. A trial of the ECO stage on the r10 database copied 416 gates
  into the database, swept 174 and added 140 hold cells (578 added and
  3 resized in all, about 1.1% of the instances), and was stopped in
  detailed routing to leave memory for this run.
