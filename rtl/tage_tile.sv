// Tagged table tile
module tage_tile
  import tage_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int TABLE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          sweep,
  input  logic [INDEX_BITS-1:0]         sweep_address,
  input  logic                          look_read,
  input  logic                          look_side,
  input  logic [INDEX_BITS-1:0]         look_index,
  input  logic [TAG_BITS-1:0]           look_tag,
  input  logic                          issue,
  input  logic                          issue_side,
  input  logic [INDEX_BITS-1:0]         issue_index,
  input  logic [TAG_BITS-1:0]           issue_tag,
  input  logic                          pipe_advance,
  input  logic                          u5_valid,
  input  logic [SLOTS-1:0]              u5_taken,
  input  logic [2*SLOTS-1:0]            u5_counter_op,
  input  logic [2*SLOTS-1:0]            u5_useful_op,
  input  logic [SLOTS-1:0]              u5_allocate,
  output logic [SLOTS-1:0]              look_hit,
  output logic [CTR_BITS*SLOTS-1:0]     look_counter,
  output logic [SLOTS-1:0]              result_hit,
  output logic [CTR_BITS*SLOTS-1:0]     result_ctr,
  output logic [USEFUL_BITS*SLOTS-1:0]  result_useful,
  output logic                          stall_request
);

  logic [1:0]                  drain_ready;
  logic [1:0]                  drain_first;
  logic [1:0][INDEX_BITS-1:0]  drain_index;
  logic [1:0][WORD_BITS-1:0]   drain_word;
  logic [1:0]                  drain;
  logic                        buffer_look_hit;
  logic [WORD_BITS-1:0]        buffer_look_word;
  logic                        buffer_read_hit;
  logic [WORD_BITS-1:0]        buffer_read_word;
  logic                        buffer_write_match;
  logic                        buffer_full;
  logic                        buffer_write;
  logic [1:0][WORD_BITS-1:0]   read_data;

  logic                        u3_valid;
  logic                        u3_fresh;
  logic                        u3_side;
  logic [INDEX_BITS-1:0]       u3_index;
  logic [TAG_BITS-1:0]         u3_tag;
  logic [WORD_BITS-1:0]        u3_held_word;
  logic                        u4_valid;
  logic                        u4_side;
  logic [INDEX_BITS-1:0]       u4_index;
  logic [TAG_BITS-1:0]         u4_tag;
  logic [WORD_BITS-1:0]        u4_word;
  logic                        u5_side;
  logic [INDEX_BITS-1:0]       u5_index;
  logic [TAG_BITS-1:0]         u5_tag;
  logic [WORD_BITS-1:0]        u5_word;
  logic [WORD_BITS-1:0]        u5_new_word;
  logic                        u5_changed;

  // Split bank use by side
  // The sweep writes the drain word, which is zero because the buffer is
  // empty from reset until updates start after the sweep.
  // Lookup and sweep selects are early. The late lookup index only feeds the
  // address data input, and issue enters at the last mux level.
  logic [1:0] look_use;
  logic [1:0] issue_use;
  logic [1:0] free_early;
  logic [1:0] bank_free;
  logic [1:0] bank_access;
  logic [1:0] bank_write;
  logic [1:0][INDEX_BITS-1:0] bank_address;
  logic [1:0][WORD_BITS-1:0]  bank_write_data;

  assign look_use[0] = look_read & ~look_side;
  assign look_use[1] = look_read & look_side;
  assign issue_use[0] = issue & ~issue_side;
  assign issue_use[1] = issue & issue_side;
  assign free_early = ~look_use & {2{~sweep}};
  assign bank_free = free_early & ~issue_use;

  // Drain the oldest word whose bank is free
  assign drain[0] = bank_free[0] & drain_ready[0] & (drain_first[0] | ~bank_free[1]);
  assign drain[1] = bank_free[1] & drain_ready[1] & (drain_first[1] | ~bank_free[0]);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bank_access[s] = sweep | look_use[s] | issue_use[s] | drain[s];
      bank_write[s] = sweep | drain[s];
      if (sweep) begin
        bank_address[s] = sweep_address;
      end else if (look_use[s]) begin
        bank_address[s] = look_index;
      end else if (issue_use[s]) begin
        bank_address[s] = issue_index;
      end else begin
        bank_address[s] = drain_index[s];
      end
      bank_write_data[s] = drain_word[s];
    end
  end

  // Banks with their own clock gates
  logic [1:0] bank_enable;
  logic       bank0_clk;
  logic       bank1_clk;

  assign bank_enable = bank_access & {2{~test_mode}};

  tage_clock_gate u_bank0_gate (
    .clk(clk),
    .enable(bank_enable[0]),
    .test_enable(1'b0),
    .gated_clk(bank0_clk)
  );

  tage_sram u_bank0 (
    .clk(bank0_clk),
    .chip_enable(bank_enable[0]),
    .write_enable(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(read_data[0])
  );

  tage_clock_gate u_bank1_gate (
    .clk(clk),
    .enable(bank_enable[1]),
    .test_enable(1'b0),
    .gated_clk(bank1_clk)
  );

  tage_sram u_bank1 (
    .clk(bank1_clk),
    .chip_enable(bank_enable[1]),
    .write_enable(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(read_data[1])
  );

  // Write buffer
  tage_write_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .look_read(look_read),
    .look_side(look_side),
    .look_index(look_index),
    .look_hit(buffer_look_hit),
    .look_word(buffer_look_word),
    .read_side(u3_side),
    .read_index(u3_index),
    .read_hit(buffer_read_hit),
    .read_word(buffer_read_word),
    .write_side(u5_side),
    .write_index(u5_index),
    .write_valid(buffer_write),
    .write_word(u5_new_word),
    .write_old_word(u5_word),
    .write_match(buffer_write_match),
    .full(buffer_full),
    .drain_ready(drain_ready),
    .drain_first(drain_first),
    .drain_index(drain_index),
    .drain_word(drain_word),
    .drain(drain)
  );

  // Lookup valid and hit registers
  logic l2_read;
  logic l3_read;
  logic [SLOTS-1:0] l2_hit;
  logic look_control_clk;

  tage_clock_gate u_look_control_gate (
    .clk(clk),
    .enable(rst | look_read | l2_read | l3_read),
    .test_enable(scan_en),
    .gated_clk(look_control_clk)
  );

  always_ff @(posedge look_control_clk) begin
    if (rst) begin
      l2_read <= 1'b0;
      l3_read <= 1'b0;
      look_hit <= '0;
    end else begin
      l2_read <= look_read;
      l3_read <= l2_read;
      look_hit <= l2_hit;
    end
  end

  // Capture the lookup side and tag at L1
  logic l2_side;
  logic [TAG_BITS-1:0] l2_tag;
  logic l2_clk;

  tage_clock_gate u_l2_gate (
    .clk(clk),
    .enable(look_read),
    .test_enable(scan_en),
    .gated_clk(l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_side <= look_side;
    l2_tag <= look_tag;
  end

  // Compare the lookup tags at L2
  logic [WORD_BITS-1:0] l2_word;

  assign l2_word = buffer_look_hit ? buffer_look_word : read_data[l2_side];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      l2_hit[s] = l2_read & (l2_word[ENTRY_BITS*s +: TAG_BITS] == l2_tag);
    end
  end

  logic l3_clk;

  tage_clock_gate u_l3_gate (
    .clk(clk),
    .enable(l2_read),
    .test_enable(scan_en),
    .gated_clk(l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      look_counter[CTR_BITS*s +: CTR_BITS] <= l2_word[ENTRY_BITS*s+TAG_BITS +: CTR_BITS];
    end
  end

  // Update stage valid bits
  logic update_control_clk;

  tage_clock_gate u_update_control_gate (
    .clk(clk),
    .enable(rst | issue | u3_valid | u4_valid),
    .test_enable(scan_en),
    .gated_clk(update_control_clk)
  );

  always_ff @(posedge update_control_clk) begin
    if (rst) begin
      u3_valid <= 1'b0;
      u3_fresh <= 1'b0;
      u4_valid <= 1'b0;
    end else begin
      u3_fresh <= issue;
      if (pipe_advance) begin
        u3_valid <= issue;
        u4_valid <= u3_valid;
      end
    end
  end

  // Capture the U2 side, index and tag at issue
  logic u3_clk;

  tage_clock_gate u_u3_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_side <= issue_side;
    u3_index <= issue_index;
    u3_tag <= issue_tag;
  end

  // Pick the U3 word in its first cycle
  // The update in U5 at issue has written its new word to the buffer by now,
  // and a buffered word of this side cannot drain while the read uses the
  // bank, so the buffer match here gives the U5 forward, buffer, bank order.
  logic [WORD_BITS-1:0] u3_fresh_word;
  logic u3_word_clk;

  assign u3_fresh_word = buffer_read_hit ? buffer_read_word : read_data[u3_side];

  // Hold the U3 word
  tage_clock_gate u_u3_word_gate (
    .clk(clk),
    .enable(u3_fresh & ~pipe_advance),
    .test_enable(scan_en),
    .gated_clk(u3_word_clk)
  );

  always_ff @(posedge u3_word_clk) begin
    u3_held_word <= u3_fresh_word;
  end

  // Compare the update tags at U3
  logic [WORD_BITS-1:0] u3_word;
  logic [SLOTS-1:0]     u3_hit;

  assign u3_word = u3_fresh ? u3_fresh_word : u3_held_word;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      u3_hit[s] = u3_word[ENTRY_BITS*s +: TAG_BITS] == u3_tag;
    end
  end

  // Move U3 to U4
  logic u4_clk;

  tage_clock_gate u_u4_gate (
    .clk(clk),
    .enable(pipe_advance & u3_valid),
    .test_enable(scan_en),
    .gated_clk(u4_clk)
  );

  always_ff @(posedge u4_clk) begin
    u4_side <= u3_side;
    u4_index <= u3_index;
    u4_tag <= u3_tag;
    u4_word <= u3_word;
    result_hit <= u3_hit;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      result_ctr[CTR_BITS*s +: CTR_BITS] = u4_word[ENTRY_BITS*s+TAG_BITS +: CTR_BITS];
      result_useful[USEFUL_BITS*s +: USEFUL_BITS] = u4_word[ENTRY_BITS*s+TAG_BITS+CTR_BITS +: USEFUL_BITS];
    end
  end

  // Move U4 to U5
  logic u5_clk;

  tage_clock_gate u_u5_gate (
    .clk(clk),
    .enable(pipe_advance & u4_valid),
    .test_enable(scan_en),
    .gated_clk(u5_clk)
  );

  always_ff @(posedge u5_clk) begin
    u5_side <= u4_side;
    u5_index <= u4_index;
    u5_tag <= u4_tag;
    u5_word <= u4_word;
  end

  // Apply the slot commands at U5
  // The changed flags are formed from the commands directly, not from a
  // compare of the new word, to keep the stall request shallow.
  logic [SLOTS-1:0] slot_changed;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [TAG_BITS-1:0]    tag;
      logic [CTR_BITS-1:0]    counter;
      logic [USEFUL_BITS-1:0] useful;
      logic [CTR_BITS-1:0]    counter_next;
      logic [USEFUL_BITS-1:0] useful_next;
      logic [CTR_BITS-1:0]    counter_new;
      logic                   counter_up;
      logic                   counter_down;
      logic                   useful_up;
      logic                   useful_down;

      tag = u5_word[ENTRY_BITS*s +: TAG_BITS];
      counter = u5_word[ENTRY_BITS*s+TAG_BITS +: CTR_BITS];
      useful = u5_word[ENTRY_BITS*s+TAG_BITS+CTR_BITS +: USEFUL_BITS];
      counter_up = (u5_counter_op[2*s +: 2] == OP_INCREMENT) & (counter != 3'd7);
      counter_down = (u5_counter_op[2*s +: 2] == OP_DECREMENT) & (counter != 3'd0);
      useful_up = (u5_useful_op[2*s +: 2] == OP_INCREMENT) & (useful != 2'd3);
      useful_down = (u5_useful_op[2*s +: 2] == OP_DECREMENT) & (useful != 2'd0);
      counter_next = counter_up ? counter + 3'd1 : (counter_down ? counter - 3'd1 : counter);
      useful_next = useful_up ? useful + 2'd1 : (useful_down ? useful - 2'd1 : useful);
      counter_new = u5_taken[s] ? 3'd4 : 3'd3;

      // Allocation replaces the entry
      if (u5_allocate[s]) begin
        u5_new_word[ENTRY_BITS*s +: ENTRY_BITS] = {2'd0, counter_new, u5_tag};
        slot_changed[s] = (tag != u5_tag) | (counter != counter_new) | (useful != 2'd0);
      end else begin
        u5_new_word[ENTRY_BITS*s +: ENTRY_BITS] = {useful_next, counter_next, tag};
        slot_changed[s] = counter_up | counter_down | useful_up | useful_down;
      end
    end
  end

  // Stall when a changed word finds the buffer full
  assign u5_changed = u5_valid & (|slot_changed);
  assign stall_request = u5_changed & ~buffer_write_match & buffer_full;
  assign buffer_write = u5_changed & pipe_advance;

endmodule
