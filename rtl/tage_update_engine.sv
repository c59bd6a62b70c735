// Update engine
module tage_update_engine
  import tage_pkg::*;
#(
  parameter int NUM_TABLES = 10
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic                                       queue_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PACKET_BITS-1:0]                     queue_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]                                 queue_count,
  input  logic [RING_BITS-1:0]                       ring,
  input  logic [NUM_TABLES-1:0]                      look_read,
  input  logic                                       look_side,
  input  logic [NUM_TABLES*INDEX_BITS-1:0]           look_index,
  input  logic [NUM_TABLES*SLOTS-1:0]                result_hit,
  input  logic [NUM_TABLES*SLOTS*CTR_BITS-1:0]       result_ctr,
  input  logic [NUM_TABLES*SLOTS*USEFUL_BITS-1:0]    result_useful,
  input  logic [NUM_TABLES-1:0]                      stall_request,
  output logic                                       queue_pop,
  output logic [NUM_TABLES-1:0]                      enable_mask,
  output logic                                       steal,
  output logic                                       pipe_advance,
  output logic [NUM_TABLES-1:0]                      issue,
  output logic                                       issue_side,
  output logic [NUM_TABLES*INDEX_BITS-1:0]           issue_index,
  output logic [NUM_TABLES*TAG_BITS-1:0]             issue_tag,
  output logic [NUM_TABLES-1:0]                      u5_valid,
  output logic [SLOTS-1:0]                           u5_taken,
  output logic [NUM_TABLES*SLOTS*2-1:0]              u5_counter_op,
  output logic [NUM_TABLES*SLOTS*2-1:0]              u5_useful_op,
  output logic [NUM_TABLES*SLOTS-1:0]                u5_allocate,
  output logic                                       engine_busy
);

  localparam int SLOT_FIELD = 4;
  localparam int ADDR_USED = 23;

  logic                               u1_valid;
  logic                               u2_valid;
  logic                               u3_valid;
  logic                               u4_valid;
  logic                               u5_busy;
  logic [1:0]                         wait_count;
  logic [7:0]                         aging_period;
  logic [7:0]                         aging_count;
  logic [15:0]                        lfsr;

  logic [WINDOW_BITS-1:0]             u1_window;
  logic [ADDR_USED-1:0]               u1_addr;
  logic [SLOTS*SLOT_FIELD-1:0]        u1_slots;
  logic [NUM_TABLES*INDEX_BITS-1:0]   u1_index;
  logic [NUM_TABLES*TAG_BITS-1:0]     u1_tag;
  logic [SLOTS*SLOT_FIELD-1:0]        u2_slots;
  logic                               u3_side;
  logic [NUM_TABLES*INDEX_BITS-1:0]   u3_index;
  logic [SLOTS*SLOT_FIELD-1:0]        u3_slots;
  logic                               u4_side;
  logic [NUM_TABLES*INDEX_BITS-1:0]   u4_index;
  logic [SLOTS*SLOT_FIELD-1:0]        u4_slots;

  // Decode the queue head
  logic head_config;
  logic head_update;
  logic config_apply;
  logic issue_any;
  logic u2_free;
  logic u1_advance;
  logic u1_load;
  logic u4_leave;

  assign engine_busy = u1_valid | u2_valid | u3_valid | u4_valid | u5_busy;
  assign head_config = queue_valid & queue_data[0];
  assign head_update = queue_valid & ~queue_data[0];
  assign config_apply = head_config & ~engine_busy;
  assign u2_free = ~u2_valid | issue_any;
  assign u1_advance = u1_valid & u2_free;
  assign u1_load = head_update & (~u1_valid | u1_advance);
  assign queue_pop = config_apply | u1_load;
  assign u4_leave = u4_valid & pipe_advance;

  // Configuration registers
  logic config_clk;

  tage_clock_gate u_config_gate (
    .clk(clk),
    .enable(rst | config_apply),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      enable_mask <= '1;
      aging_period <= AGING_PERIOD_RESET;
    end else begin
      enable_mask <= queue_data[NUM_TABLES:1];
      aging_period <= queue_data[20:13];
    end
  end

  // Rotate the ring to the packet pointer at U0
  logic [WINDOW_BITS-1:0] window_next;

  tage_ring_rotate u_rotate (
    .ring(ring),
    .pointer(queue_data[49:41]),
    .window(window_next)
  );

  logic u1_clk;

  tage_clock_gate u_u1_gate (
    .clk(clk),
    .enable(u1_load),
    .test_enable(scan_en),
    .gated_clk(u1_clk)
  );

  always_ff @(posedge u1_clk) begin
    u1_window <= window_next;
    u1_addr <= queue_data[ADDR_USED:1];
    u1_slots <= queue_data[65:50];
  end

  // Fold and hash every table at U1
  logic [ADDR_BITS-1:0] u1_address;

  assign u1_address = {{(ADDR_BITS-ADDR_USED){1'b0}}, u1_addr};

  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_hash
    localparam int LENGTH = history_length(NUM_TABLES, t + 1);
    logic [INDEX_FOLD_BITS-1:0] index_fold;
    logic [TAG_FOLD_BITS-1:0]   tag_fold;
    logic [TAG2_FOLD_BITS-1:0]  tag2_fold;

    assign index_fold = INDEX_FOLD_BITS'(fold_window(u1_window, LENGTH, INDEX_FOLD_BITS));
    assign tag_fold = TAG_FOLD_BITS'(fold_window(u1_window, LENGTH, TAG_FOLD_BITS));
    assign tag2_fold = TAG2_FOLD_BITS'(fold_window(u1_window, LENGTH, TAG2_FOLD_BITS));
    assign u1_index[t*INDEX_BITS +: INDEX_BITS] = hash_index(u1_address, index_fold);
    assign u1_tag[t*TAG_BITS +: TAG_BITS] = hash_tag(u1_address, tag_fold, tag2_fold);
  end

  logic u2_clk;

  tage_clock_gate u_u2_gate (
    .clk(clk),
    .enable(u1_advance),
    .test_enable(scan_en),
    .gated_clk(u2_clk)
  );

  always_ff @(posedge u2_clk) begin
    issue_side <= u1_addr[0];
    issue_index <= u1_index;
    issue_tag <= u1_tag;
    u2_slots <= u1_slots;
  end

  // Check the same-word hazard against U3 and U4
  logic [NUM_TABLES-1:0] u3_same;
  logic [NUM_TABLES-1:0] u4_same;
  logic                  hazard;

  always_comb begin
    for (int t = 0; t < NUM_TABLES; t++) begin
      u3_same[t] = enable_mask[t] & (u3_index[t*INDEX_BITS +: INDEX_BITS] == issue_index[t*INDEX_BITS +: INDEX_BITS]);
      u4_same[t] = enable_mask[t] & (u4_index[t*INDEX_BITS +: INDEX_BITS] == issue_index[t*INDEX_BITS +: INDEX_BITS]);
    end
  end

  assign hazard = (u3_valid & (u3_side == issue_side) & (|u3_same)) | (u4_valid & (u4_side == issue_side) & (|u4_same));

  // Check the banks against the L1 lookup
  // The side and read qualifiers are early, so the late lookup index only
  // passes the index compare and one OR across the tables.
  logic                  look_same_side;
  logic [NUM_TABLES-1:0] look_block;
  logic                  look_blocked;

  assign look_same_side = look_side == issue_side;

  always_comb begin
    for (int t = 0; t < NUM_TABLES; t++) begin
      look_block[t] = enable_mask[t] & look_read[t] & look_same_side & (look_index[t*INDEX_BITS +: INDEX_BITS] != issue_index[t*INDEX_BITS +: INDEX_BITS]);
    end
  end

  assign look_blocked = |look_block;

  // Issue at U2
  // The stall requests come across the die and go back out as issue, so they
  // pass one OR and one AND only.
  logic stall;
  logic issue_ready;

  assign stall = |stall_request;
  assign pipe_advance = ~stall;
  assign issue_ready = u2_valid & ~hazard & ~look_blocked;
  assign issue_any = pipe_advance & issue_ready;
  assign issue = {NUM_TABLES{issue_any}} & enable_mask;

  // Count waiting cycles towards a steal
  logic       waiting;
  logic [1:0] wait_limit;
  logic       steal_next;

  assign waiting = stall | (u2_valid & ~hazard & look_blocked);
  assign wait_limit = (queue_count > 5'd8) ? 2'd1 : 2'd3;
  assign steal_next = waiting & (wait_count >= wait_limit);

  // Stage valid bits, wait count and steal
  logic control_clk;

  tage_clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | queue_valid | engine_busy | steal),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      u1_valid <= 1'b0;
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
      u4_valid <= 1'b0;
      u5_busy <= 1'b0;
      wait_count <= '0;
      steal <= 1'b0;
    end else begin
      u1_valid <= u1_load | (u1_valid & ~u1_advance);
      u2_valid <= u1_advance | (u2_valid & ~issue_any);
      if (pipe_advance) begin
        u3_valid <= issue_any;
        u4_valid <= u3_valid;
        u5_busy <= u4_valid;
      end
      wait_count <= (waiting & ~steal_next) ? wait_count + 2'd1 : 2'd0;
      steal <= steal_next;
    end
  end

  // Move U2 to U3
  logic u3_clk;

  tage_clock_gate u_u3_gate (
    .clk(clk),
    .enable(issue_any),
    .test_enable(scan_en),
    .gated_clk(u3_clk)
  );

  always_ff @(posedge u3_clk) begin
    u3_side <= issue_side;
    u3_index <= issue_index;
    u3_slots <= u2_slots;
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
    u4_slots <= u3_slots;
  end

  // Find provider and alternate of every slot at U4
  logic [SLOTS-1:0][NUM_TABLES-1:0] provider;
  logic [SLOTS-1:0][NUM_TABLES-1:0] alternate;
  logic [SLOTS-1:0][NUM_TABLES-1:0] above_provider;
  logic [SLOTS-1:0][NUM_TABLES-1:0] candidate;
  logic [SLOTS-1:0][NUM_TABLES-1:0] allocate;
  logic [SLOTS-1:0]                 provider_dir;
  logic [SLOTS-1:0]                 alternate_pred;
  logic [SLOTS-1:0]                 fail;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic seen_one;
      logic seen_two;
      logic hit;
      logic alternate_found;
      logic alternate_dir;
      logic attempt;

      seen_one = 1'b0;
      seen_two = 1'b0;
      for (int t = NUM_TABLES - 1; t >= 0; t--) begin
        hit = enable_mask[t] & result_hit[t*SLOTS+s];
        above_provider[s][t] = ~seen_one & ~hit;
        provider[s][t] = hit & ~seen_one;
        alternate[s][t] = hit & seen_one & ~seen_two;
        seen_two = seen_two | (hit & seen_one);
        seen_one = seen_one | hit;
      end

      provider_dir[s] = 1'b0;
      alternate_found = 1'b0;
      alternate_dir = 1'b0;
      for (int t = 0; t < NUM_TABLES; t++) begin
        provider_dir[s] = provider_dir[s] | (provider[s][t] & result_ctr[(t*SLOTS+s)*CTR_BITS+2]);
        alternate_found = alternate_found | alternate[s][t];
        alternate_dir = alternate_dir | (alternate[s][t] & result_ctr[(t*SLOTS+s)*CTR_BITS+2]);
      end
      alternate_pred[s] = alternate_found ? alternate_dir : u4_slots[SLOT_FIELD*s+3];

      // Allocate above the provider on a mispredict
      attempt = u4_slots[SLOT_FIELD*s] & u4_slots[SLOT_FIELD*s+2] & ~provider[s][NUM_TABLES-1];
      for (int t = 0; t < NUM_TABLES; t++) begin
        candidate[s][t] = attempt & enable_mask[t] & above_provider[s][t] & (result_useful[(t*SLOTS+s)*USEFUL_BITS +: USEFUL_BITS] == 2'd0);
      end
      fail[s] = attempt & ~(|candidate[s]);
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_alloc
    tage_alloc #(
      .NUM_TABLES(NUM_TABLES)
    ) u_alloc (
      .candidate(candidate[s]),
      .choose_second(lfsr[s]),
      .allocate(allocate[s])
    );
  end

  // Age the useful counts on failed allocations
  logic aging_step;
  logic aging_due;
  logic age_now;

  assign aging_step = u4_leave & (|fail) & (aging_period != 8'd0);
  assign aging_due = (aging_count + 8'd1) == aging_period;
  assign age_now = (|fail) & (aging_period != 8'd0) & aging_due;

  logic aging_clk;

  tage_clock_gate u_aging_gate (
    .clk(clk),
    .enable(rst | config_apply | aging_step),
    .test_enable(scan_en),
    .gated_clk(aging_clk)
  );

  always_ff @(posedge aging_clk) begin
    if (rst | config_apply) begin
      aging_count <= '0;
    end else begin
      aging_count <= aging_due ? 8'd0 : aging_count + 8'd1;
    end
  end

  // Form the counter and useful commands
  logic [NUM_TABLES*SLOTS*2-1:0] counter_op_next;
  logic [NUM_TABLES*SLOTS*2-1:0] useful_op_next;
  logic [NUM_TABLES*SLOTS-1:0]   allocate_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic cond;
      logic taken;
      logic useful_change;

      cond = u4_slots[SLOT_FIELD*s];
      taken = u4_slots[SLOT_FIELD*s+1];
      useful_change = provider_dir[s] != alternate_pred[s];
      for (int t = 0; t < NUM_TABLES; t++) begin
        counter_op_next[(t*SLOTS+s)*2 +: 2] = OP_NONE;
        useful_op_next[(t*SLOTS+s)*2 +: 2] = OP_NONE;
        if (cond & provider[s][t]) begin
          counter_op_next[(t*SLOTS+s)*2 +: 2] = taken ? OP_INCREMENT : OP_DECREMENT;
          if (useful_change) begin
            useful_op_next[(t*SLOTS+s)*2 +: 2] = (provider_dir[s] == taken) ? OP_INCREMENT : OP_DECREMENT;
          end
        end
        if (age_now & fail[s] & enable_mask[t] & above_provider[s][t]) begin
          useful_op_next[(t*SLOTS+s)*2 +: 2] = OP_DECREMENT;
        end
        allocate_next[t*SLOTS+s] = allocate[s][t];
      end
    end
  end

  // Step the allocation LFSR per update leaving U4
  logic lfsr_clk;

  tage_clock_gate u_lfsr_gate (
    .clk(clk),
    .enable(rst | u4_leave),
    .test_enable(scan_en),
    .gated_clk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (rst) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  // Move U4 to U5
  logic u5_clk;

  tage_clock_gate u_u5_gate (
    .clk(clk),
    .enable(u4_leave),
    .test_enable(scan_en),
    .gated_clk(u5_clk)
  );

  always_ff @(posedge u5_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      u5_taken[s] <= u4_slots[SLOT_FIELD*s+1];
    end
    u5_counter_op <= counter_op_next;
    u5_useful_op <= useful_op_next;
  end

  // Allocation mask, a register group of its own
  logic allocate_clk;

  tage_clock_gate u_allocate_gate (
    .clk(clk),
    .enable(u4_leave),
    .test_enable(scan_en),
    .gated_clk(allocate_clk)
  );

  always_ff @(posedge allocate_clk) begin
    u5_allocate <= allocate_next;
  end

  assign u5_valid = {NUM_TABLES{u5_busy}} & enable_mask;

endmodule
