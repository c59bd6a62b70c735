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
but not the access point. The third pass shifts the workers' boxes, and
one of them, around a marker of the new net ``eco_net_368`` 2.4 um away,
had its edge there. So the stop needs a kept wire that meets its pin away
from every access point of the session, and a worker edge between the
two; the first two passes had no such edge at that pin. Fixing the kept
wires (r14) does not keep a worker from taking them up.

Attempts
--------

========================================================  ==========================================  ===========  ========  ========================
Detailed route variant                                    Markers after each pass                     Result       Peak      Untouched nets changed
========================================================  ==========================================  ===========  ========  ========================
r14: kept wires fixed (wire type)                         2,956, 373                                  DRT-1231     25.1 GB   not reached
``older[14]``'s wire destroyed, kept wires fixed          2,959, 364, 268, 20, 6, 6, 0                0 markers    25.2 GB   144 (wire check)
every kept wire held as special wiring                    DRT-0218 before the first pass              stopped      -         -
the same, held nets' guides cleared                       1,216, 343, 349, 178 ... 45, 43, 43, 43     43 left      12.1 GB   0
the same, the 33 held nets named by those 43 released     1,363, 436, 317, 140, 72, 49, 14, 14, 3,    signal 11    12.0 GB   -
                                                          3, 3, 0                                     after route
the same, stored access points cleared                    the same                                    held wires   12.5 GB   -
                                                                                                      lost
the same, held wires put back from copies                 the same                                    0 markers    12.7 GB   0 (33 released)
========================================================  ==========================================  ===========  ========  ========================

Destroying the one net's wire, as a retry on DRT-1231 would, let the
route finish in 11.8 min, but the router then took up and moved 144
untouched nets beside the new routes: a fixed wire type does not keep a
repair worker off a net. The wire check on that database failed on them.

A special net's wiring is read by the router as fixed shapes, never
routed or repaired, and its pins are not taken up by any worker. The
detailed route therefore now holds every net that keeps its wires as
special wiring (``::eco::hold_wires`` in ``flow/scripts/eco_round.tcl``):
each segment, patch and via of the net's wire becomes a special box of the
same size and place (55,078 nets, 1,282,372 boxes in 20 s), the net is
marked special, and after the route the marks and boxes go again. Four
faults came up on the way, each fixed where it arose:

- The global router's guides on the held nets made the detailed router
  treat them as nets to connect (DRT-0218, "Guide is not connected to
  design"); the held nets' guides are cleared.
- With every kept wire fixed, the route left 43 markers (34 shorts, 6
  end-of-line keep-outs, 3 spacings) from the twelfth pass on, unchanged
  through the fourteenth: 42 between a routed net and a held wire, one
  between a routed net and ``VSS``. These are new pins that the router
  could not reach past the kept wires. The held nets named in the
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
