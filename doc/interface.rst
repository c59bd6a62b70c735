Vulpecula-TAGE interface
========================

This document gives what you see at the ports of ``tage``: the port list, the
packet and response layouts, and the outcome wherever two requests meet on
one address or resource. The behaviour behind the ports is in the
*Vulpecula-TAGE specification*.

Ports
-----

The wide ports are on the north edge, in this order from west to east, least
significant bit first. Every input is registered at its pin before use, and
every output is driven from a register. ``upd_ready`` is also gated by the
``rst_n`` pin.

==============  =====  ===  ========  =========================================
Port            Width  Dir  Edge      Function
==============  =====  ===  ========  =========================================
``upd_valid``   1      in   north     update packet offered
``upd_data``    72     in   north     update or configuration packet
``upd_ready``   1      out  north     packet accepted when ``upd_valid`` is
                                      also high
``req_valid``   1      in   north     lookup request
``req_addr``    40     in   north     fetch-block address (byte address / 32)
``req_taken``   1      in   north     taken bit of the previous block
``redir_valid`` 1      in   north     history redirect
``redir_ptr``   9      in   north     history pointer to return to
``rsp_valid``   1      out  north     response valid
``rsp_pred``    48     out  north     per-slot prediction, 12 bits a slot
``rsp_ptr``     9      out  north     history pointer of the lookup
``clk``         1      in   west      ``core_clk`` or ``scan_clk``
``rst_n``       1      in   west      synchronous reset, active low
``scan_en``     1      in   west      scan shift enable
``test_mode``   1      in   west      test mode, blocks every SRAM access
``scan_in``     32     in   west      scan chain inputs
``scan_out``    32     out  west      scan chain outputs
==============  =====  ===  ========  =========================================

In the functional mode the inputs arrive 410 ps after the clock (``redir_*``
590 ps) and the outputs are needed 530 ps before the next edge. Every port is
driven by ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF.

Timing of a transfer
--------------------

A port is sampled at the rising edge that ends a cycle. A request is taken in
cycle ``n`` when ``req_valid`` is high, ``redir_valid`` is low and ``rst_n``
is high in that cycle. Its response is valid in cycle ``n + 5`` exactly. A
redirect is taken in cycle ``m`` when ``redir_valid`` and ``rst_n`` are high.
An update packet is taken in cycle ``a`` when ``upd_valid`` and ``upd_ready``
are both high.

``upd_ready`` is high in cycle ``c + 1`` exactly when all of these hold:

* ``rst_n`` is high in cycle ``c + 1``, and the internal reset was not active
  in cycle ``c``;
* no sweep runs in cycle ``c + 1``;
* ``Q + R <= 15``, where ``Q`` is the number of packets in the queue in cycle
  ``c + 1`` and ``R`` is 1 when ``upd_ready`` was high in cycle ``c``.

A taken packet is held in the input register for one cycle and enters the
queue at the end of the next cycle, so ``Q`` counts it from cycle ``a + 2``.
The queue then never holds more than 16 packets.

Update packet
-------------

Bit 0 gives the kind: 0 for an update, 1 for a configuration. Reserved bits
must be zero and are ignored.

=======  ============  ====================================================
Bits     Field         Meaning
=======  ============  ====================================================
0        kind          0
40:1     addr          block address, as ``req_addr`` of its lookup
49:41    ptr           ``rsp_ptr`` of its lookup
65:50    slots         4 bits for each slot ``s`` at ``50 + 4s``, below
71:66    reserved      zero
=======  ============  ====================================================

=====  ============  ==========================================================
Bit    Field         Meaning
=====  ============  ==========================================================
0      cond          the slot holds a conditional branch; other slots are not
                     trained
1      taken         resolved direction
2      mispredict    the fetch unit's final prediction of the slot was wrong
3      base          the fetch unit's base direction, used as the alternate
                     prediction when no tagged table other than the provider
                     hits
=====  ============  ==========================================================

Configuration packet
--------------------

========  ============  =================================================
Bits      Field         Meaning
========  ============  =================================================
0         kind          1
12:1      enable        table-enable mask, bit ``t - 1`` for table ``t``;
                        bits at and above ``NUM_TABLES`` are ignored
20:13     aging         aging period in failed allocations; 0 turns aging
                        off
71:21     reserved      zero
========  ============  =================================================

After reset every table is enabled and the aging period is 32.

Response
--------

``rsp_pred`` holds 12 bits for each slot ``s`` at ``12s``. When ``rsp_valid``
is low, ``rsp_pred`` and ``rsp_ptr`` are zero.

=======  ============  =========================================================
Bits     Field         Meaning
=======  ============  =========================================================
0        dir           provider's direction; 0 with no provider
1        weak          provider's counter is 3 or 4
5:2      provider      table of the longest hit, 0 for no tagged hit
9:6      alternate     table of the next longest hit, 0 for none
10       alt_dir       alternate's direction; 0 with no alternate
11       alt_weak      alternate's counter is 3 or 4
=======  ============  =========================================================

With no tagged hit the fetch unit uses its own base prediction.
``rsp_ptr`` is the history pointer after the lookup's own push. The fetch
unit returns it in the update packet, and in a redirect to resume after the
block.

Rules for the fetch unit
------------------------

* Send no request in the cycle of a redirect. One that comes is dropped with
  no response.
* Send update packets only for retired blocks, which no later redirect can
  remove from the history, in retirement order.
* Offer a block's update packet within 64 lookups of the block's lookup.
  Past that, the update may train entries of another history.
* Keep ``upd_valid`` and ``upd_data`` stable until the packet is taken, or
  until a reset. After a reset, offer no packet for a block looked up before
  it or in the first cycle after it (``r``). The history of the one is
  cleared, and that of the other is overwritten before its packet can be
  taken.
* Hold ``rst_n`` low for at least 2 cycles. A request taken in cycle ``n``
  is answered in cycle ``n + 5`` exactly when ``rst_n`` stays high up to
  cycle ``n + 3``, so its response can come while ``rst_n`` is low.

Requests that meet
------------------

==========================================  ===================================================
Case                                        Outcome
==========================================  ===================================================
Lookup against a write still pending in     The lookup sees a word in the write buffer at its
U3 to U5 or the write buffer                L1 cycle. A word written at the end of that cycle
                                            or later is not seen. Words in U3 to U5 are not
                                            seen.
Lookup and update read on one bank          Same index: one read serves both. Other index: the
                                            lookup wins and the update waits, up to the steal.
Lookup and write-buffer drain on one bank   The lookup wins. The drain waits for a free cycle
                                            or a steal cycle.
Update read against an older update of the  Two cycles apart: the younger waits at U2 until the
same word                                   older reaches U5. At U5 or later: the younger reads
                                            the older's new word (forwarded from U5, then from
                                            the write buffer). No update reads stale data.
Drain against an update of the same word    The update read takes the buffered word. A drain
                                            and a U5 write of the same word in one cycle leave
                                            the entry with the U5 word.
Configuration against updates ahead         Waits at U0 until U1 to U5 are empty. Updates ahead
                                            complete under the old setting.
Configuration against updates behind        Updates behind are processed under the new setting.
Configuration against lookups in flight     A lookup uses the mask it sampled at L1 through
                                            L3. Lookups with L1 after the cycle that applies
                                            the packet use the new mask.
Redirect against a request in its cycle     The request is dropped, with no response and no
                                            push.
Redirect against lookups in flight          Lookups past L0 complete with the history they
                                            used. The redirect rebuilds the history in the
                                            next cycle.
Two redirects in consecutive cycles         The second rebuild overrides the first.
Side steal against the lookup it displaces  The lookup in L1 in the steal cycle reads no bank and
                                            reports no tagged hit. Its history push happens and
                                            its response keeps its latency and pointer.
Reset against requests and redirects        Not taken while ``rst_n`` is low. Lookups in flight
                                            are lost. A request in the first cycle after reset
                                            is taken and answered 5 cycles later, with no
                                            tagged hit during the sweep.
Reset against updates                       ``upd_ready`` is low while ``rst_n`` is low and
                                            during the sweep. Packets in the queue and the
                                            engine, and words in the write buffers, are lost.
Reset against configuration                 The enable mask and aging period return to their
                                            reset values.
==========================================  ===================================================
