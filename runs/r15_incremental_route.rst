Incremental ECO route to no marker
==================================

Run r14 stopped the two-entry allocation ECO's incremental detailed route
in its third pass on DRT-1231 at the scan input of
``g_table[2].u_tile.u_buffer.entry_valid[2]``. This run finds why, routes
the ECO with every untouched wire kept, and takes it through repair, the
final stage and sign-off. The experiments ran on the ECO's global-route
database of r14 (514 cells added, 1 resized, 174 removed, 1 moved),
each in a fresh OpenROAD session at 12 threads, with probe scripts kept
outside the repository; the full run ran in the clean clone.

Why the third pass stopped
--------------------------

A probe read the flop's scan input and the wire of its net,
``g_table[2].u_tile.u_buffer.older[14]``, on that database.
``SDFHx1_ASAP7_75t_L`` draws ``SI`` as a small M1 shape with its own V1
cut and an M2 bar (0.467 to 0.590 um by 0.108 to 0.126 um). The session's
pin access gives ``SI`` one preferred access point, on M1 at the cut:
(152685, 54657) in the block. The kept wire, as the first route laid it,
ends on the M2 bar at x = 152757 to 152760, with no V1 at the pin: it
meets the pin on M2, 72 nm east of the access point.

The router's source (``FlexDR_init.cpp``, read in the public repository)
shows how a repair worker takes up a net that already has wires: it
finds the pins that the wire's ends touch inside its box
(``initNets_searchRepair_pin2epMap``), and then keeps only those access
points of each such pin that lie inside its box
(``initNet_term_helper``); with none left it stops on DRT-1231. A worker
whose box edge falls between x = 152685 and 152757 takes the wire's end
but not the access point. The third pass shifts the workers' boxes, so
one of its workers must have had its edge there; that worker was not
read (r14 found a marker of the new net ``eco_net_368`` 2.4 um away). So
the stop needs a kept wire that meets its pin away from every access
point of the session, and a worker edge between the two. Fixing the
kept wires (r14) does not keep a worker from taking them up.

Attempts
--------

========================================================  ==========================================  ===========  ========  ========================
Detailed route variant                                    Markers after each pass                     Result       Peak      Untouched nets changed
========================================================  ==========================================  ===========  ========  ========================
r14: kept wires fixed (wire type)                         2,956, 373                                  DRT-1231     25.1 GB   not reached
``older[14]``'s wire destroyed, kept wires fixed          2,959, 364, 268, 20, 6, 6, 0                0 markers    25.2 GB   144 (wire check)
every kept wire held as special wiring                    DRT-0218 before the first pass              stopped      -         -
the same, held nets' guides cleared                       1,216, 343, 349, 178 ... 45, 43, 43, 43     43 left      ~12 GB    not checked
the same, the 33 held nets named by those 43 released     1,363, 436, 317, 140, 72, 49, 14, 14, 3,    signal 11    ~12 GB    -
                                                          3, 3, 0                                     after route
the same, stored access points cleared                    the same                                    held wires   12.5 GB   -
                                                                                                      lost
the same, held wires put back from copies                 the same                                    0 markers    12.7 GB   0 (33 released)
========================================================  ==========================================  ===========  ========  ========================

Destroying the one net's wire, as a retry on DRT-1231 would, let the
route finish in 11.8 min, but the wire check on that database found 144
untouched nets changed, ``older[14]`` among them: the router took up and
moved kept nets beside the new routes, and a fixed wire type does not
keep a repair worker off a net.

A special net's wiring is read by the router as fixed shapes, never
routed or repaired, and its pins are not taken up by any worker. The
detailed route therefore now holds every net that keeps its wires as
special wiring (``::eco::hold_wires`` in ``flow/scripts/eco_round.tcl``):
each segment, patch and via of the net's wire becomes a special box of the
same size and place (55,110 nets and 1,282,372 boxes in 20 s in a probe), the net is
marked special, and after the route the marks and boxes go again. Four
faults came up on the way, each fixed where it arose:

- The global router's guides on the held nets made the detailed router
  treat them as nets to connect (DRT-0218, "Guide is not connected to
  design"); the held nets' guides are cleared.
- With every kept wire fixed, the route left 43 markers (34 shorts, 6
  end-of-line keep-outs, 3 spacings) from the twelfth pass on, unchanged
  through the fourteenth: 42 between a routed net and a held wire, one
  between a routed net and ``VSS``. They read as new pins that the router
  could not reach past the kept wires; not every marker was read. The held nets named in the
  markers (33) then lose their wires and are routed again with the touched
  nets, in a fresh session; ``eco/eco.mk`` repeats the detail phase so, at
  most four times, and the wire check counts these released nets apart.
- The second attempt routed to no marker and then crashed (signal 11 in
  ``dbITerm::setAccessPoint``) while the router wrote its access points
  back. The database held the first route's access points for 58,928
  cells and none for the 514 new ones; the stored access points are now
  cleared before the route, and every cell's access is computed afresh.
- The router's writer left every held net without its own wire (0 wire
  codes of 199 on the first). A copy of each held wire is kept as the
  net's global wire and put back; the stage fails unless every put-back
  wire reads, opcode for opcode, as the wire that was held.

With these the detail phase ended at 0 markers in 9.3 min at a 12.7 GB
peak, half the memory of the routes above, since no worker takes up a
kept net. The wire check on that database (original DEF of r12 against
the ECO's):

.. code-block:: text

   wire_check: 55532 nets before, 55872 after, 721 touched, 33 released
   wire_check: rerouted                 207
   wire_check: kept                     55118
   wire_check: new                      514
   wire_check: released_rerouted        33
   wire_check: untouched_changed        0
   wire_check: untouched_removed        174

The 174 removed nets are those of the 174 cells that the sweep removed;
the route phase listed only nets that still exist as touched. It now
lists the removed nets too, as the definition of a touched net requires.

The full ECO in the clean clone
-------------------------------

``make signoff-eco`` ran in the clean clone at 1b444c7 (route), dcc8893
(repair) and 697c29b (fix), on the r12 original kept by content hash
(its final database byte-identical to release 1.0's), at 12 threads for
the ECO's OpenROAD stages. Edit phase 1.2 min, route phase 3.1 min (every
net routed globally afresh after each repair, as in r14), detail phase
42.6 min in three sessions (24.9, 8.9 and 8.8 min), 46.8 min in all:

==========  ==================  ===========================================  =========================  ==========
Attempt     Nets released       Markers after each pass                      End                        Route time
==========  ==================  ===========================================  =========================  ==========
1           0                   1,216, 343, 349, 178, 125, 93, 77, 61, 61,   68 markers, 36 held nets   23.2 min
                                45, 45, 43, 43, 43, 43, 42, 145, 77, 68, 68  named
2           36                  1,366, 440, 322, 78, 37, 29, 6, 6, then 4    4 markers, 1 held net      7.2 min
                                to the twentieth pass                        (``_26586_``)
3           37                  1,312, 436, 311, 101, 55, 46, 46, 2, 2, 0    0 markers                  6.8 min
==========  ==================  ===========================================  =========================  ==========

Each attempt peaked at 12 to 18 GB. After its twelfth pass the first
attempt's count never fell below 42, and those eight passes took about 12
of its 23 routing minutes; a lower pass limit would save them, but the
limit was not changed on the strength of this one run.

Route phase (global-route estimates of the whole block) and the detailed
route's counts, from the stage report:

.. code-block:: text

   before_setup_wns_slow_ps   4.0      (the original on its extraction)
   before_hold_wns_fast_ps    1.1
   grt_repaired_setup_wns_slow_ps  -10.9
   eco_cells_added 514, eco_cells_resized 1, eco_cells_removed 174, eco_cells_moved 1
   eco_nets_touched 895 (721 that exist, 174 removed), eco_nets_wires_destroyed 207
   eco_nets_released 37, eco_drc_markers 0, eco_held_wires_put_back 55074

Repair on the extraction
------------------------

The routed ECO read -113.0 ps of setup at SS on its extraction, against
-10.9 ps on the route phase's global-route estimate. The worst path runs
from ``u_engine.enable_mask[7]`` to a table's valid clock gate. On the
original it reads +14.1 ps: the flop drives ``place3461`` (BUFx4) and one
other load. The ECO gave the flop new loads, and the route phase's repair
put three buffers (``rebuffer4027``, ``4026``, ``4086``) ahead of
``place3461``, now a BUFx12f; the path reaches ``place3459`` 123 ps later
than on the original, and its tail is unchanged. Why the global-route
estimate read that chain 100 ps faster than the extraction was not found
in this run.

``eco-repair`` first ran limited to the route phase's 3,161 open cells
(``ECO_REPAIR_SCOPE``): four swap passes took setup to -34.2 ps and then
stopped with 41 endpoints left, since the rest of those paths lies outside
the list. The stage was stopped there. It now takes by default every
cell on a path under its margin. An unchanged path keeps the original's
extraction, which the original's repair left above those margins, so
every path that it takes runs through a changed cell or net; the cells
that it swaps can also lie on unchanged paths, which then get faster at
SS.

========================  ========  =======  ========  =====================================
Pass                      SS setup  FF hold  Swaps     Other changes
========================  ========  =======  ========  =====================================
routed ECO (before)       -113.0    -7.1
pass 1                    +2.6      -0.8     647       1 hold delay cell, 11 slew buffers
                                                       (repair_design on wire-load
                                                       estimates, EST-0027), 23 nets routed
                                                       to 0 markers
pass 2                    +4.0      +0.2     6
pass 3                    +4.0      +0.2     0         stage ends: no change, no miss
========================  ========  =======  ========  =====================================

(flow's own timer on each pass's extraction, in ps.) 523 of the 653
swaps are on cells outside the route phase's open cells, so the aim that
repair stay in the changed cones and the cells beside them is not met
(listed below). Release 1.0 made 138 swaps.

Sign-off and the late fix
-------------------------

The first sign-off of the repaired ECO (``signoff run
signoff/tage_eco.toml`` in the patched copy) passed every check but one:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 651 s
           fail rules/Corner_Spacing/M3: 1 ... _01975_ and _02457_ at 192.627 71.171 um
   SIGNOFF OPEN tage_eco (not signed off): 27 passed; open: routing
   setup_slack_ns=0.003962 hold_slack_ns=0.000678 eco_changed_pct=1.9233

``_01975_`` is a touched net that the ECO routed; ``_02457_`` kept its
wire. The detailed router had not reported the pair. The fix is a
scripted stage on the repaired database, ``make eco-fix``
(``eco/drc_fix.tcl``): the nets listed in ``eco/drc_fix_nets.txt`` lose
their wires, every net is routed globally again, and the detailed route
runs with every other wire held, so that the router meets both sides as
its own routes. A probe of it rerouted both nets to 0 markers in 89 s.
The final stage now reads the fixed database, and the wire check counts
the two nets as released.

Sign-off of the ECO
-------------------

With the fix in, the wire check of the final ECO database against the
original's:

.. code-block:: text

   wire_check: 55532 nets before, 55884 after, 915 touched, 38 released
   wire_check: rerouted                 215
   wire_check: kept                     55105
   wire_check: new                      526
   wire_check: removed                  174
   wire_check: released_rerouted        38
   wire_check: untouched_changed        0
   wire_check: PASS every untouched net keeps its wires but the 38 released

The touched nets are the 721 that the route phase changed, the 174 that
the sweep removed, and 20 that the repair round changed; the released
nets are the 37 of the detail phase and ``_02457_`` of the late fix.

The sign-off command then passed every check but one, ``routing``, whose
only failing item was the pending row ``tage_eco:routing`` that no longer
had a failure under it. The row was removed (860509b) and ``make
signoff-eco`` ran again:

.. code-block:: text

   PASS  slack        33 of 33 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 261 s
   PASS  routing      6 of 6 items passed, 462 s
   PASS  drc          3 of 3 items passed, 516 s
   SIGNOFF PASS tage_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

(``lock`` is not applicable in the patched copy, which has no lock beside
it; the original's run compares the lock.) The recorded figures are in
``runs/signoff.csv`` under ``tage_eco``.

Sign-off figures of the ECO (``runs/signoff.csv``): setup +4.0 ps at SS
(``u_engine.steal`` to table 3's valid gate), +408.9 ps at FF to
registers and clock gates and +121.6 ps on ``rst_n`` to ``upd_ready``,
TNS 0; hold +0.7 ps at FF in both modes (``scan_in[9]`` to the scan input
of ``u_engine.u3_slots[3]``) and +4.1 ps at SS; IR drop 2.09% (14.6 mV);
power 66.16 mW; register skew 107.2 ps, port-register arrival within
41.0 ps of the mean; ``eco_changed_pct`` 1.9233 (526 added and 532
resized of 55,009). The project's own checks on the ECO database: the
layout checker (9 passed, SLVT 17.8% of 55,361 cells), the clock report
(port-register arrival 41.0 ps at SS against 58.8 ps, no clock pin over
320 ps), the scan shift simulation (32 of 32 chains) and the four-state
reset simulation on the RTL and the netlist passed. The null ECO passed:
55,492 wired nets held and released, no net to route, every wire
unchanged (68 s). With every wired net held, the null ECO gives the
router nothing to route, and the router stopped on an empty guide set
(DRT-0626); the null ECO therefore now runs the hold and its release
without the router.

Unchanged paths
---------------

``make eco-paths`` fails. Of the ten worst paths of each check that pass
through no changed cell and no touched net (the nets of the changed
cells counted as touched), all ten at SS setup kept their slack to
0.06 ps, but 14 of the 20 at FF moved by more than 0.1 ps, the most
2.36 ps (``redir_valid`` to ``l0_request_valid``). Their cells and wires
are the original's. Their clock runs through ``clk_root``, whose wire is
kept, and whose extracted capacitance rose from 4.22 fF to 4.36 fF: in
the ECO's extraction it couples to new nets (``eco_net_205``,
``eco_net_77``, ``eco_net_206``, ``eco_net_192`` and others) that the
route laid beside it. Every register's clock arrival moves with it.
Keeping the ECO's new wires away from the clock
nets, by a blockage or a spacing rule around them, was not tried.

``make views-eco`` built all nine hand-off views of the final ECO
database (GDS, abstract LEF, netlist, SPEF at both corners, SDC of both
modes, Liberty at both corners) and read the LEF and both Liberty models
back with the same 254 pins.

``runs/placed_tage_eco_r15.png`` (255 kB) is the final ECO database
drawn by ``make pictures PICTURE_DB=build/eco/final/tage_eco.odb
PICTURE_BASE=build/final/tage.odb``, with its 526 added and 532 resized
cells marked.

Against release 1.0's ECO
-------------------------

================================  ==============================  ================================
Item                              Release 1.0 (r13)               Incremental (r15)
================================  ==============================  ================================
Nets routed again                 all 55,778                      215 touched, 526 new, 38 released
Untouched nets whose wires moved  36,126 (wire check, r14)        0 but the 38 released
Cells added, resized, removed     468, 129, 182                   526, 532, 174
``eco_changed_pct``               1.0853                          1.9233
Repair swaps                      138                             653
Setup at SS, hold at FF           +6.2 ps, +1.2 ps                +4.0 ps, +0.7 ps
Detailed-route memory             27.6 GB (r12)                   12 to 18 GB
================================  ==============================  ================================

The incremental ECO keeps the original's wires, but it needed more
repair: its new routes go around the kept wires, and the buffer chain
that the route phase chose read 100 ps slower extracted than estimated.

What was not run
----------------

- No ``make signoff`` from an empty build folder ran, so release 1.1 is
  not declared. ``make signoff-original`` ran in the clean clone at
  8ac7f0f: the original's repair stage ran again for its changed
  ``flow/scripts/eco_round.tcl`` and gave the same 31 swaps and a
  byte-identical database, the final stage was kept, and the sign-off
  command gave ``SIGNOFF PASS tage: 28 passed`` with the layout checker,
  the clock report, the scan shift simulation (32 of 32 chains) and the
  four-state reset simulation passing; its figures equal release 1.0's.
- The route phase's estimate gap at ``u_engine.enable_mask[7]`` was not
  traced to a cause.
