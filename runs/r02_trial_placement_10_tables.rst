Trial placement at 10 tables
============================

The flow was run through detailed placement at 10 tables before the table
count was settled, to see the floorplan at the planned size.

Two rows of five tiles would have left 16.7 um channels against the 24.9 um
that each tile's logic, hold cells and scan need at 55% density. The
floorplan script therefore placed rows of 4, 4 and 2, with 29.3 um channels
and a north band of only 36.7 um:

.. code-block:: text

   arrangements_tried   5+5: channel 16.71 um, north band 79.92 um;
                        4+4+2: channel 29.29 um, north band 36.72 um;
                        3+3+3+1: channel 50.19 um, north band -6.48 um

==========================  ==================
Figure                      Value
==========================  ==================
Die                         255.31 x 170.64 um
Starting utilization        52.8%
Placed utilization          54.8%
Setup WNS / TNS             +2.6 ps / 0
Vt mix (L / R / SL)         27.5 / 54.0 / 18.4%
Scan chains                 32 of 298 to 299
Channel density             0.30 to 0.51
==========================  ==================

The worst path ran from the update engine's U5 registers through the stall
request, the issue decision and the bank enable to an SRAM's ``ce_in`` in
table 7, so the design met the period at placement with little margin. The
run was not taken further, because the table count then moved to 8.
