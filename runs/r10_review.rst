Clock report, tree skew and channel density on the r10 layout
==============================================================

The block is clocked by core_clk at 1176 ps, from the clk pin on the west
edge to a root buffer (``clk_root_buf``) in the middle of the north band.
Below the root, the tree builder's buffers reach 181 register clock gates
and 16 bank gates, and every register except five sits behind one gate.
The figures below were read on the r10 database and its extraction, at the
slow corner (SS) in functional mode unless a line says otherwise.

Port registers in the clock report
----------------------------------

Sign-off failed one port register, ``sweep_address[2]``, at 429.4 ps
against a mean arrival of 367.2 ps. That is 62.2 ps from the mean where
5% of the period allows 58.8 ps. The clock report on the same database passed with
8.9 ps. The two counted different registers against different means. The
report took only the registers that a north port reaches through buffers
and inverters (137) and measured them against their own mean (372.4 ps).
Sign-off takes every register on a timed path from an input port other
than clk, or to an output port, through any logic (204 here, with
``sweep_address[2]`` and the flop behind ``scan_in[2]`` among them), and
measures each one from the mean arrival of all 8,078 registers.

The report now finds the port registers as sign-off does, measures each one
from the mean of all registers, and fails above 5% of the period. Arrival
is midway between the early and the late arrival at the clock pin, as in
the sign-off helpers that the SDC sources for its port budgets. The report
also compares its mean with the one those helpers return and fails if they
differ by 0.1 ps or more. On the r10 database each of the 8,078 register
arrivals agreed with the sign-off helpers to within 0.001 ps, and the
report reproduces the sign-off figure with no gap:

.. code-block:: text

   clock_report: insertion_mean_ps              367.2
   clock_report: signoff_mean_ps                367.2
   PASS arrival_mean: mean register arrival 367.2 ps, sign-off's 367.2 ps
   clock_report: port_registers                 204
   clock_report: port_offset_min_ps             -31.4
   clock_report: port_offset_max_ps             +62.2
   FAIL port_skew: 204 port registers, worst sweep_address[2]$_SDFF_PN0_ at 62.2 ps from the mean arrival (limit 58.8)

===================  ==================  ====================
Functional mode, SS  Before              After
===================  ==================  ====================
Port registers       137                 204
Measured from        their mean, 372.4   all registers, 367.2
Worst offset         8.9 ps              62.2 ps
Limit                30 ps               58.8 ps
Check                pass                fail
===================  ==================  ====================

The four sessions of ``make clock-report`` give:

=====  ======  ==============  ===============  =====  ======
Mode   Corner  Register skew   Port registers   Limit  Check
=====  ======  ==============  ===============  =====  ======
func   SS      110.5 ps        62.2 ps          58.8   fail
func   FF      71.6 ps         37.6 ps          58.8   pass
shift  SS      110.5 ps        62.2 ps          500    pass
shift  FF      71.6 ps         37.6 ps          500    pass
=====  ======  ==============  ===============  =====  ======

In shift mode the report frees the clock gates and counts the same 204
port registers. Sign-off holds scan_en at 1 there and sees only the five
ungated registers clocked, and its shift figure covers those five.

A new bad case for the clock report puts three HB4xp67 delay cells ahead
of the clock pin of one port register (``l0_request_valid``). On the r10
clock-tree database the report then fails ``port_skew`` with that register
at +193.5 ps, and the slew case still fails ``clock_slew``. You run both
with ``make clock-report-bad``.

Skew of the register tree
-------------------------

Register skew is 110.5 ps at SS (insertion 322.9 to 433.3 ps). The
builder clocks the gates themselves between 206.4 and 365.8 ps, and the
subtree below each gate adds 15.6 to 153.5 ps. The two correlate at -0.83,
because the builder puts its delay buffers (``delaybuf_*``) above the gates
with shallow subtrees. The compensation is coarse. Each delay buffer is a
BUFx16f stage of 18 to 39 ps, and what remains is set by a few branches.

=====================================================  =====  =====  =====  =====
Group (arrival in ps, SS)                              Sinks  Min    Mean   Max
=====================================================  =====  =====  =====  =====
All registers                                          8,078  322.9  367.2  433.3
Behind one clock gate                                  8,073  322.9  367.2  433.3
Behind no gate (12 ``delaybuf_*`` in series)           5      383.5  385.5  386.9
Two buffer levels below the gate                       6,824  326.5  371.5  433.3
Three levels below the gate                            1,213  322.9  343.0  367.5
Four levels, one a ``leaf_split_*``                    35     358.8  363.0  373.3
Behind a ``leaf_split_*`` buffer                       59     354.3  362.8  373.3
No ``delaybuf_*`` on the path                          206    322.9  335.7  364.9
One or two ``delaybuf_*``                              2,135  326.5  345.4  373.3
Three or four ``delaybuf_*``                           5,329  337.2  375.1  408.5
Five ``delaybuf_*``                                    402    356.6  394.1  433.3
Below ``delaybuf_46``                                  70     427.9  430.7  433.3
Table 1's tile                                         652    327.1  338.4  388.1
Table 4's tile                                         652    351.8  401.0  433.3
SRAM clock pins (bank gates, 29 delay buffers)         16     370.0  378.0  401.7
Within 50 um of ``clk_root_buf``                       1,231  325.7  366.4  393.3
150 to 200 um from ``clk_root_buf``                    1,034  353.6  363.1  408.0
=====================================================  =====  =====  =====  =====

Gate levels add nothing to the spread, since every gated register sits
behind one gate. The five ungated registers (``rst_q``,
``ready_q``, ``update_in_valid`` and the two L0 valid registers) sit
behind 12 delay buffers at 16 to 20 ps after the mean.

The SRAM branch does not enter the register skew. Sign-off leaves macros
out of the mean, and the bank-gate delay buffers drive only their SRAMs.
The SRAMs arrive 10.8 ps after the registers on average, the latest
(table 0, bank 1) 34.5 ps after.

The leaf splits widen the spread inside three engine gates. ``u_u5_gate``,
``u_u4_gate`` and ``u_allocate_gate`` have 59 sinks behind a split buffer
at about 33 ps after their siblings (362.0 against 328.8 ps for
``u_u5_gate``). Those unsplit siblings are the earliest registers in the
block.

The delay buffers set both ends. The whole tail above 409.2 ps is the 70
registers below ``delaybuf_46``, the last of five in series (eight small
gates of table 4, table 5 and the update engine, ``u_sweep_gate`` among
them). At the other end, table 1's tile is behind one delay buffer where
table 4's is behind three, and its mean is 62.6 ps earlier.

The root's position does not contribute. Insertion and the distance from
``clk_root_buf`` correlate at 0.00. The root buffer takes the clock at
43.0 ps with 111.6 ps of slew, the worst slew in the tree, after the wire
from the west edge. That delay is common to every register.

The clock-tree stage now flattens the subtree below the gate of a port
register more than 30 ps late when the gate clocks at most 24 registers.
On the r10 figures that is ``u_sweep_gate`` alone, because the other late
port registers are behind gates of 64 to 88 registers. It holds the one
port register below ``delaybuf_46``. The other 61 registers there stay at
428 to 433 ps, and the register skew stays near 110 ps. The following
changes to the tree would reduce the spread. The figures are first-order
estimates from the stage delays above and were not timed.

====================================================  ========  ========  =========
Change                                                Min (ps)  Max (ps)  Skew (ps)
====================================================  ========  ========  =========
As built                                              322.9     433.3     110.5
``delaybuf_46`` bypassed                              322.9     409.2     86.4
And delay cells ahead of the early gates              347.9     409.2     61.4
And the engine gates' unsplit leaf nets buffered      352.5     409.2     56.7
====================================================  ========  ========  =========

``delaybuf_46`` is a 24.1 ps stage with nothing but those 70 registers
below it. The early gates are the 33 whose registers average more than
12.5 ps before the mean (2,443 registers). One or two 25 ps cells ahead of
each, as the bank gates get them, come to 34 cells. Buffering the unsplit
leaf nets of ``u_u5_gate``, ``u_u4_gate`` and ``u_allocate_gate`` like
their split ones lifts those gates, and 31 cells at 30 gates then remain.
The early end is then ``u_engine.u_u3_gate``, whose registers spread over
16 ps. The late end stays in table 4 at 408 to 409 ps, below the bypassed
buffer and beside it.

Channel density
---------------

The channels are planned at 59% density. The sizing rule asks for 55%.
Density here is the area of logic cells whose centre lies in the channel
over the row area of the channel (884.5 um2 each). Channels 0 to 3 are in
the south row of tiles.

==========  =========  ==========  =====
Channel     Placement  Clock tree  Final
==========  =========  ==========  =====
0           0.333      0.374       0.375
1           0.379      0.422       0.423
2           0.377      0.414       0.418
3           0.323      0.351       0.353
4           0.490      0.540       0.541
5           0.486      0.539       0.542
6           0.487      0.539       0.540
7           0.496      0.547       0.549
North band  0.299      0.323       0.324
All rows    0.340      0.370       0.372
==========  =========  ==========  =====

The channels in the north row of tiles are fuller, because part of each
table's registers and gates is placed one row north of its tile. Channel 4
holds 98 um2 of table 0's cells against 83 um2 of table 4's, and tables 4
to 7 have 154 to 173 um2 each in the north band. The clock-tree stage,
mostly through its hold cells, adds 3 to 5 points, and routing and repair
almost nothing. In CI the layout checker limits channel density after
global placement to 0.60.

The channel-density item is closed on these figures:

   Channel density is closed. The channels are planned at 59% against the
   55% of the sizing rule, because the 1.5:1 outline at 53% leaves 23.2 um
   of the 24.9 um needed. On the r10 layout they are placed at 32% to 50%,
   and reach 35% to 55% with the clock-tree stage's hold cells. That is
   under the 60% limit of the layout checker at every stage. The north
   band is at 30% to 32%.

Not checked
-----------

- The clock slew check did not run in any of the four sessions. Neither
  constraint file sets a clock-path transition limit, and
  ``CLOCK_SLEW_LIMIT_PS`` was not set. The worst register clock pin read
  63.7 ps at SS, and the worst tree pin 111.6 ps (``clk_root_buf/A``).
  ``make clock-report`` now holds every tree pin to the cells' 320 ps
  max_transition, so the check runs.
- The new case was run on the r10 clock-tree database only, not on a tree
  from the current clock-tree stage, which balances the port registers.
  The r10 tree already fails ``port_skew`` at 64.3 ps on placement
  parasitics, so the run does not show the case failing a tree that
  passes.
- The tree changes above were neither built nor timed.
