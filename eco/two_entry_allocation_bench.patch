Two-entry allocation ECO, testbench

The directed test fills an index with pairs of entries and gains cases for
the allocation choice, one and no candidate, a provider in the highest
enabled table, full write buffers, a buffered word, a disabled table and a
change of the table enables. Further cases time the side steal against a
threshold that falls in the middle of a wait, a steal cycle that is also a
stall cycle and the side that a steal drains, and check the aging count
with every table disabled, with an update held at U4 and with two failed
slots in one update. Apply with patch -p1 from the repository root, after
the design patch.

diff -ruN a/tb/tage_tb.sv b/tb/tage_tb.sv
--- a/tb/tage_tb.sv
+++ b/tb/tage_tb.sv
@@ -24,6 +24,7 @@
 
   localparam logic [11:0] ALL_TABLES = 12'hFFF;
   localparam logic [7:0] AGING_RESET = tage_pkg::AGING_PERIOD_RESET;
+  localparam logic [15:0] LFSR_SEED = 16'hACE1;
 
   // Fetch stream position
   typedef struct packed {
@@ -141,6 +142,8 @@
   int release_cycle;
   int sweep_end_cycle;
   int reset_left;
+  string case_name;
+  int case_failures;
 
   // Lookup state
   logic [8:0] bench_head;
@@ -189,6 +192,13 @@
   logic [8:0] plan_redir_ptr;
   int plan_target;
 
+  // Lookups every cycle with timed packets
+  logic [39:0] rotation [$];
+  logic [71:0] timed_packets [$];
+  int timed_offsets [$];
+  int rotation_numbers [$];
+  int timed_cycles [$];
+
   // What the current cycle drives
   int driven_target;
   logic driven_from_stream;
@@ -208,6 +218,7 @@
   int configs_taken;
   int taken_since_reset;
   int done_at_release;
+  int updates_at_release;
   int backpressure_cycles;
   int max_queue;
 
@@ -609,6 +620,7 @@
       low_cycles = 0;
       taken_since_reset = 0;
       done_at_release = updates_done + configs_done;
+      updates_at_release = updates_taken;
       checking = 1'b1;
       $display("cycle %0d: reset released, sweep until cycle %0d", cycle, sweep_end_cycle);
     end
@@ -1399,6 +1411,98 @@
     drain_and_check();
   endtask
 
+  // Directed case verdicts
+  task automatic case_start(input string name);
+    case_name = name;
+    case_failures = errors + mismatches;
+    $display("cycle %0d: case %s", cycle, name);
+  endtask
+
+  task automatic case_end();
+    $display("cycle %0d: case %s %s", cycle, case_name, (errors + mismatches == case_failures) ? "PASS" : "FAIL");
+  endtask
+
+  // Allocation choice
+  function automatic logic [11:0] table_mask();
+    return 12'((1 << TABLES) - 1);
+  endfunction
+
+  // Only valid with the engine idle, since it counts every update taken since reset
+  function automatic logic [15:0] next_lfsr();
+    logic [15:0] value;
+    value = LFSR_SEED;
+    for (int k = updates_at_release; k < updates_taken; k++) begin
+      value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
+    end
+    return value;
+  endfunction
+
+  function automatic logic [11:0] chosen_tables(input logic [11:0] candidates, input logic upper);
+    logic [11:0] chosen;
+    int skip;
+    chosen = '0;
+    skip = ($countones(candidates) > 2 && upper) ? 1 : 0;
+    for (int t = 0; t < 12; t++) begin
+      if (!candidates[t] || $countones(chosen) == 2) continue;
+      if (skip > 0) skip--;
+      else chosen[t] = 1'b1;
+    end
+    return chosen;
+  endfunction
+
+  function automatic logic [3:0] top_table(input logic [11:0] tables);
+    logic [3:0] table_number;
+    table_number = '0;
+    for (int t = 0; t < 12; t++) begin
+      if (tables[t]) table_number = 4'(t + 1);
+    end
+    return table_number;
+  endfunction
+
+  // Tables of one slot's provider and alternate
+  function automatic logic [11:0] hit_tables(input int number, input int slot);
+    logic [11:0] tables;
+    logic [3:0] provider;
+    logic [3:0] alternate;
+    tables = '0;
+    provider = provider_of(blocks[number % RECORDS].pred, slot);
+    alternate = alternate_of(blocks[number % RECORDS].pred, slot);
+    if (provider != 4'd0) tables[provider - 4'd1] = 1'b1;
+    if (alternate != 4'd0) tables[alternate - 4'd1] = 1'b1;
+    return tables;
+  endfunction
+
+  task automatic expect_tables(input int number, input int slot, input int provider, input int alternate,
+                               input string label);
+    logic [47:0] pred;
+    pred = blocks[number % RECORDS].pred;
+    if (provider_of(pred, slot) != 4'(provider) || alternate_of(pred, slot) != 4'(alternate)) begin
+      check_failed($sformatf("%s slot %0d: provider %0d alternate %0d, expected %0d and %0d", label, slot,
+                             provider_of(pred, slot), alternate_of(pred, slot), provider, alternate));
+    end
+  endtask
+
+  // Slot fields of entries just allocated and untouched since
+  task automatic expect_new_entries(input int number, input int slot, input logic [11:0] tables,
+                                    input logic taken, input string label);
+    logic [11:0] expected;
+    logic [11:0] seen;
+    logic [3:0] provider;
+    logic [3:0] alternate;
+    provider = top_table(tables);
+    alternate = (provider == 4'd0) ? 4'd0 : top_table(tables & ~(12'd1 << (provider - 4'd1)));
+    expected = '0;
+    expected[5:2] = provider;
+    expected[9:6] = alternate;
+    if (provider != 4'd0) expected[1:0] = {1'b1, taken};
+    if (alternate != 4'd0) expected[11:10] = {1'b1, taken};
+    seen = blocks[number % RECORDS].pred[12 * slot +: 12];
+    if (seen !== expected) begin
+      check_failed($sformatf("%s slot %0d: provider %0d alternate %0d fields %b, expected tables %b as provider %0d alternate %0d fields %b",
+                             label, slot, seen[5:2], seen[9:6], seen, tables, provider, alternate, expected));
+    end
+  endtask
+
   // Fail allocations under the reset aging period
   function automatic logic [39:0] index_neighbour(input int variant);
     logic [39:0] flip;
@@ -1414,31 +1518,50 @@
     logic [39:0] neighbour;
     logic [8:0] start_head;
     logic [8:0] ptr;
+    logic [11:0] occupied;
+    logic [11:0] expected;
+    logic [11:0] allocated;
+    logic [15:0] lfsr;
     int number;
     int filled;
 
+    case_start("aging_after_reset");
     addr = 40'h0_6D2A6;
     start_head = bench_head;
     lookup_and_wait(addr, 1'b1, number);
     ptr = blocks[number % RECORDS].ptr;
 
     // Fill the index with useful entries of neighbours that share it
+    // The lower of a neighbour's two entries is its alternate and agrees with the upper
+    // one, so each entry is made useful with its table enabled alone.
     filled = 0;
+    occupied = '0;
     for (int variant = 1; variant < 32 && filled == 0; variant++) begin
       neighbour = addr ^ index_neighbour(variant);
+      lfsr = next_lfsr();
+      expected = chosen_tables(table_mask() & ~occupied, lfsr[0]);
       send_queue.push_back(update_packet(neighbour, ptr, 4'b0001, 4'b0001, 4'b0001, 4'b0000));
       wait_idle();
       redirect_to(start_head);
       lookup_and_wait(neighbour, 1'b1, number);
-      if (provider_of(blocks[number % RECORDS].pred, 0) == 4'd0) begin
+      expect_new_entries(number, 0, expected, 1'b1, $sformatf("neighbour %h", neighbour));
+      allocated = hit_tables(number, 0);
+      if (allocated == '0) begin
         filled = variant;
       end else begin
-        send_queue.push_back(update_packet(neighbour, ptr, 4'b0001, 4'b0001, 4'b0000, 4'b0000));
+        for (int t = 0; t < TABLES; t++) begin
+          if (!allocated[t]) continue;
+          send_queue.push_back(config_packet(12'd1 << t, AGING_RESET));
+          send_queue.push_back(update_packet(neighbour, ptr, 4'b0001, 4'b0001, 4'b0000, 4'b0000));
+        end
+        send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
         wait_idle();
+        occupied = occupied | allocated;
       end
     end
     $display("cycle %0d: index full after %0d neighbours", cycle, filled);
     if (filled == 0) check_failed("allocation never failed while filling one index");
+    if (occupied != table_mask()) check_failed($sformatf("index full with tables %b still free", table_mask() & ~occupied));
 
     // Count failures past the aging period
     for (int round = 0; round < 40; round++) begin
@@ -1454,6 +1577,7 @@
     lookup_and_wait(addr, 1'b1, number);
     $display("cycle %0d: block provider %0d after 40 failed or new allocations", cycle,
              provider_of(blocks[number % RECORDS].pred, 0));
+    case_end();
   endtask
 
   // Base-direction pair
@@ -1626,6 +1750,909 @@
     wait_idle();
   endtask
 
+  // Two-entry allocation
+  // Every case runs on a history of not-taken bits only. All folds are then zero, so a
+  // block keeps its index and tag in every not-taken lookup and needs no redirect, and
+  // each table uses the index addr[8:1] ^ addr[16:9].
+
+  // Choice among three or more candidates
+  task automatic more_than_two_candidates();
+    logic [39:0] addr [6];
+    logic [11:0] enable;
+    logic [3:0] taken;
+    logic [15:0] lfsr;
+    logic [1:0] choices;
+    int number;
+
+    case_start("more_than_two_candidates");
+    addr = '{40'h0_1C0A4, 40'h0_1C0C8, 40'h0_1C0EC, 40'h0_1C110, 40'h0_1C134, 40'h0_1C158};
+    choices = '0;
+    for (int b = 0; b < 6; b++) begin
+
+      // Alternate every table with tables 2, 4 and 7 alone
+      enable = b[0] ? 12'h04A : table_mask();
+      taken = 4'(mix(addr[b]));
+      send_queue.push_back(config_packet(enable, 8'd0));
+      lookup_and_wait(addr[b], 1'b0, number);
+      wait_idle();
+      if (slots_with_provider(number, 4'd0) != 4'hF) check_failed($sformatf("block %h hits before its allocation", addr[b]));
+
+      lfsr = next_lfsr();
+      send_queue.push_back(update_packet(addr[b], blocks[number % RECORDS].ptr, 4'hF, taken, 4'hF, 4'h0));
+      wait_idle();
+      lookup_and_wait(addr[b], 1'b0, number);
+      for (int s = 0; s < 4; s++) begin
+        expect_new_entries(number, s, chosen_tables(enable, lfsr[s]), taken[s], $sformatf("block %h", addr[b]));
+        choices[lfsr[s]] = 1'b1;
+      end
+      $display("cycle %0d: block %h, LFSR %h, tables %0d %0d %0d %0d over %0d %0d %0d %0d", cycle, addr[b], lfsr,
+               provider_of(blocks[number % RECORDS].pred, 0), provider_of(blocks[number % RECORDS].pred, 1),
+               provider_of(blocks[number % RECORDS].pred, 2), provider_of(blocks[number % RECORDS].pred, 3),
+               alternate_of(blocks[number % RECORDS].pred, 0), alternate_of(blocks[number % RECORDS].pred, 1),
+               alternate_of(blocks[number % RECORDS].pred, 2), alternate_of(blocks[number % RECORDS].pred, 3));
+    end
+    if (choices != 2'b11) check_failed("the LFSR bits never chose one of the two pairs");
+    case_end();
+  endtask
+
+  // Exactly two candidates above a provider
+  task automatic two_candidates();
+    logic [39:0] addr;
+    logic [8:0] ptr;
+    logic [3:0] taken;
+    logic [11:0] provider_table;
+    int number;
+
+    case_start("two_candidates");
+    addr = 40'h0_2B3A6;
+    taken = 4'b0110;
+    provider_table = 12'd1 << (TABLES - 3);
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Place the provider two tables below the top
+    send_queue.push_back(config_packet(provider_table, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, ~taken, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, provider_table, ~taken[s], "provider");
+
+    // Mispredict with every table enabled
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, taken, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, 12'd3 << (TABLES - 2), taken[s], "top pair");
+
+    // Check the provider under the pair, one step towards the outcome
+    send_queue.push_back(config_packet(table_mask() >> 2, 8'd0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, provider_table, taken[s], "provider below the pair");
+    case_end();
+  endtask
+
+  // One candidate left between useful entries
+  task automatic one_candidate();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [8:0] ptr;
+    logic [8:0] neighbour_ptr;
+    logic [3:0] taken;
+    int number;
+
+    case_start("one_candidate");
+    addr = 40'h0_3D4E2;
+    neighbour = addr ^ index_neighbour(5);
+    taken = 4'b1010;
+    lookup_and_wait(neighbour, 1'b0, number);
+    neighbour_ptr = blocks[number % RECORDS].ptr;
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Provider three tables below the top, neighbour useful in the two tables above it
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 4), 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, taken, 4'hF, 4'h0));
+    send_queue.push_back(config_packet((12'd1 << (TABLES - 3)) | (12'd1 << (TABLES - 1)), 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 3), 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 1), 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+
+    // Mispredict with every table enabled
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, taken, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, TABLES - 1, TABLES - 3, "block");
+    if (weak_slots(number, 4'(TABLES - 1), 1'b1) != taken || weak_slots(number, 4'(TABLES - 1), 1'b0) != ~taken) begin
+      check_failed("the single new entry is not weak in the outcome's direction");
+    end
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, TABLES, TABLES - 2, "neighbour");
+    case_end();
+  endtask
+
+  // No candidate, then aging by slot
+  task automatic no_candidate_aging();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [8:0] ptr;
+    logic [8:0] neighbour_ptr;
+    logic [11:0] top_pair;
+    int number;
+
+    case_start("no_candidate_aging");
+    addr = 40'h0_4A61C;
+    neighbour = addr ^ index_neighbour(9);
+    top_pair = 12'd3 << (TABLES - 2);
+    lookup_and_wait(neighbour, 1'b0, number);
+    neighbour_ptr = blocks[number % RECORDS].ptr;
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Provider below the top pair, neighbour useful in both
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 3), 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(top_pair, 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 2), 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+    send_queue.push_back(config_packet(12'd1 << (TABLES - 1), 8'd0));
+    send_queue.push_back(update_packet(neighbour, neighbour_ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+
+    // Fail once under an aging period of 2
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd2));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'(TABLES - 2)) != 4'hF) check_failed("the block allocated over useful entries");
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, TABLES, TABLES - 1, "neighbour after one failure");
+
+    // Fail slots 0 and 1, which reaches the period and ages those slots alone
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'b0011, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'(TABLES - 2)) != 4'hF) check_failed("the block allocated in the aging update");
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, TABLES, TABLES - 1, "neighbour after aging");
+
+    // Slots 0 and 1 take the pair, slots 2 and 3 fail once more
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 2; s++) expect_new_entries(number, s, top_pair, 1'b1, "block after aging");
+    if (slots_with_provider(number, 4'(TABLES - 2)) != 4'b1100) check_failed("slots 2 and 3 allocated before their aging");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'b0011) check_failed("the neighbour lost the wrong slots");
+
+    // Complete the next period in slots 2 and 3, then allocate them
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'b1100, 4'h0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'b1100, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 2; s < 4; s++) expect_new_entries(number, s, top_pair, 1'b1, "block after the second aging");
+    if (slots_with_provider(number, 4'(TABLES)) != 4'hF) check_failed("the block does not hold the top table in every slot");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour kept an entry");
+    case_end();
+  endtask
+
+  // Provider in the highest enabled table below the top
+  // Its mispredict has no candidate and must advance the aging count, so the next
+  // block's failure reaches the period of 2 and ages the entries that keep it out.
+  task automatic top_enabled_provider_fails();
+    logic [39:0] provider_block;
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [8:0] ptr;
+    int number;
+
+    case_start("top_enabled_provider_fails");
+    provider_block = 40'h0_93A74;
+    addr = 40'h0_9C468;
+    neighbour = addr ^ index_neighbour(3);
+    lookup_block(provider_block, 1'b0, number);
+    lookup_block(neighbour, 1'b0, number);
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Provider block in table 5, neighbour useful in tables 2 and 5
+    send_queue.push_back(config_packet(12'h010, 8'd0));
+    send_queue.push_back(update_packet(provider_block, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'h012, 8'd0));
+    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'h002, 8'd0));
+    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+    send_queue.push_back(config_packet(12'h010, 8'd0));
+    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
+
+    // Fail the provider block, then the block, under an aging period of 2
+    send_queue.push_back(config_packet(12'h012, 8'd2));
+    send_queue.push_back(update_packet(provider_block, ptr, 4'hF, 4'h0, 4'hF, 4'h0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(provider_block, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, 5, 0, "provider block");
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, 5, 2, "neighbour after aging");
+
+    // Allocate the block over the aged entries
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'b0110, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, 12'h012, s == 1 || s == 2, "block");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour kept an entry");
+    case_end();
+  endtask
+
+  // Two allocations while write buffers are full
+  // Lookups of four side-0 blocks in turn keep every side-0 bank busy, and each of their
+  // updates shares the read of its own lookup, so the buffered words cannot drain. The
+  // pair is on side 1 and stalls at U5. Its lookups then free side 0, which ends the
+  // stall, and each must show both new entries or neither.
+  task automatic full_buffer_pair(input string name, input logic [39:0] base, input logic [11:0] full);
+    logic [39:0] even [4];
+    logic [39:0] odd;
+    logic [3:0] taken [4];
+    logic [11:0] pair;
+    logic [11:0] tables;
+    logic [8:0] ptr;
+    logic seen_both;
+    int numbers [$];
+    int stalls_before;
+    int limit;
+    int number;
+
+    case_start(name);
+    for (int k = 0; k < 4; k++) even[k] = base + 40'(k * 8);
+    odd = base + 40'h51;
+    taken = '{4'b0101, 4'b1010, 4'b0011, 4'b1100};
+    pair = 12'h021;
+    for (int k = 0; k < 4; k++) lookup_block(even[k], 1'b0, number);
+    lookup_and_wait(odd, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+    stalls_before = stall_cycles;
+
+    // Fill the buffers with four words, then allocate tables 1 and 6 on the other side
+    send_queue.push_back(config_packet(full, 8'd0));
+    for (int k = 0; k < 4; k++) send_queue.push_back(update_packet(even[k], ptr, 4'hF, taken[k], 4'hF, 4'h0));
+    send_queue.push_back(config_packet(pair, 8'd0));
+    send_queue.push_back(update_packet(odd, ptr, 4'hF, 4'b1001, 4'hF, 4'h0));
+    limit = cycle + 200;
+    for (int i = 0; stall_cycles == stalls_before && cycle < limit; i++) lookup_block(even[i % 4], 1'b0, number);
+    if (stall_cycles == stalls_before) check_failed("the pair never met a full write buffer");
+
+    // Look the pair up while the stall ends
+    repeat (12) begin
+      lookup_block(odd, 1'b0, number);
+      numbers.push_back(number);
+    end
+    wait_idle();
+    $display("cycle %0d: %0d stall cycles with the pair", cycle, stall_cycles - stalls_before);
+    seen_both = 1'b0;
+    foreach (numbers[i]) begin
+      for (int s = 0; s < 4; s++) begin
+        tables = hit_tables(numbers[i], s);
+        if (tables == pair) seen_both = 1'b1;
+        else if (tables != '0 || seen_both) check_failed($sformatf("lookup %0d of the pair hit tables %b in slot %0d", i, tables, s));
+      end
+    end
+    if (hit_tables(numbers[0], 0) != '0) check_failed("no lookup of the pair fell in the stall");
+
+    lookup_and_wait(odd, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, s == 0 || s == 3, "pair");
+    for (int k = 0; k < 4; k++) begin
+      lookup_and_wait(even[k], 1'b0, number);
+      for (int s = 0; s < 4; s++) expect_new_entries(number, s, full, taken[k][s], $sformatf("buffered block %0d", k));
+    end
+    case_end();
+  endtask
+
+  // Update of a pair's word right behind its allocation
+  // The second update must wait at U2 and then read both new entries forwarded from U5.
+  task automatic pair_then_same_word();
+    logic [39:0] addr;
+    logic [8:0] ptr;
+    logic [3:0] taken;
+    logic [11:0] expected;
+    int number;
+
+    case_start("pair_then_same_word");
+    addr = 40'h0_7A310;
+    taken = 4'b0011;
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+    send_queue.push_back(config_packet(12'h090, 8'd0));
+    wait_idle();
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, taken, 4'hF, 4'h0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, taken, 4'h0, 4'h0));
+    wait_idle();
+
+    // Table 8 one step past weak, table 5 as allocated
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) begin
+      expected = {1'b1, taken[s], 4'd5, 4'd8, 1'b0, taken[s]};
+      if (blocks[number % RECORDS].pred[12 * s +: 12] !== expected) begin
+        check_failed($sformatf("slot %0d fields %b, expected %b", s, blocks[number % RECORDS].pred[12 * s +: 12], expected));
+      end
+    end
+    case_end();
+  endtask
+
+  // Pair over a word still in the write buffer
+  // The neighbour's entry in table 3 stays buffered while the block is looked up every
+  // cycle. The block's pair replaces that word in place and adds one in table 7, and no
+  // lookup may see the table 3 entry without the table 7 one.
+  task automatic pair_over_buffered_word();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [11:0] pair;
+    logic [11:0] tables;
+    logic [8:0] ptr;
+    logic seen_pair;
+    int numbers [$];
+    int number;
+
+    case_start("pair_over_buffered_word");
+    addr = 40'h0_A7D30;
+    neighbour = addr ^ index_neighbour(6);
+    pair = 12'h044;
+    lookup_block(neighbour, 1'b0, number);
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    send_queue.push_back(config_packet(12'h004, 8'd0));
+    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(pair, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'b0101, 4'hF, 4'h0));
+    for (int i = 0; i < 80; i++) begin
+      lookup_block(addr, 1'b0, number);
+      numbers.push_back(number);
+    end
+    wait_idle();
+
+    // Neither entry, then both
+    seen_pair = 1'b0;
+    foreach (numbers[i]) begin
+      for (int s = 0; s < 4; s++) begin
+        tables = hit_tables(numbers[i], s);
+        if (tables == pair) seen_pair = 1'b1;
+        else if (tables != '0 || seen_pair) check_failed($sformatf("lookup %0d of the block hit tables %b in slot %0d", i, tables, s));
+      end
+    end
+    if (!seen_pair) check_failed("no lookup saw the pair");
+
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, s == 0 || s == 2, "block");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour kept its entry in table 3");
+    case_end();
+  endtask
+
+  // Buffered words of a table disabled behind them
+  // The words must drain while the table is disabled. Otherwise the four later words
+  // overflow the buffer, and the steal that ends the stall takes a lookup that hits.
+  task automatic disabled_table_drains();
+    logic [39:0] first [4];
+    logic [39:0] later [4];
+    logic [11:0] own;
+    logic [8:0] ptr;
+    logic hits;
+    int numbers [$];
+    int number;
+
+    case_start("disabled_table_drains");
+    for (int k = 0; k < 4; k++) begin
+      first[k] = 40'h0_85C20 + 40'(k * 8);
+      later[k] = 40'h0_85C80 + 40'(k * 8);
+    end
+    own = 12'h008;
+    for (int k = 0; k < 4; k++) lookup_block(first[k], 1'b0, number);
+    lookup_and_wait(later[0], 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Give the later blocks entries in table 4 and let them drain
+    send_queue.push_back(config_packet(own, 8'd0));
+    for (int k = 0; k < 4; k++) send_queue.push_back(update_packet(later[k], ptr, 4'hF, 4'(k), 4'hF, 4'h0));
+    wait_idle();
+
+    // Buffer the first blocks' words, then disable table 4
+    for (int k = 0; k < 4; k++) send_queue.push_back(update_packet(first[k], ptr, 4'hF, 4'(k), 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'h040, 8'd0));
+    for (int i = 0; i < 60; i++) lookup_block(first[i % 4], 1'b0, number);
+    wait_idle();
+
+    // Train the later blocks under lookups that keep table 4 busy
+    send_queue.push_back(config_packet(own, 8'd0));
+    for (int k = 0; k < 4; k++) send_queue.push_back(update_packet(later[k], ptr, 4'hF, ~4'(k), 4'h0, 4'h0));
+    for (int i = 0; i < 80; i++) begin
+      lookup_block(later[i % 4], 1'b0, number);
+      numbers.push_back(number);
+    end
+    wait_idle();
+    hits = 1'b0;
+    foreach (numbers[i]) begin
+      if (slots_with_provider(numbers[i], 4'd4) == 4'hF) hits = 1'b1;
+      else if (hits) check_failed($sformatf("lookup %0d of the later blocks lost its hit in table 4", i));
+    end
+    if (!hits) check_failed("the later blocks never hit in table 4");
+
+    // Find the first blocks' entries again
+    for (int k = 0; k < 4; k++) begin
+      lookup_and_wait(first[k], 1'b0, number);
+      for (int s = 0; s < 4; s++) expect_new_entries(number, s, own, k[s], $sformatf("first block %0d", k));
+    end
+    case_end();
+  endtask
+
+  // Table enables changed between two allocations of one block
+  // The block is looked up every cycle. Each pair must show whole before the mask that
+  // hides it, and a lookup must never see one entry of a pair without the other.
+  task automatic enables_change_in_flight();
+    logic [39:0] addr;
+    logic [8:0] ptr;
+    logic [7:0] expected [5];
+    logic [7:0] state;
+    int seen [4][$];
+    int numbers [$];
+    int number;
+
+    case_start("enables_change_in_flight");
+    addr = 40'h0_6E7B4;
+    lookup_and_wait(addr, 1'b0, number);
+    ptr = blocks[number % RECORDS].ptr;
+
+    // Tables 2 and 5, then 3 and 6, then all
+    send_queue.push_back(config_packet(12'h012, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'b1001, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(12'h024, 8'd0));
+    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'b1001, 4'hF, 4'h0));
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd0));
+    for (int i = 0; i < 80; i++) begin
+      lookup_block(addr, 1'b0, number);
+      numbers.push_back(number);
+    end
+    wait_idle();
+
+    // Providers and alternates in lookup order, repeats merged
+    expected = '{8'h00, 8'h52, 8'h00, 8'h63, 8'h65};
+    foreach (numbers[i]) begin
+      for (int s = 0; s < 4; s++) begin
+        state = {provider_of(blocks[numbers[i] % RECORDS].pred, s), alternate_of(blocks[numbers[i] % RECORDS].pred, s)};
+        if (seen[s].size() == 0 || seen[s][seen[s].size() - 1] != int'(state)) seen[s].push_back(int'(state));
+      end
+    end
+    for (int s = 0; s < 4; s++) begin
+      if (seen[s].size() != 5) begin
+        check_failed($sformatf("slot %0d went through %0d states, expected 5", s, seen[s].size()));
+      end else begin
+        for (int k = 0; k < 5; k++) begin
+          if (seen[s][k] != int'(expected[k])) check_failed($sformatf("slot %0d state %0d is %h, expected %h", s, k, seen[s][k], expected[k]));
+        end
+      end
+    end
+
+    // Both pairs stay, each under its own mask
+    send_queue.push_back(config_packet(12'h006, 8'd0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, 12'h006, s == 0 || s == 3, "lower entries");
+    case_end();
+  endtask
+
+  // Side steal and aging
+  // These cases also run on a history of not-taken bits. A steal shows at the ports as a
+  // lookup of a block with entries that reports no tagged hit, and its L1 cycle is the
+  // steal cycle.
+
+  // Look up the rotation every cycle and offer each timed packet in its own cycle
+  task automatic rotate_lookups(input int count);
+    int number;
+    int taken_before;
+    logic timed;
+
+    rotation_numbers.delete();
+    timed_cycles.delete();
+    for (int i = 0; i < count; i++) begin
+      timed = timed_offsets.size() > 0 && timed_offsets[0] == i;
+      if (timed) begin
+        void'(timed_offsets.pop_front());
+        send_queue.push_back(timed_packets.pop_front());
+        timed_cycles.push_back(cycle);
+      end
+      taken_before = packets_taken;
+      lookup_block(rotation[i % rotation.size()], 1'b0, number);
+      rotation_numbers.push_back(number);
+      if (timed && packets_taken == taken_before) begin
+        check_failed($sformatf("the packet timed for cycle %0d was not taken in it", cycle - 1));
+      end
+    end
+  endtask
+
+  function automatic string cycle_list(input int values [$]);
+    string text;
+    text = "";
+    foreach (values[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
+    return (values.size() == 0) ? "none" : text;
+  endfunction
+
+  // Steal cycles counted from an origin
+  task automatic expect_steals(input int origin, input int expected [$], input string label);
+    int stolen [$];
+    int l1;
+    logic [3:0] missing;
+    logic same;
+
+    foreach (rotation_numbers[i]) begin
+      l1 = int'(blocks[rotation_numbers[i] % RECORDS].request_cycle) + 1;
+      if (l1 < origin) continue;
+      missing = slots_with_provider(rotation_numbers[i], 4'd0);
+      if (missing == 4'hF) begin
+        stolen.push_back(l1 - origin);
+      end else if (missing != 4'h0) begin
+        check_failed($sformatf("%s: the lookup with L1 in cycle %0d missed in slots %b", label, l1, missing));
+      end
+    end
+    $display("cycle %0d: %s: steals %s cycles after cycle %0d", cycle, label, cycle_list(stolen), origin);
+    same = stolen.size() == expected.size();
+    foreach (expected[i]) begin
+      if (same && stolen[i] != expected[i]) same = 1'b0;
+    end
+    if (!same) check_failed($sformatf("%s: steals at %s, expected %s", label, cycle_list(stolen), cycle_list(expected)));
+  endtask
+
+  // Threshold falling in the middle of a wait
+  // Lookups of one block keep side 0 busy, and updates of other side-0 blocks with no
+  // branch wait at U2 for a steal, which issues them. With a threshold of 4 the steals
+  // come every 5 cycles while the queue grows. A gap of 2 cycles after the first packet
+  // makes the queue first hold 9 packets in the third waiting cycle of one wait, after a
+  // count of 2, and a gap of 3 in the fourth, after a count of 3. Either way the steal
+  // must follow that cycle, which moves it one cycle earlier after the gap of 2 only.
+  task automatic steal_threshold_drop();
+    logic [39:0] addr;
+    logic [8:0] ptr;
+    int expected [$];
+    int number;
+
+    case_start("steal_threshold_drop");
+    addr = 40'h0_C1240;
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd0));
+    lookup_and_wait(addr, 1'b0, number);
+    send_queue.push_back(update_packet(addr, blocks[number % RECORDS].ptr, 4'hF, 4'b0110, 4'hF, 4'h0));
+    wait_idle();
+
+    for (int gap = 2; gap <= 3; gap++) begin
+
+      // Thirteen packets, all but the first back to back
+      ptr = bench_head;
+      rotation.delete();
+      rotation.push_back(addr);
+      for (int k = 0; k < 13; k++) begin
+        timed_offsets.push_back((k == 0) ? 4 : 4 + gap + k);
+        timed_packets.push_back(update_packet(40'h0_C1300 + 40'(k * 8), ptr, 4'h0, 4'h0, 4'h0, 4'h0));
+      end
+      rotate_lookups(100);
+      wait_idle();
+
+      // Check against the worked schedule
+      expected.delete();
+      expected.push_back(8);
+      expected.push_back(13);
+      for (int k = 0; k < 11; k++) expected.push_back(15 + gap + 5 * k);
+      expect_steals(timed_cycles[0], expected, $sformatf("gap of %0d", gap));
+    end
+    case_end();
+  endtask
+
+  // Neighbour entries in both tables of a pair, each with a useful count of 1
+  task automatic useful_pair(input logic [39:0] neighbour, input logic [11:0] pair);
+    send_queue.push_back(config_packet(pair, 8'd0));
+    send_queue.push_back(update_packet(neighbour, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    for (int t = 0; t < TABLES; t++) begin
+      if (!pair[t]) continue;
+      send_queue.push_back(config_packet(12'd1 << t, 8'd0));
+      send_queue.push_back(update_packet(neighbour, bench_head, 4'hF, 4'hF, 4'h0, 4'h0));
+    end
+    wait_idle();
+  endtask
+
+  // Four side-0 words in each table of a pair, then the packets given
+  // The lookups rotate over the four blocks, and each of their updates shares the read of
+  // its own lookup. No update waits long enough for a steal, and no word can drain while
+  // the rotation runs. The packets given are offered back to back from cycle 30.
+  task automatic buffered_pair_traffic(input logic [39:0] base, input logic [11:0] pair,
+                                       input logic [71:0] packets [$]);
+    logic [39:0] even [4];
+    logic [3:0] taken [4];
+    logic [8:0] ptr;
+    int number;
+
+    taken = '{4'b0110, 4'b1001, 4'b0011, 4'b1100};
+    ptr = bench_head;
+    rotation.delete();
+    for (int k = 0; k < 4; k++) begin
+      even[k] = base + 40'(k * 8);
+      rotation.push_back(even[k]);
+      timed_offsets.push_back(4 + k);
+      timed_packets.push_back(update_packet(even[k], ptr, 4'hF, taken[k], 4'hF, 4'h0));
+    end
+    foreach (packets[i]) begin
+      timed_offsets.push_back(30 + i);
+      timed_packets.push_back(packets[i]);
+    end
+    rotate_lookups(64);
+    wait_idle();
+    for (int k = 0; k < 4; k++) begin
+      lookup_and_wait(even[k], 1'b0, number);
+      for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, taken[k][s], $sformatf("buffered block %0d", k));
+    end
+  endtask
+
+  // Steal in which a side-0 update issues
+  // The update allocates in both tables of the pair and waits at U2 for a steal. That
+  // steal must drain side 1 only, so the update stalls at U5 on the full buffers. With
+  // nothing behind it, the stall alone counts, and the steal in its fifth cycle ends it.
+  // Drains on side 1 cannot be seen, because side 1 is free in every cycle anyway.
+  task automatic steal_drain_side();
+    logic [39:0] addr;
+    logic [11:0] pair;
+    logic [71:0] packets [$];
+    int expected [$];
+    int stalls_before;
+    int number;
+
+    case_start("steal_drain_side");
+    $display("cycle %0d: drains on the side that the update does not read show at no port and go unchecked", cycle);
+    addr = 40'h0_C2620;
+    pair = 12'h024;
+    send_queue.push_back(config_packet(pair, 8'd0));
+    wait_idle();
+    stalls_before = stall_cycles;
+    packets.push_back(update_packet(addr, bench_head, 4'hF, 4'b1001, 4'hF, 4'h0));
+    buffered_pair_traffic(40'h0_C25C0, pair, packets);
+    expected.push_back(8);
+    expected.push_back(15);
+    expect_steals(timed_cycles[4], expected, "update alone");
+    if (stall_cycles == stalls_before) check_failed("the update never stalled at U5");
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, s == 0 || s == 3, "update");
+    case_end();
+  endtask
+
+  // Steal cycle in which U5 still stalls
+  // As in steal_drain_side, with a side-0 update with no branch waiting behind the
+  // allocating one. Its waiting cycles and the stall take the count to 4 in the second
+  // stall cycle, so the steal comes in the third, while U5 still stalls. That steal
+  // counts as a waiting cycle and leaves a count of 1, so the waiting update takes the
+  // next steal 4 cycles later.
+  task automatic steal_after_stall();
+    logic [39:0] addr;
+    logic [11:0] pair;
+    logic [71:0] packets [$];
+    int expected [$];
+    int number;
+
+    case_start("steal_after_stall");
+    addr = 40'h0_C3660;
+    pair = 12'h048;
+    send_queue.push_back(config_packet(pair, 8'd0));
+    wait_idle();
+    packets.push_back(update_packet(addr, bench_head, 4'hF, 4'b0101, 4'hF, 4'h0));
+    packets.push_back(update_packet(40'h0_C3670, bench_head, 4'h0, 4'h0, 4'h0, 4'h0));
+    buffered_pair_traffic(40'h0_C3600, pair, packets);
+    expected.push_back(8);
+    expected.push_back(13);
+    expected.push_back(17);
+    expect_steals(timed_cycles[4], expected, "update behind the stall");
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, s[0] == 1'b0, "update");
+    case_end();
+  endtask
+
+  // LFSR value after a number of updates since reset
+  function automatic logic [15:0] lfsr_after(input int steps);
+    logic [15:0] value;
+    value = LFSR_SEED;
+    repeat (steps) value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
+    return value;
+  endfunction
+
+  // Failures with every table disabled
+  // The aging count cannot be seen at the ports, and the configuration that enables the
+  // tables again clears it. What is checked is that the failures leave no trace: no hit
+  // and no aged entry while the mask is zero, the next period starting from zero, and an
+  // LFSR step for each of the updates.
+  task automatic aging_all_disabled();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [39:0] fresh;
+    logic [11:0] pair;
+    logic [15:0] lfsr;
+    logic [15:0] unstepped;
+    logic [3:0] taken;
+    logic differs;
+    int number;
+
+    case_start("aging_all_disabled");
+    $display("cycle %0d: the aging count under a zero mask shows at no port, so only its traces are checked", cycle);
+    addr = 40'h0_C6736;
+    neighbour = addr ^ index_neighbour(13);
+    fresh = 40'h0_C67A4;
+    pair = 12'h082;
+    useful_pair(neighbour, pair);
+
+    // Three failures, the second at the aging period
+    send_queue.push_back(config_packet(12'h000, 8'd2));
+    repeat (3) send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour hits with every table disabled");
+
+    // The next mask starts a new period
+    send_queue.push_back(config_packet(pair, 8'd2));
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the first failure under the pair allocated");
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, 8, 2, "neighbour after one failure");
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the aging update allocated");
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, 1'b1, "block after aging");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour kept an entry");
+
+    // Choice among eight candidates after the disabled updates
+    send_queue.push_back(config_packet(ALL_TABLES, 8'd0));
+    wait_idle();
+    lfsr = next_lfsr();
+    unstepped = lfsr_after(updates_taken - updates_at_release - 3);
+    differs = 1'b0;
+    for (int s = 0; s < 4; s++) begin
+      if (chosen_tables(table_mask(), lfsr[s]) != chosen_tables(table_mask(), unstepped[s])) differs = 1'b1;
+    end
+    if (!differs) $display("cycle %0d: LFSR %h and %h choose alike, so the steps go unchecked", cycle, lfsr, unstepped);
+    taken = 4'b1010;
+    send_queue.push_back(update_packet(fresh, bench_head, 4'hF, taken, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(fresh, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, chosen_tables(table_mask(), lfsr[s]), taken[s], "fresh block");
+    case_end();
+  endtask
+
+  // Failed update held at U4 by a stall
+  // The aging period is 2. The failing update is a side-1 block right behind a side-1
+  // allocation that stalls at U5 on the buffered side-0 words, and it waits at U4 from
+  // the first stall cycle to the one after the steal. It must count once, so only the
+  // next failure ages the neighbour's entries.
+  task automatic aging_held_at_u4();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [39:0] allocating;
+    logic [11:0] pair;
+    logic [71:0] packets [$];
+    int expected [$];
+    int stalls_before;
+    int number;
+
+    case_start("aging_held_at_u4");
+    addr = 40'h0_C45F1;
+    neighbour = addr ^ index_neighbour(7);
+    allocating = 40'h0_C45E1;
+    pair = 12'h081;
+    useful_pair(neighbour, pair);
+    send_queue.push_back(config_packet(pair, 8'd2));
+    wait_idle();
+
+    // Allocation that stalls, with the failure behind it
+    stalls_before = stall_cycles;
+    packets.push_back(update_packet(allocating, bench_head, 4'hF, 4'b0110, 4'hF, 4'h0));
+    packets.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    buffered_pair_traffic(40'h0_C4580, pair, packets);
+    expected.push_back(11);
+    expect_steals(timed_cycles[4], expected, "allocation ahead");
+    if (stall_cycles == stalls_before) check_failed("the allocation never stalled at U5");
+    lookup_and_wait(allocating, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, s == 1 || s == 2, "allocation ahead");
+
+    // One failure so far
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the held update allocated");
+    lookup_and_wait(neighbour, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_tables(number, s, 8, 1, "neighbour after the held update");
+
+    // The second failure ages, the third allocates
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the second failure allocated");
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s++) expect_new_entries(number, s, pair, 1'b1, "block after aging");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the neighbour kept an entry");
+    case_end();
+  endtask
+
+  // Two failed slots in one update
+  // The aging period is 2 and counts updates. Two updates that fail in slots 0 and 2
+  // reach it together, and only the second ages, in those slots alone.
+  task automatic aging_unit();
+    logic [39:0] addr;
+    logic [39:0] neighbour;
+    logic [11:0] pair;
+    int number;
+
+    case_start("aging_unit");
+    addr = 40'h0_C56E2;
+    neighbour = addr ^ index_neighbour(11);
+    pair = 12'h030;
+    useful_pair(neighbour, pair);
+    send_queue.push_back(config_packet(pair, 8'd2));
+
+    // Fail twice in slots 0 and 2
+    for (int round = 0; round < 2; round++) begin
+      send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'b0101, 4'h0));
+      wait_idle();
+      lookup_and_wait(addr, 1'b0, number);
+      if (slots_with_provider(number, 4'd0) != 4'hF) check_failed($sformatf("failure %0d allocated", round + 1));
+      lookup_and_wait(neighbour, 1'b0, number);
+      for (int s = 0; s < 4; s++) expect_tables(number, s, 6, 5, $sformatf("neighbour after failure %0d", round + 1));
+    end
+
+    // Slots 0 and 2 take the pair, slots 1 and 3 fail
+    send_queue.push_back(update_packet(addr, bench_head, 4'hF, 4'hF, 4'hF, 4'h0));
+    wait_idle();
+    lookup_and_wait(addr, 1'b0, number);
+    for (int s = 0; s < 4; s += 2) expect_new_entries(number, s, pair, 1'b1, "block after aging");
+    if (slots_with_provider(number, 4'd0) != 4'b1010) check_failed("slots 1 and 3 allocated without aging");
+    lookup_and_wait(neighbour, 1'b0, number);
+    if (slots_with_provider(number, 4'd0) != 4'b0101) check_failed("the neighbour lost the wrong slots");
+    case_end();
+  endtask
+
+  task automatic two_entry_allocation();
+    int number;
+    source = SOURCE_NONE;
+    update_auto = 1'b0;
+    force_mispredict = 1'b0;
+    apply_reset(4);
+    run_through_sweep();
+
+    // Clear the history
+    repeat (WINDOW_BITS) lookup_block(40'h0_E4470, 1'b0, number);
+    more_than_two_candidates();
+    two_candidates();
+    one_candidate();
+    no_candidate_aging();
+    top_enabled_provider_fails();
+    full_buffer_pair("full_buffer_lower", 40'h0_52A40, 12'h001);
+    full_buffer_pair("full_buffer_upper", 40'h0_5AA40, 12'h020);
+    full_buffer_pair("full_buffer_both", 40'h0_62A40, 12'h021);
+    pair_then_same_word();
+    pair_over_buffered_word();
+    disabled_table_drains();
+    enables_change_in_flight();
+    steal_threshold_drop();
+    steal_drain_side();
+    steal_after_stall();
+    aging_all_disabled();
+    aging_held_at_u4();
+    aging_unit();
+    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
+    drain_and_check();
+  endtask
+
   task automatic run_directed();
     int stolen_before;
     traffic_defaults();
@@ -1678,6 +2705,9 @@
     $display("cycle %0d: %0d cycles of back-pressure, queue up to %0d", cycle, backpressure_cycles, max_queue);
     if (backpressure_cycles == 0) check_failed("upd_ready never held back an offered packet");
     drain_and_check();
+
+    $display("cycle %0d: two-entry allocation", cycle);
+    two_entry_allocation();
   endtask
 
   // Random mix
@@ -1807,6 +2837,7 @@
     configs_taken = 0;
     taken_since_reset = 0;
     done_at_release = 0;
+    updates_at_release = 0;
     backpressure_cycles = 0;
     max_queue = 0;
     measuring = 1'b0;
