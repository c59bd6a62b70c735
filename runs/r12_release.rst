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
no new cell stood beside that flop. So the new cell against it, which r11
named as the cause, was not the cause. The second pass had left 370
spacing violations on M1, where no wire runs, and 824 on M2, and the ECO
trial on r10 had shown the same kind (324 and 734 after its second pass).
The router's rip-up passes do not clear them, so they lie on the kept
wires and the cells, not on the 111 changed nets. Their markers were not
written, because the run stopped before the router's report, and their
cause was not found. The route was stopped after the retry began.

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
