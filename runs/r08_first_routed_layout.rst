First routed layout
===================

Detailed routing of the second clock tree (r07) went on after the record
was first written. The fourth pass cut the markers from 4,052 to 28, and the
fifth ended clean:

.. code-block:: text

   route: antenna_violations           0
   route: drc_markers                  0

The repair stage on the routed database then stopped in its first setup
repair, inside the incremental global route:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_51958_/Y'
   and net '_14605_' at grid (194085, 61275): found route to 1 pins, expected 6

A database read back after detailed routing holds no global routes, so the
incremental route has nothing to start from. The stage needs a fresh
global route of the unchanged nets, or a repair on the extracted
parasitics before the incremental route starts. It was not mended in this
session.

To have a layout to judge, the finish stage was run directly on the routed
database (build/flow3, stages of commit 215aaa7), skipping the repair. It
wrote the final database, netlist, SDC, SPEF and a GDS streamed with vias
from the run-time technology copy.

.. image:: routed.png
   :width: 600

Timing on the extracted layout:

=====================  ===========  ===========
Figure                 Slow corner  Fast corner
=====================  ===========  ===========
Setup WNS              -40.7 ps     +140.3 ps
Setup TNS              -837.5 ps    0
Hold WNS               +4.7 ps      -0.2 ps
Hold TNS               0            -0.2 ps
=====================  ===========  ===========

The worst setup paths start at the update engine's configuration and U5
registers and end at the U5 command registers and at the bank and buffer
clock gates of the tiles, so the stall-to-issue path of the placement
record is still the limit, now with routed wire on it. The global-route
estimate had read -44.2 ps. The report also lists 90 pins over the
320 ps slew limit of the libraries, none over a capacitance limit. These
misses are what the repair stage is for.

The sign-off command's timing group, and its placement, macros, grid,
routing, antenna, DRC and LVS checks, were run on this layout (``--only``, so
the verdict is partial):

============  ======  ===========================================================
Check         Result  Figure
============  ======  ===========================================================
slack         FAIL    setup -40.7 ps at SS, 54 endpoints; hold -20.2 ps, 6
                      endpoints from ``scan_in`` to a chain's first SI
electrical    FAIL    62 to 74 pins over the 320 ps slew limit (worst 746 ps);
                      22 input ports meet logic with no buffer
parasitics    FAIL    3,189 nets without parasitics, all ``hold_delay`` nets
                      that share their cell's name
clocks        FAIL    one port register (``sweep_address[2]``) 65.6 ps from the
                      mean against 58.8 ps; 41 register clock pins over 60 ps
                      of slew at the typical corner
corners, sdc, PASS
constrained,
exceptions
placement,    PASS    LVS traced the GDS's metal to every pin; the SRAMs are
macros, grid,         black boxes. DRC ran the flow's KLayout deck in 1,173 s
routing, lvs,         with no marker beyond a stock block's
drc
antenna       N/A     the kit has no antenna rules
============  ======  ===========================================================

Each miss is a row of ``signoff/pending``. The parasitics miss comes from
the naming clash of r06, which this layout predates and which a rebuild
from the current stages avoids; the slack, slew and
clock-slew misses are the repair stage's work.
