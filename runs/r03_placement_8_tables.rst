Placement at 8 tables
=====================

The trial netlist at 8 tables was taken through floorplan, taps, power grid,
scan swap, global placement with scan stitching, repair and detailed
placement. The clocks are ideal, so hold figures are only a first look.

.. image:: placed.png
   :width: 600

Floorplan
---------

The 1.5:1 outline at 53.3% starting utilization is 231.12 x 153.36 um (core
226.80 x 149.04 um). Two rows of four tiles fit, with 23.24 um channels
against a need of 24.87 um, so the channels were planned at 59% density. The
north band is 62.6 um.

Results
-------

==========================  =====================================
Figure                      Value
==========================  =====================================
Cells (synthesis / placed)  51,168 / 49,248, 8,078 flops
Placed utilization          55.1%
Setup WNS / TNS             +44.8 ps / 0
Hold WNS, fast              -9.6 ps, +2.3 ps after 83 hold cells
Hold cells on SRAM inputs   0 with ideal clocks
Vt mix (L / R / SL)         26.4 / 54.3 / 19.3%
Scan chains                 32 of 252 to 253 flops
Channel density, tables     0.33 0.38 0.37 0.32 0.49 0.48 0.49 0.49
==========================  =====================================

The worst paths at the slow corner:

.. code-block:: text

   g_table[5].u_tile.u_bank0.u_ram/addr_in[1]   1091.00  1046.17   44.83 (MET)
   g_table[3].u_tile.u_bank0.u_ram/addr_in[7]   1091.00  1045.70   45.30 (MET)
   g_table[3].u_tile.u_bank0.u_ram/addr_in[2]   1091.00  1044.75   46.25 (MET)

They start at the update engine's U5 registers and run through the stall
request, the issue decision and the bank address select. The two paths that
the plan flagged are not the worst:

==========================================  ==========
Path                                        Slack (ps)
==========================================  ==========
History loop, ``l0_taken`` to bank address  +81.1
Redirect rebuild, to table 8's index fold   +154.6
==========================================  ==========

Hold repair on the SRAM inputs needs no cells while the clocks are ideal.
Once the tree clocks the banks later than their drivers, the estimate is
about 5 delay cells on each of the 1,184 SRAM inputs, about 5,900 cells,
which the channel sizing reserves.

Not checked here
----------------

The clock tree, routing and anything after them. The flow times the
functional mode only: with ``scan_en`` left free, buffer repair strung the
scan-enable net into a 2.4 ns serial chain, which then became the critical
path, so the flow holds it at 0. That chain is still in the placed design,
and shift-mode timing and scan-path hold were not judged at this stage.
