Vulpecula-TAGE specification
============================

Vulpecula-TAGE is the tagged-table part of a server core's TAGE branch
predictor. It takes one lookup of a 32-byte fetch block every cycle and
predicts the direction of each of the block's four branch slots from
``NUM_TABLES`` tagged tables. It trains those tables from a queue of retired
blocks, allocating new entries on a mispredict. The block is implemented flat
in ASAP7 at 850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C), with about
48,000 standard cells and two ``fakeram_256x64`` SRAMs per table.

The table count is set to 8, because that count comes nearest the planned
48,000 cells: synthesis gives 60,647 cells at 10 tables and 51,168 at 8, about
4,700 a table. The fetch
unit is its only neighbour.

The ports, packet layouts and the outcome of every collision between requests
are given in the interface specification (*Vulpecula-TAGE interface*). This
document gives the behaviour behind them, the pipeline, and the floorplan,
clocking and power plan.

Parameters and sizes
--------------------

=====================  ========  ===========================================
Item                   Value     Notes
=====================  ========  ===========================================
``NUM_TABLES``         8         8 to 12 accepted; two banks per table
Table banks            2         bank side is ``req_addr[0]``
Bank                   256 x 64  one ``fakeram_256x64``, single port
Entries per word       4         one per branch slot
Entry                  16 bits   11-bit tag, 3-bit counter, 2-bit useful
History ring           512 bits  one taken bit per lookup
History window         256 bits  newest bits of the ring
Update queue           16        entries of 72 bits
Write buffer           4         words per table
Lookup latency         5 cycles  the fetch pipeline allows 6
=====================  ========  ===========================================

Tables are numbered 1 to ``NUM_TABLES`` in responses, from the shortest
history to the longest, and 0 means no table. In the RTL table ``t`` is the
generate index ``t - 1``.

History lengths are geometric from 4 to 256 blocks,
``L(i) = round(4 * 64 ** ((i - 1) / (NUM_TABLES - 1)))``:

============  ==================================================
NUM_TABLES    L(1) ... L(NUM_TABLES)
============  ==================================================
8             4 7 13 24 43 78 141 256
9             4 7 11 19 32 54 91 152 256
10            4 6 10 16 25 40 64 102 161 256
11            4 6 9 14 21 32 49 74 111 169 256
12            4 6 9 12 18 26 39 56 82 120 175 256
============  ==================================================

Table entries
-------------

Word bits ``[16*s+15 : 16*s]`` hold the entry of slot ``s`` (0 to 3):

=======  ========  =================================================
Bits     Field     Meaning
=======  ========  =================================================
10:0     tag       partial tag
13:11    ctr       direction counter, taken when ``ctr >= 4``
15:14    useful    useful count, 0 to 3
=======  ========  =================================================

An entry is weak when its counter is 3 or 4. An entry hits when its tag
equals the tag computed for the table. There is no valid bit; the post-reset
sweep writes zero to every word, so a cleared entry holds tag 0.

Global history
--------------

The ring holds one bit for each lookup, the taken bit of the block before the
looked-up block (``req_taken``). The head pointer ``head`` (9 bits) is the
number of bits pushed, modulo 512. A lookup writes its taken bit to
``ring[head]`` and increments ``head``. The lookup's pointer, returned in
``rsp_ptr``, is the new value of ``head``.

The history of a lookup with pointer ``p`` is ``h[j] = ring[(p - 1 - j) mod
512]`` for ``j = 0 .. 255``, so ``h[0]`` is the lookup's own taken bit. The
window register holds ``h[0..255]`` of the newest lookup.

For a width ``W`` and a length ``L``, the fold ``F(W, L)`` is the ``W``-bit
value whose bit ``k`` is the XOR of every ``h[j]`` with ``j < L`` and ``j mod
W = k``. Each table keeps three folds of its own length: ``I`` (width 8),
``C1`` (width 11) and ``C2`` (width 10). On a push of bit ``b``, each fold is
updated in one step. Rotate it left by one, XOR ``b`` into bit 0, and XOR the
outgoing bit ``h[L - 1]`` (read from the window before the push) into bit ``L
mod W``.

Hash
----

For the block address ``a`` (``req_addr`` or the update's address) and table
``t``:

.. code-block:: text

   index(t) = a[8:1] ^ a[16:9] ^ I(t)
   tag(t)   = a[11:1] ^ a[22:12] ^ C1(t) ^ {C2(t), 1'b0}

The bank side is ``a[0]`` for every table.

Lookup
------

A request taken in cycle ``n`` has its response in cycle ``n + 5``.

=====  ==========================================================  =========
Stage  Work                                                        Cycle
=====  ==========================================================  =========
L0     register ``req_*`` and ``redir_*`` at the pins               n
L1     push the taken bit, update window and folds, hash index     n + 1
       and tag of every table, drive the bank addresses, match
       the write buffers, sample the table-enable mask
L2     read data or the matching write-buffer word, 4 tag          n + 2
       compares per table, register hit and counter per slot
L3     provider and alternate for each slot                        n + 3
L4     response registers                                          n + 4
=====  ==========================================================  =========

The response appears on ``rsp_*`` during cycle ``n + 5``. L1 is the history
loop: the taken bit reaches every bank's address in the same cycle, through
the fold update and the hash, with no register between.

A lookup reads table ``t`` when the table is enabled in the mask sampled at
L1, no sweep runs and the cycle is not a steal cycle. It reads the bank of its
side at ``index(t)``. When the write buffer of the table holds a word for
that side and index at L1, the lookup uses the buffered word instead of the
bank's. A word that enters the buffer at the end of the L1 cycle or later is
not seen.

For each slot the provider is the highest-numbered table that was read and
hits, and the alternate is the next highest below it that hits. The response
of a slot gives the provider's direction and weak flag, and the alternate's
direction and weak flag, with zero in every field of a table that is
missing. A lookup that read no table (during the sweep, in a steal cycle, or
with every table disabled) reports no tagged hit in any slot.

Redirect
--------

A redirect taken in cycle ``m`` rebuilds the history in cycle ``m + 1``:
``head`` becomes ``redir_ptr``, and the window and all folds are recomputed
from the ring for that pointer. A request taken in cycle ``m + 1`` is looked
up in cycle ``m + 2`` with the rebuilt history. A request in the same cycle as
the redirect is dropped with no response and no push. Lookups already past L0
complete normally.

Update engine
-------------

Packets wait in the 16-entry queue in arrival order. The head of the queue is
stage U0.

=====  ==============================================================
Stage  Work
=====  ==============================================================
U0     queue head. A configuration packet is applied. An update
       rotates the ring to its pointer into the U1 window register.
U1     fold and hash index and tag of every enabled table
U2     wait, then issue the read of every enabled table on the
       block's side, matching the write buffers
U3     read data with forwarding, tag compares per slot, compact
       results (hit, counter, useful) to the decision logic
U4     per slot: provider, alternate, counter and useful changes,
       allocation mask, aging
U5     each tile applies the commands to the word that it holds and
       puts a changed word into its write buffer
=====  ==============================================================

Each stage holds at most one packet. U0 moves into U1 when U1 is empty or
moves on, and U1 moves into U2 likewise. U3, U4 and U5 move together, and
stop together only while U5 stalls.

Configuration
~~~~~~~~~~~~~

A configuration packet waits at U0 until U1 to U5 are empty. It is then
applied at the end of that cycle and leaves the queue. It replaces the
table-enable mask and the aging period, and clears the aging count. Lookups
whose L1 is in the next cycle or later use the new mask, and every update
behind the packet is processed under it. Packets are handled in order, so a
configuration never changes an update ahead of it.

Issue at U2
~~~~~~~~~~~

An update at U2 issues in cycle ``c`` when all of these hold:

* U5 does not stall in ``c``.
* No update in U3 or U4 has the same side and, in some enabled table, the same
  index (same-word hazard).
* In every enabled table, the bank of the update's side is free of the L1
  lookup, or the lookup reads it at the same index (shared read).

An update that issues reads every enabled table in cycle ``c``. For each
table it takes, in this order of priority, the new word of the update in U5
when that update has the same side and index, the write-buffer word for that
side and index, or the bank's read data. The same-word hazard therefore costs
an update two cycles behind another of the same word, and none when three or
more behind, so updates of one word issue every three cycles.

Decision at U4
~~~~~~~~~~~~~~

The decision is made for each slot whose conditional-branch bit is set. The
other slots are left unchanged. Only enabled tables take part.

#. The provider ``P`` is the highest-numbered table that hits, and the
   alternate ``A`` is the next highest that hits. The provider's prediction
   is its counter's direction, and the alternate prediction is ``A``'s
   direction, or the packet's base direction when ``A`` is missing.
#. When ``P`` exists, its counter counts towards the resolved direction
   (saturating at 0 and 7). When its prediction differs from the alternate
   prediction, its useful count increments if the provider was right and
   decrements otherwise (saturating at 0 and 3).
#. When the slot's mispredict bit is set and ``P`` is lower than
   ``NUM_TABLES`` (or missing), the candidates are the enabled tables above
   ``P`` whose entry has a useful count of 0. With two or more candidates,
   the second lowest is taken when bit ``s`` of the allocation LFSR is 1, and
   the lowest otherwise. With one, it is taken. The new entry has the table's
   tag, a counter of 4 when the branch was taken and 3 when not, and a useful
   count of 0.
#. With no candidate, the allocation fails. A slot whose provider is table
   ``NUM_TABLES`` does not allocate, and this is not a failure.

When any slot of an update fails to allocate, the aging count increments.
When it reaches the aging period, it returns to zero and the update also
decrements the useful count (saturating at 0) of the entry of every failed
slot in every enabled table above that slot's provider. An aging period of 0
turns aging off and leaves the count alone.

The allocation LFSR is 16 bits, with feedback ``x^16 + x^14 + x^13 + x^11 +
1`` shifted in at bit 0 (``next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12]
^ lfsr[10]}``), and resets to ``16'hACE1``. It steps once for each update that
leaves U4. The per-slot allocation mask is registered at U4 on its own, apart
from the counter and useful commands, and the tiles combine the two at U5.

Write at U5
~~~~~~~~~~~

Each enabled table applies its slot commands to the word that it holds. An
allocation replaces the entry. A new word that equals the word read is not
written. A changed word enters the table's write buffer at the end of the U5
cycle. When the buffer already holds a word for that side and index, the new
word replaces it in place, keeping its age. Otherwise it takes a free entry as
the youngest.

U5 stalls in cycle ``c`` when some table has a changed word that matches no
buffer entry and its buffer holds four words at the start of ``c``. U3 and U4
then hold, and U2 does not issue.

Write buffer drain
~~~~~~~~~~~~~~~~~~

A bank is free in a cycle when no lookup, update read or sweep uses it. Each
table writes back at most one buffered word a cycle: the oldest whose bank is
free. The entry is released at the end of the cycle, unless U5 writes a new
word for the same side and index in that cycle, in which case the entry stays
with the new word. Bank priority is therefore lookup read, update read, then
drain.

Side steal
~~~~~~~~~~

An update can wait for its side while lookups keep using it, and a full
write buffer can wait for its side in the same way. The engine bounds both
waits with one counter.

A cycle is a waiting cycle when U5 stalls, or when an update at U2 is blocked
only by the lookup (no stall and no same-word hazard). The wait count
increments in each waiting cycle and clears in any other. When it reaches the
threshold, the next cycle is a steal cycle and the count clears. The threshold
is 4, or 2 when the queue holds more than 8 packets at the start of the
waiting cycle. A steal cycle never directly follows another.

In a steal cycle the lookup in L1 reads no bank and reports no tagged hit.
Its history push happens as usual. Every bank is then free of lookups, so the
waiting update issues (unless U5 stalls), and every table with buffered words
drains one, which ends a stall.

Throughput and bounds
~~~~~~~~~~~~~~~~~~~~~

Under full lookup load one side of every table is free each cycle. An update
that changes a word needs one read and one drain on its own side, and the
sides of updates follow those of the lookups, because they are the same
blocks. An update whose side the lookups keep busy waits for a steal cycle,
in which the lookup in L1 reads no bank. The block therefore does not meet
one update in three cycles with every lookup reading its banks. The rates
below were measured by ``make throughput`` on the RTL at 8 and 12 tables,
seeds 1 to 20, with a lookup in every cycle and every slot conditional. In
the side-mix rows the addresses are random, half of the slots are
mispredicted, and each packet is offered for the oldest retired block within
64 lookups. In the balanced row the addresses are random, every slot is
mispredicted, and each packet is offered once the one before it is taken and
at least 3 cycles after that one was offered. In the loop rows the seed gives
the blocks' addresses, and the figures are read after training.

=============================================  ================  ==================
Workload                                       Cycles an update  Lookups in steal
                                                                 cycles
=============================================  ================  ==================
Sides 50:50, a writing update every 3 cycles   3.00 (offered)    2.1% to 2.8%
70% of blocks on one side                      2.56 to 2.71      23.8% to 25.4%
80% on one side                                3.09 to 3.25      29.0% to 30.4%
90% on one side                                3.71 to 3.89      33.6% to 34.4%
100% on one side                               4.49 to 4.59      37.9% to 38.4%
Trained loops of 1 to 8 blocks on one side     1.00 to 4.68      0% to 33.3%
=============================================  ================  ==================

The figures hold for these workloads and are not bounds. They depend on the
share of mispredicted slots, which sets how many updates write; on the
blocks' indices, which set the same-word hazards and which updates share a
block's lookup; and on when packets are offered. Only loops of 1 and 2 blocks
meet one update in three cycles with no steal cycle at every seed. A lookup
in a steal cycle reports no tagged hit.

Between two issues the engine spends at most ``W + 1`` cycles waiting for its
side and 2 cycles on a same-word hazard, where ``W`` is the threshold. Each
update still in U3 to U5 can also stall at U5 in its turn, for at most ``W +
1`` cycles. A gap can therefore hold up to three stalls, but each update
stalls only once, so ``n`` consecutive issues hold at most ``n + 2``. A run
of ``n`` packets leaves U0 within ``8n + 6`` cycles while the queue holds
more than 8, and within ``12n + 10`` cycles otherwise. Counting one stall in
each gap and two more at ``W = 4``, a packet behind 16 others reaches U0
within ``8 * 8 + 9 * 12 + 2 * 5 + 2 = 184`` cycles of being offered, or of
cycle ``r + 257`` for a packet offered before that cycle.

The update engine recomputes a block's history from the ring, which keeps a
block's 256 bits only until 256 further lookups. The fetch unit must
therefore offer a block's update packet within 64 lookups of the block's
lookup, and with that every update reaches U0 within ``64 + 184 = 248``
lookups, or in cycle ``r + 259`` with its block's history for a packet
offered before cycle ``r + 257``. An update that reaches U0 later trains
entries of another history, which costs accuracy and nothing else.

Reset
-----

``rst_n`` is synchronous and active low. It must be low for at least 2
cycles. The pin is registered (``rst_q``), and every control register is
cleared at the end of each cycle in which ``rst_q`` is low. The raw pin also
clears the L0 valid registers and gates ``upd_ready``, so no transfer is
accepted while ``rst_n`` is low. The history ring, head, window and folds
reset to zero, and the allocation LFSR to its seed.

After reset a sweep writes zero to every word of every bank, one address a
cycle in all banks at once. When ``rst_n`` is low up to cycle ``r - 1`` and
high from cycle ``r``, the sweep writes in cycles ``r + 1`` to ``r + 256``.
During the sweep ``upd_ready`` is low and lookups read no bank and report no
tagged hit. A request in cycle ``r``, the first cycle after reset, is taken
and answered in cycle ``r + 5``. The first update packet can be accepted in
cycle ``r + 257``.

Clocks and modes
----------------

One clock pin, ``clk``, carries ``core_clk`` (1.176 ns) in the functional mode
``func`` and ``scan_clk`` (10 ns) in the scan shift mode ``shift``. There is
no asynchronous input and no clock-domain crossing. ``scan_en`` and
``test_mode`` are 0 in ``func`` and 1 in ``shift``.

Every bank has its own clock gate, whose enable is the bank's access and also
drives its ``ce_in``. Every pipeline stage register group, the queue entries
and the write-buffer entries have clock gates. ``test_mode`` forces every
bank's clock gate off, so neither shift nor capture writes the tables. A
buffered word whose bank is free in test mode is released unwritten and lost.
``scan_en`` drives the test enable of every register clock gate and the scan
enable of every scan flop.

The clock tree is fed from ``clk`` on the west edge to one root in the middle
of the north band, and ``clock_tree_synthesis`` balances everything below it,
clock gates included, so that the registers at the 184 north-edge ports
arrive within 5% of the period (58.8 ps) of the mean register arrival.

Full scan uses ``SDFHx*`` flops in 32 chains of at most 400 flops, stitched by
location after placement. ``SDFH`` has only an inverted output, so a chain
inverts.

Floorplan
---------

The die is a rectangle of aspect 1.5:1 with the long side north. The core is
sized for a starting utilization of 53% (synthesized cells and SRAMs over the
core area), and the outline is fixed at RTL freeze.

Each table is a tile: bank 0 mirrored (``MY``, pins east), a channel for the
tile's logic, and bank 1 unmirrored (``R0``, pins west), so both banks face
the channel. Tiles sit side by side in rows along the south edge, two rows of
four at 8 tables, aligned so that the channels form continuous north-south
corridors. At 10 tables two rows of five would leave 16.7 um channels, so the
floorplan script places rows of 4, 4 and 2 there. Neighbouring tiles abut on
their pinless edges. A tile's 64-bit words never leave it. Only indices,
tags, slot commands and per-slot results cross the die.

The channel width comes from the tile's own cell area, not from the core width
divided by the tiles. A tile holds about 450 um2 of logic (652 flops, most
of them the write buffer and the U3 to U5 word registers), plus hold buffers
on the 74 inputs of each bank (about 5 delay cells each, 740 cells a tile) and
scan growth, about 540 um2 in all. At 55% local density beside a 42 um bank
this needs a channel of 24.9 um. The 1.5:1 outline at 53% leaves 23.2 um, so
the channels are planned at 59% and placed at 32% to 49% (the floorplan and
placement reports give the figures).

The north band (62.6 um at 8 tables) follows the pin order: the update queue under the
``upd_`` pins at the west end, then the update engine and the history unit,
the lookup hash under the ``req_`` pins, the redirect registers, and the
provider select and response registers under the ``rsp_`` pins at the east
end. North-edge pins are on M5, west-edge pins on M4. ``rst_n`` is at the
north end of the west edge, next to the ``upd_`` pins, because ``rst_n`` to
``upd_ready`` has about 200 ps.

Timing budgets
--------------

All budgets are at the SS corner with 5% OCV, 35 ps setup uncertainty, and a
10% derate on the SRAMs, whose view is typical only. Every figure that rests
on the SRAM view is an estimate.

=================  ==========================================================
Path               Budget
=================  ==========================================================
L1 history loop    1176 ps less uncertainty, SRAM setup (55 ps), clock to
                   output and skew, less 5%, leaves about 950 ps for 8 to 10
                   logic levels and up to 250 um of wire
Redirect rebuild   9 rotate levels and a 5-level fold tree, about 1,000 ps
                   against 1,100 ps
L2 read            SRAM clock to output, 240 ps with derate, then the buffer
                   mux and an 11-bit compare in the tile
L3 select          tile registers to the north-east band, up to 250 um, then
                   a priority select across the tables
Inputs             1176 - 410 ps (590 ps for ``redir_*``) to the pin register
Outputs            1176 - 530 ps from the port register
=================  ==========================================================

The SRAM inputs need 50 ps of hold (55 ps with the derate), 1,184 inputs at
8 tables.

Power
-----

The supplies are VDD and VSS. Rails on M1 and M2, a mesh on M5 and M6,
straps on M7, and straps on M8 and M9 carry the supply to the block's pins on
M9. A macro grid on M5 reaches the SRAMs' M4 supply pins. The SRAM rows alone
draw about 1.5 W/mm2.

Static IR drop must stay within 2.5% per rail with at least 1.5 mW per SRAM at
full rate. The grid is fed where the core's bumps land: each rail's bumps lie
on a 50 um pitch in both directions, and each bump is modelled as its pad
footprint, source points along 16 um of the M9 strap beneath it. Feeding
every top strap would hide the drop, and single points read about 2.7%.
