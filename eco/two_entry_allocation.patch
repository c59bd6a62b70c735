Two-entry allocation ECO for Vulpecula-TAGE

On a mispredict each slot allocates up to two entries, in different tables
above its provider whose useful count is 0, and ages the useful counts as
before when it finds none. The choice stays in tage_alloc, so the update
engine, the U4 allocation mask register and the tiles' U5 apply are
unchanged. The document hunks also state, as the RTL already behaves, how
the side-steal count treats a threshold change and a stalled steal cycle,
that a lookup keeps the buffered word it matched at L1, and that the aging
period counts updates, and they give the throughput that make
throughput-eco measures on this design. Apply with patch -p1 from the
repository root, or make a patched copy with eco/apply.sh.

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -100,8 +100,8 @@
 0         kind          1
 12:1      enable        table-enable mask, bit ``t - 1`` for table ``t``;
                         bits at and above ``NUM_TABLES`` are ignored
-20:13     aging         aging period in failed allocations; 0 turns aging
-                        off
+20:13     aging         aging period, counted in updates with a failed
+                        allocation in any slot; 0 turns aging off
 71:21     reserved      zero
 ========  ============  =================================================
 
@@ -155,7 +155,8 @@
 ==========================================  ===================================================
 Lookup against a write still pending in     The lookup sees a word in the write buffer at its
 U3 to U5 or the write buffer                L1 cycle. A word written at the end of that cycle
-                                            or later is not seen. Words in U3 to U5 are not
+                                            or later is not seen, even one that replaces the
+                                            matched word in place. Words in U3 to U5 are not
                                             seen.
 Lookup and update read on one bank          Same index: one read serves both. Other index: the
                                             lookup wins and the update waits, up to the steal.
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -115,9 +115,10 @@
 =====  ==========================================================  =========
 L0     register ``req_*`` and ``redir_*`` at the pins               n
 L1     push the taken bit, update window and folds, hash index     n + 1
-       and tag of every table, drive the bank addresses, match
-       the write buffers, sample the table-enable mask
-L2     read data or the matching write-buffer word, 4 tag          n + 2
+       and tag of every table, drive the bank addresses, capture
+       the matching write-buffer word, sample the table-enable
+       mask
+L2     read data or the write-buffer word captured at L1, 4 tag    n + 2
        compares per table, register hit and counter per slot
 L3     provider and alternate for each slot                        n + 3
 L4     response registers                                          n + 4
@@ -130,9 +131,11 @@
 A lookup reads table ``t`` when the table is enabled in the mask sampled at
 L1, no sweep runs and the cycle is not a steal cycle. It reads the bank of its
 side at ``index(t)``. When the write buffer of the table holds a word for
-that side and index at L1, the lookup uses the buffered word instead of the
-bank's. A word that enters the buffer at the end of the L1 cycle or later is
-not seen.
+that side and index at L1, the lookup uses that word, as it stands in the L1
+cycle, instead of the bank's. A word that enters the buffer at the end of the
+L1 cycle or later is not seen. This includes a U5 word that replaces the
+matched word in place at the end of L1, so the lookup still gets the older
+word at L2.
 
 For each slot the provider is the highest-numbered table that was read and
 hits, and the alternate is the next highest below it that hits. The response
@@ -221,25 +224,53 @@
    decrements otherwise (saturating at 0 and 3).
 #. When the slot's mispredict bit is set and ``P`` is lower than
    ``NUM_TABLES`` (or missing), the candidates are the enabled tables above
-   ``P`` whose entry has a useful count of 0. With two or more candidates,
-   the second lowest is taken when bit ``s`` of the allocation LFSR is 1, and
-   the lowest otherwise. With one, it is taken. The new entry has the table's
-   tag, a counter of 4 when the branch was taken and 3 when not, and a useful
-   count of 0.
-#. With no candidate, the allocation fails. A slot whose provider is table
-   ``NUM_TABLES`` does not allocate, and this is not a failure.
-
-When any slot of an update fails to allocate, the aging count increments.
-When it reaches the aging period, it returns to zero and the update also
-decrements the useful count (saturating at 0) of the entry of every failed
-slot in every enabled table above that slot's provider. An aging period of 0
-turns aging off and leaves the count alone.
+   ``P`` whose entry has a useful count of 0. Up to two candidates are
+   allocated, chosen by how many there are and by bit ``s`` of the
+   allocation LFSR as given in the table below. Each new entry has its
+   table's tag, a counter of 4 when the branch was taken and 3 when not, and
+   a useful count of 0.
+#. With no candidate, the allocation fails. A slot that allocates one or two
+   entries has not failed. A slot whose provider is table ``NUM_TABLES`` does
+   not allocate, and this is not a failure either. Only that table number is
+   exempt. A mispredicted slot whose provider is the highest enabled table
+   below ``NUM_TABLES``, or that finds no hit because every table is
+   disabled, has no candidate and fails. It advances the aging count,
+   although aging then changes none of its entries.
+
+Candidates are ranked from the lowest-numbered table up.
+
+==========  ==============  ========================================
+Candidates  LFSR bit ``s``  Tables allocated
+==========  ==============  ========================================
+0           0 or 1          none, the allocation fails
+1           0 or 1          the candidate
+2           0 or 1          both candidates
+3 or more   0               the lowest and the second lowest
+3 or more   1               the second lowest and the third lowest
+==========  ==============  ========================================
+
+Note that both new entries of a slot predict the resolved direction. A later
+update in which both hit, with no table above the upper one or between the
+two hitting, takes the upper as provider and the lower as alternate. The two
+agree, so the provider's useful count does not change until their directions
+differ. When a table between the two also hits, that table is the alternate
+instead.
+
+When any slot of an update fails to allocate, the aging count increments
+once for the whole update, as the update leaves U4. An update held at U4 by
+a stall of U5 therefore counts once, and so does an update with two failed
+slots. When the count reaches the aging period, it returns to zero and the
+update also decrements the useful count (saturating at 0) of the entry of
+every failed slot in every enabled table above that slot's provider. An
+aging period of 0 turns aging off and leaves the count alone.
 
 The allocation LFSR is 16 bits, with feedback ``x^16 + x^14 + x^13 + x^11 +
 1`` shifted in at bit 0 (``next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12]
 ^ lfsr[10]}``), and resets to ``16'hACE1``. It steps once for each update that
 leaves U4. The per-slot allocation mask is registered at U4 on its own, apart
 from the counter and useful commands, and the tiles combine the two at U5.
+The mask has a bit for every table and slot, with at most two bits set for
+each slot, and each tile takes the bits of its own table.
 
 Write at U5
 ~~~~~~~~~~~
@@ -274,15 +305,73 @@
 
 A cycle is a waiting cycle when U5 stalls, or when an update at U2 is blocked
 only by the lookup (no stall and no same-word hazard). The wait count
-increments in each waiting cycle and clears in any other. When it reaches the
-threshold, the next cycle is a steal cycle and the count clears. The threshold
-is 4, or 2 when the queue holds more than 8 packets at the start of the
-waiting cycle. A steal cycle never directly follows another.
+increments at the end of each waiting cycle and clears at the end of any
+other. The threshold is 4, or 2 when the queue holds more than 8 packets at
+the start of the waiting cycle, so it is taken afresh in every waiting
+cycle. When a waiting cycle brings the count to the threshold or above, the
+count clears instead and the next cycle is a steal cycle. A threshold that
+falls from 4 to 2 while the count is already 3 therefore starts a steal in
+the next cycle.
+
+A steal cycle counts like any other cycle. When U5 stalls in it, it is a
+waiting cycle and leaves a count of 1, and the waiting cycles that follow
+count on from there. The count is zero at the start of every steal cycle and
+the threshold is at least 2, so two steal cycles are never adjacent.
 
 In a steal cycle the lookup in L1 reads no bank and reports no tagged hit.
 Its history push happens as usual. Every bank is then free of lookups, so the
-waiting update issues (unless U5 stalls), and every table with buffered words
-drains one, which ends a stall.
+waiting update issues unless U5 stalls. A table drains only on the side that
+such an update does not read. When U5 stalls, no update issues, so every
+table with buffered words drains one, which ends the stall.
+
+Allocation in two tables
+~~~~~~~~~~~~~~~~~~~~~~~~
+
+The two entries of a slot lie in two tables, and every table has its own
+tile, banks and write buffer. Both entries come from one update, so they pass
+U5 together. Each tile replaces the entries that its own bits of the
+allocation mask select in the word that it holds at U5. A candidate never
+hits, so its word always changes. Both words therefore enter their write
+buffers at the end of the same cycle, the first cycle in which the update is
+at U5 and U5 does not stall. Each table then writes its word to its bank by
+its own drain, so the two bank writes can fall in different cycles.
+
+The rule meets the other mechanisms of the engine as follows.
+
+Same-word hazard
+   The hazard compares the index in every enabled table, so an update behind
+   that reads either word waits at U2 while the allocating update is in U3 or
+   U4. It then reads the new word forwarded from U5, or the buffered word, or
+   the bank's data, in the order given under Issue at U2.
+
+Lookups
+   A lookup whose L1 is in the cycle that writes the two words, or earlier,
+   sees neither new entry. This holds when one word replaces a buffered word
+   in place, because the lookup uses the buffered word as it stood at L1. A
+   lookup whose L1 is later sees both, from the buffer or from the bank, in
+   every table that it reads. The two entries therefore become visible to
+   lookups in the same cycle.
+
+Full write buffer
+   When the buffer of either table holds four words at the start of a cycle
+   and none of them has the new word's side and index, the whole of U5
+   stalls. No table is written in that cycle, neither the other table of the
+   pair nor a table that only trains. Both words are written at the end of
+   the first cycle without a stall.
+
+Side steal
+   Every stall cycle counts towards a steal. A steal cycle in which U5 still
+   stalls drains one word from every table with buffered words. This ends
+   the stall whether one or both tables of the pair were full, so the stall
+   bound of ``W + 1`` cycles given under Throughput and bounds still holds.
+
+Configuration
+   A configuration packet is applied only when U1 to U5 are empty, so the
+   candidates chosen at U4 and the tables written at U5 use one table-enable
+   mask, and both tables of a pair are enabled when their words are written.
+   A word that is still buffered when a later configuration disables its
+   table drains to its bank as usual, because the drain does not depend on
+   the mask. Lookups and updates read it again once the table is enabled.
 
 Throughput and bounds
 ~~~~~~~~~~~~~~~~~~~~~
@@ -293,7 +382,7 @@
 blocks. An update whose side the lookups keep busy waits for a steal cycle,
 in which the lookup in L1 reads no bank. The block therefore does not meet
 one update in three cycles with every lookup reading its banks. The rates
-below were measured by ``make throughput`` on the RTL at 8 and 12 tables,
+below were measured by ``make throughput-eco`` on the RTL at 8 and 12 tables,
 seeds 1 to 20, with a lookup in every cycle and every slot conditional. In
 the side-mix rows the addresses are random, half of the slots are
 mispredicted, and each packet is offered for the oldest retired block within
@@ -306,11 +395,11 @@
 Workload                                       Cycles an update  Lookups in steal
                                                                  cycles
 =============================================  ================  ==================
-Sides 50:50, a writing update every 3 cycles   3.00 (offered)    2.1% to 2.8%
-70% of blocks on one side                      2.56 to 2.71      23.8% to 25.4%
-80% on one side                                3.09 to 3.25      29.0% to 30.4%
-90% on one side                                3.71 to 3.89      33.6% to 34.4%
-100% on one side                               4.49 to 4.59      37.9% to 38.4%
+Sides 50:50, a writing update every 3 cycles   3.00 (offered)    2.2% to 2.8%
+70% of blocks on one side                      2.74 to 2.90      24.6% to 26.9%
+80% on one side                                3.38 to 3.53      30.0% to 31.5%
+90% on one side                                4.05 to 4.22      34.6% to 35.7%
+100% on one side                               4.88 to 4.95      38.7% to 39.3%
 Trained loops of 1 to 8 blocks on one side     1.00 to 4.68      0% to 33.3%
 =============================================  ================  ==================
 
diff -ruN a/model/tage_model.sv b/model/tage_model.sv
--- a/model/tage_model.sv
+++ b/model/tage_model.sv
@@ -466,7 +466,8 @@
         logic        taken;
         int          first;
         int          second;
-        int          chosen;
+        int          third;
+        int          chosen [2];
 
         for (int t = 0; t < N; t++)
           decision_word[t] = u4_word[t];
@@ -507,21 +508,34 @@
               end
             end
 
-            // Allocate above the provider
+            // Allocate up to two entries above the provider
             if (u4_data[52 + 4*s] && provider < N - 1) begin
               first = -1;
               second = -1;
+              third = -1;
               for (int t = 0; t < N; t++)
                 if (t > provider && enable[t] && entry_useful(u4_word[t], s) == 2'd0) begin
                   if (first < 0)
                     first = t;
                   else if (second < 0)
                     second = t;
+                  else if (third < 0)
+                    third = t;
                 end
-              chosen = (second >= 0 && lfsr[s]) ? second : first;
-              if (chosen >= 0)
-                decision_word[chosen][16*s +: 16] = {2'd0, taken ? 3'd4 : 3'd3, u4_tag[chosen]};
-              else
+
+              // Move the pair up by one only when a third candidate exists
+              if (third >= 0 && lfsr[s]) begin
+                chosen[0] = second;
+                chosen[1] = third;
+              end else begin
+                chosen[0] = first;
+                chosen[1] = second;
+              end
+
+              for (int k = 0; k < 2; k++)
+                if (chosen[k] >= 0)
+                  decision_word[chosen[k]][16*s +: 16] = {2'd0, taken ? 3'd4 : 3'd3, u4_tag[chosen[k]]};
+              if (first < 0)
                 failed[s] = 1'b1;
             end
           end
diff -ruN a/rtl/tage_alloc.sv b/rtl/tage_alloc.sv
--- a/rtl/tage_alloc.sv
+++ b/rtl/tage_alloc.sv
@@ -10,13 +10,17 @@
   logic [NUM_TABLES-1:0] lowest;
   logic [NUM_TABLES-1:0] remaining;
   logic [NUM_TABLES-1:0] second;
+  logic [NUM_TABLES-1:0] upper;
+  logic [NUM_TABLES-1:0] third;
 
-  // Isolate the two lowest candidates
+  // Isolate the three lowest candidates
   assign lowest = candidate & (~candidate + NUM_TABLES'(1));
   assign remaining = candidate & ~lowest;
   assign second = remaining & (~remaining + NUM_TABLES'(1));
+  assign upper = remaining & ~second;
+  assign third = upper & (~upper + NUM_TABLES'(1));
 
-  // Take the second lowest only when there is one
-  assign allocate = (choose_second & (|remaining)) ? second : lowest;
+  // Move the pair up by one only when there is a third
+  assign allocate = (choose_second & (|upper)) ? (second | third) : (lowest | second);
 
 endmodule
