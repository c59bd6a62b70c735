// Vulpecula-TAGE reference model

module tage_model #(
  parameter int NUM_TABLES = tage_pkg::DEFAULT_NUM_TABLES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upd_valid,
  input  logic [71:0] upd_data,
  input  logic        req_valid,
  input  logic [39:0] req_addr,
  input  logic        req_taken,
  input  logic        redir_valid,
  input  logic [8:0]  redir_ptr,
  output logic        expected_upd_ready,
  output logic        expected_rsp_valid,
  output logic [47:0] expected_rsp_pred,
  output logic [8:0]  expected_rsp_ptr,
  output int          stolen_lookups,
  output int          updates_done,
  output int          configs_done,
  output int          max_u0_distance,
  output int          last_u0_distance,
  output int          stall_cycles,
  output int          queue_count,
  output int          writes_done
);

  localparam int N = NUM_TABLES;

  // History lengths
  function automatic int history_length(input int number);
    logic [107:0] lengths;
    case (N)
      8:  lengths = {9'd0, 9'd0, 9'd0, 9'd0, 9'd256, 9'd141, 9'd78, 9'd43,
                     9'd24, 9'd13, 9'd7, 9'd4};
      9:  lengths = {9'd0, 9'd0, 9'd0, 9'd256, 9'd152, 9'd91, 9'd54, 9'd32,
                     9'd19, 9'd11, 9'd7, 9'd4};
      10: lengths = {9'd0, 9'd0, 9'd256, 9'd161, 9'd102, 9'd64, 9'd40, 9'd25,
                     9'd16, 9'd10, 9'd6, 9'd4};
      11: lengths = {9'd0, 9'd256, 9'd169, 9'd111, 9'd74, 9'd49, 9'd32, 9'd21,
                     9'd14, 9'd9, 9'd6, 9'd4};
      default:
          lengths = {9'd256, 9'd175, 9'd120, 9'd82, 9'd56, 9'd39, 9'd26, 9'd18,
                     9'd12, 9'd9, 9'd6, 9'd4};
    endcase
    return int'(lengths[9*(number-1) +: 9]);
  endfunction

  // Fold of the newest bits of a history
  function automatic logic [10:0] fold(input logic [255:0] history, input int length,
                                       input int width);
    logic [10:0] value;
    value = '0;
    for (int j = 0; j < length; j++)
      value[j % width] = value[j % width] ^ history[j];
    return value;
  endfunction

  // Fold step for one pushed bit
  function automatic logic [10:0] push_fold(input logic [10:0] value, input int width,
                                            input int length, input logic taken,
                                            input logic outgoing);
    logic [10:0] rotated;
    rotated = '0;
    for (int k = 0; k < width; k++)
      rotated[(k + 1) % width] = value[k];
    rotated[0] = rotated[0] ^ taken;
    rotated[length % width] = rotated[length % width] ^ outgoing;
    return rotated;
  endfunction

  // Hash
  function automatic logic [7:0] hash_index(input logic [39:0] address,
                                            input logic [7:0] index_fold);
    return address[8:1] ^ address[16:9] ^ index_fold;
  endfunction

  function automatic logic [10:0] hash_tag(input logic [39:0] address,
                                           input logic [10:0] tag_fold,
                                           input logic [9:0] tag2_fold);
    return address[11:1] ^ address[22:12] ^ tag_fold ^ {tag2_fold, 1'b0};
  endfunction

  // History of a pointer, newest bit first
  function automatic logic [255:0] history_at(input logic [511:0] bits, input logic [8:0] ptr);
    logic [255:0] history;
    logic [8:0] position;
    for (int j = 0; j < 256; j++) begin
      position = ptr - 9'd1 - 9'(j);
      history[j] = bits[position];
    end
    return history;
  endfunction

  // Entry fields
  function automatic logic [10:0] entry_tag(input logic [63:0] word, input int slot);
    return word[16*slot +: 11];
  endfunction

  function automatic logic [2:0] entry_counter(input logic [63:0] word, input int slot);
    return word[16*slot + 11 +: 3];
  endfunction

  function automatic logic [1:0] entry_useful(input logic [63:0] word, input int slot);
    return word[16*slot + 14 +: 2];
  endfunction

  function automatic logic is_weak(input logic [2:0] counter);
    return (counter == 3'd3) || (counter == 3'd4);
  endfunction

  // Tables
  logic [63:0] bank [N][2][256];

  // Pin registers
  logic        rst_q;
  logic        look_valid;
  logic [39:0] look_addr;
  logic        look_taken;
  logic        redirect_valid;
  logic [8:0]  redirect_ptr;
  logic        input_valid;
  logic [71:0] input_data;
  logic        ready_register;

  // History
  logic [511:0] ring;
  logic [8:0]   head;
  logic [255:0] window;
  logic [7:0]   fold_index [N];
  logic [10:0]  fold_tag [N];
  logic [9:0]   fold_tag2 [N];

  // Configuration and training state
  logic [N-1:0] enable;
  logic [7:0]   aging_period;
  logic [7:0]   aging_count;
  logic [15:0]  lfsr;

  // Sweep and steal
  logic sweeping;
  int   sweep_count;
  int   wait_count;
  logic steal;

  // Queue, U0 at entry 0
  logic [71:0] queue [16];
  int          queue_size;
  logic        head_measured;

  // Update stages
  logic         u1_valid;
  logic [71:0]  u1_data;
  logic [255:0] u1_window;

  logic        u2_valid;
  logic [71:0] u2_data;
  logic [7:0]  u2_index [N];
  logic [10:0] u2_tag [N];

  logic        u3_valid;
  logic [71:0] u3_data;
  logic [7:0]  u3_index [N];
  logic [10:0] u3_tag [N];
  logic [63:0] u3_word [N];

  logic        u4_valid;
  logic [71:0] u4_data;
  logic [7:0]  u4_index [N];
  logic [10:0] u4_tag [N];
  logic [63:0] u4_word [N];

  logic        u5_valid;
  logic        u5_side;
  logic [7:0]  u5_index [N];
  logic [63:0] u5_old [N];
  logic [63:0] u5_new [N];

  // Write buffers, entry 0 oldest
  int          buffer_size [N];
  logic        buffer_side [N][4];
  logic [7:0]  buffer_index [N][4];
  logic [63:0] buffer_word [N][4];

  // Response pipeline, stage 3 drives the outputs
  logic        pipe_valid [4];
  logic [47:0] pipe_pred [4];
  logic [8:0]  pipe_ptr [4];

  // Cycle scratch
  logic [255:0] next_window;
  logic [7:0]   next_fold_index [N];
  logic [10:0]  next_fold_tag [N];
  logic [9:0]   next_fold_tag2 [N];
  logic [7:0]   look_index [N];
  logic [10:0]  look_tag [N];
  logic         look_read [N];
  logic [63:0]  look_word [N];
  logic [47:0]  look_pred;
  int           u5_match [N];
  logic         u5_changed [N];
  logic [63:0]  issue_word [N];
  int           drain_entry [N];
  logic [63:0]  decision_word [N];
  logic [7:0]   u1_index_next [N];
  logic [10:0]  u1_tag_next [N];

  // Statistics, kept from time zero across resets
  int stolen_count;
  int update_count;
  int config_count;
  int distance_max;
  int distance_last;
  int stall_count;
  int write_count;
  logic ready_output;

  initial begin
    stolen_count = 0;
    update_count = 0;
    config_count = 0;
    distance_max = 0;
    distance_last = 0;
    stall_count = 0;
    write_count = 0;
    ready_output = 1'b0;
    stolen_lookups = 0;
    updates_done = 0;
    configs_done = 0;
    max_u0_distance = 0;
    last_u0_distance = 0;
    stall_cycles = 0;
    writes_done = 0;
    queue_count = 0;
    expected_rsp_valid = 1'b0;
    expected_rsp_pred = '0;
    expected_rsp_ptr = '0;
    rst_q = 1'b0;
    look_valid = 1'b0;
    look_addr = '0;
    look_taken = 1'b0;
    redirect_valid = 1'b0;
    redirect_ptr = '0;
    input_valid = 1'b0;
    input_data = '0;
    clear_state();
  end

  assign expected_upd_ready = ready_output && rst_n;

  // Clear control state
  task automatic clear_state();
    ready_register = 1'b0;
    ring = '0;
    head = '0;
    window = '0;
    for (int t = 0; t < N; t++) begin
      fold_index[t] = '0;
      fold_tag[t] = '0;
      fold_tag2[t] = '0;
    end
    enable = '1;
    aging_period = 8'd32;
    aging_count = '0;
    lfsr = 16'hACE1;
    sweeping = 1'b1;
    sweep_count = 0;
    wait_count = 0;
    steal = 1'b0;
    queue_size = 0;
    head_measured = 1'b0;
    for (int e = 0; e < 16; e++)
      queue[e] = '0;
    u1_valid = 1'b0;
    u1_data = '0;
    u1_window = '0;
    u2_valid = 1'b0;
    u2_data = '0;
    u3_valid = 1'b0;
    u3_data = '0;
    u4_valid = 1'b0;
    u4_data = '0;
    u5_valid = 1'b0;
    u5_side = 1'b0;
    for (int t = 0; t < N; t++) begin
      u2_index[t] = '0;
      u2_tag[t] = '0;
      u3_index[t] = '0;
      u3_tag[t] = '0;
      u3_word[t] = '0;
      u4_index[t] = '0;
      u4_tag[t] = '0;
      u4_word[t] = '0;
      u5_index[t] = '0;
      u5_old[t] = '0;
      u5_new[t] = '0;
      buffer_size[t] = 0;
      for (int e = 0; e < 4; e++) begin
        buffer_side[t][e] = 1'b0;
        buffer_index[t][e] = '0;
        buffer_word[t][e] = '0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      pipe_valid[p] = 1'b0;
      pipe_pred[p] = '0;
      pipe_ptr[p] = '0;
    end

    // Zero the banks at once. Nothing reads a bank until the sweep has written
    // every address, so the order of the sweep is not visible.
    for (int t = 0; t < N; t++)
      for (int side = 0; side < 2; side++)
        for (int i = 0; i < 256; i++)
          bank[t][side][i] = '0;
  endtask

  always @(posedge clk) begin : cycle
    logic        ready_now;
    logic        look_side;
    logic        stall;
    logic        hazard;
    logic        lookup_block;
    logic        issue;
    logic        waiting;
    logic        u2_side;
    logic        u4_leaves;
    logic        u2_free;
    logic        u1_moves;
    logic        u1_free;
    logic        head_is_config;
    logic        config_applied;
    logic        u0_leaves;
    logic        bank_busy [2];
    logic [7:0]  aging_count_next;
    logic [15:0] lfsr_next;
    int          threshold;
    int          provider;
    int          alternate;
    int          distance;
    logic        sweeping_next;
    logic        keep_drained;

    ready_now = ready_register && rst_n;

    if (!rst_q) begin
      clear_state();
    end else begin

      // Push the lookup into the history
      look_side = look_addr[0];
      next_window = {window[254:0], look_taken};
      for (int t = 0; t < N; t++) begin
        next_fold_index[t] = 8'(push_fold(11'(fold_index[t]), 8, history_length(t + 1),
                                       look_taken, window[history_length(t + 1) - 1]));
        next_fold_tag[t] = push_fold(fold_tag[t], 11, history_length(t + 1),
                                     look_taken, window[history_length(t + 1) - 1]);
        next_fold_tag2[t] = 10'(push_fold(11'(fold_tag2[t]), 10, history_length(t + 1),
                                      look_taken, window[history_length(t + 1) - 1]));
        look_index[t] = hash_index(look_addr, next_fold_index[t]);
        look_tag[t] = hash_tag(look_addr, next_fold_tag[t], next_fold_tag2[t]);
      end

      // Read the tables for the lookup
      for (int t = 0; t < N; t++) begin
        look_read[t] = look_valid && enable[t] && !sweeping && !steal;
        look_word[t] = bank[t][look_side][look_index[t]];
        for (int e = 0; e < 4; e++)
          if (e < buffer_size[t] && buffer_side[t][e] == look_side &&
              buffer_index[t][e] == look_index[t])
            look_word[t] = buffer_word[t][e];
      end

      // Select provider and alternate per slot
      look_pred = '0;
      for (int s = 0; s < 4; s++) begin
        provider = -1;
        alternate = -1;
        for (int t = N - 1; t >= 0; t--)
          if (look_read[t] && entry_tag(look_word[t], s) == look_tag[t]) begin
            if (provider < 0)
              provider = t;
            else if (alternate < 0)
              alternate = t;
          end
        if (provider >= 0) begin
          look_pred[12*s] = entry_counter(look_word[provider], s) >= 3'd4;
          look_pred[12*s + 1] = is_weak(entry_counter(look_word[provider], s));
          look_pred[12*s + 2 +: 4] = 4'(provider + 1);
        end
        if (alternate >= 0) begin
          look_pred[12*s + 6 +: 4] = 4'(alternate + 1);
          look_pred[12*s + 10] = entry_counter(look_word[alternate], s) >= 3'd4;
          look_pred[12*s + 11] = is_weak(entry_counter(look_word[alternate], s));
        end
      end

      // Check U5 against the buffers. A stalled U5 writes no table at all,
      // including tables whose word would merge or find a free entry.
      stall = 1'b0;
      for (int t = 0; t < N; t++) begin
        u5_changed[t] = u5_valid && enable[t] && (u5_new[t] != u5_old[t]);
        u5_match[t] = -1;
        for (int e = 0; e < 4; e++)
          if (e < buffer_size[t] && buffer_side[t][e] == u5_side &&
              buffer_index[t][e] == u5_index[t])
            u5_match[t] = e;
        if (u5_changed[t] && u5_match[t] < 0 && buffer_size[t] == 4)
          stall = 1'b1;
      end

      // Check U2 for issue
      u2_side = u2_data[1];
      hazard = 1'b0;
      lookup_block = 1'b0;
      for (int t = 0; t < N; t++)
        if (enable[t]) begin
          if (u3_valid && u3_data[1] == u2_side && u3_index[t] == u2_index[t])
            hazard = 1'b1;
          if (u4_valid && u4_data[1] == u2_side && u4_index[t] == u2_index[t])
            hazard = 1'b1;
          if (look_read[t] && look_side == u2_side && look_index[t] != u2_index[t])
            lookup_block = 1'b1;
        end
      issue = u2_valid && !stall && !hazard && !lookup_block;
      waiting = stall || (u2_valid && !hazard && lookup_block);

      // Read the tables for the update. The U5 word is forwarded even when it
      // equals the word read, which gives the same value as the buffer or bank.
      for (int t = 0; t < N; t++) begin
        issue_word[t] = bank[t][u2_side][u2_index[t]];
        for (int e = 0; e < 4; e++)
          if (e < buffer_size[t] && buffer_side[t][e] == u2_side &&
              buffer_index[t][e] == u2_index[t])
            issue_word[t] = buffer_word[t][e];
        if (u5_valid && u5_side == u2_side && u5_index[t] == u2_index[t])
          issue_word[t] = u5_new[t];
      end

      // Choose a drain per table. An update that issues in a steal cycle still
      // holds the banks of its side, so those tables drain the other side only.
      for (int t = 0; t < N; t++) begin
        for (int side = 0; side < 2; side++)
          bank_busy[side] = sweeping ||
                            (look_read[t] && look_side == side[0]) ||
                            (issue && enable[t] && u2_side == side[0]);
        drain_entry[t] = -1;
        for (int e = 3; e >= 0; e--)
          if (e < buffer_size[t] && !bank_busy[buffer_side[t][e]])
            drain_entry[t] = e;
      end

      // Decide the update leaving U4
      u4_leaves = u4_valid && !stall;
      aging_count_next = aging_count;
      lfsr_next = lfsr;
      if (u4_leaves) begin : decision
        logic        failed [4];
        int          slot_provider [4];
        logic        age;
        logic [2:0]  counter;
        logic [1:0]  useful;
        logic        provider_dir;
        logic        alternate_dir;
        logic        taken;
        int          first;
        int          second;
        int          chosen;

        for (int t = 0; t < N; t++)
          decision_word[t] = u4_word[t];

        for (int s = 0; s < 4; s++) begin
          failed[s] = 1'b0;
          slot_provider[s] = -1;
          if (u4_data[50 + 4*s]) begin
            taken = u4_data[51 + 4*s];
            provider = -1;
            alternate = -1;
            for (int t = N - 1; t >= 0; t--)
              if (enable[t] && entry_tag(u4_word[t], s) == u4_tag[t]) begin
                if (provider < 0)
                  provider = t;
                else if (alternate < 0)
                  alternate = t;
              end
            slot_provider[s] = provider;

            // Train the provider
            if (provider >= 0) begin
              counter = entry_counter(u4_word[provider], s);
              useful = entry_useful(u4_word[provider], s);
              provider_dir = counter >= 3'd4;
              alternate_dir = (alternate >= 0) ?
                              (entry_counter(u4_word[alternate], s) >= 3'd4) :
                              u4_data[53 + 4*s];
              if (taken && counter != 3'd7)
                decision_word[provider][16*s + 11 +: 3] = counter + 3'd1;
              else if (!taken && counter != 3'd0)
                decision_word[provider][16*s + 11 +: 3] = counter - 3'd1;
              if (provider_dir != alternate_dir) begin
                if (provider_dir == taken && useful != 2'd3)
                  decision_word[provider][16*s + 14 +: 2] = useful + 2'd1;
                else if (provider_dir != taken && useful != 2'd0)
                  decision_word[provider][16*s + 14 +: 2] = useful - 2'd1;
              end
            end

            // Allocate above the provider
            if (u4_data[52 + 4*s] && provider < N - 1) begin
              first = -1;
              second = -1;
              for (int t = 0; t < N; t++)
                if (t > provider && enable[t] && entry_useful(u4_word[t], s) == 2'd0) begin
                  if (first < 0)
                    first = t;
                  else if (second < 0)
                    second = t;
                end
              chosen = (second >= 0 && lfsr[s]) ? second : first;
              if (chosen >= 0)
                decision_word[chosen][16*s +: 16] = {2'd0, taken ? 3'd4 : 3'd3, u4_tag[chosen]};
              else
                failed[s] = 1'b1;
            end
          end
        end

        // Age on failed allocations
        age = 1'b0;
        if ((failed[0] || failed[1] || failed[2] || failed[3]) && aging_period != 8'd0) begin
          if (aging_count + 8'd1 >= aging_period) begin
            aging_count_next = '0;
            age = 1'b1;
          end else begin
            aging_count_next = aging_count + 8'd1;
          end
        end
        if (age)
          for (int s = 0; s < 4; s++)
            if (failed[s])
              for (int t = 0; t < N; t++)
                if (t > slot_provider[s] && enable[t]) begin
                  useful = entry_useful(decision_word[t], s);
                  if (useful != 2'd0)
                    decision_word[t][16*s + 14 +: 2] = useful - 2'd1;
                end

        lfsr_next = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end

      // Move U0 to U2
      u2_free = !u2_valid || issue;
      u1_moves = u1_valid && u2_free;
      u1_free = !u1_valid || u1_moves;
      head_is_config = queue_size > 0 && queue[0][0];
      config_applied = head_is_config && !u1_valid && !u2_valid && !u3_valid &&
                       !u4_valid && !u5_valid;
      u0_leaves = config_applied || (queue_size > 0 && !queue[0][0] && u1_free);

      // Measure the U0 distance as (head - ptr) mod 512 in the first cycle an
      // update is the queue head, the lookups pushed on the current path since
      // its own lookup.
      if (queue_size > 0 && !queue[0][0] && !head_measured) begin
        distance = int'(9'(head - queue[0][49:41]));
        distance_last = distance;
        if (distance > distance_max)
          distance_max = distance;
      end

      if (u1_moves)
        for (int t = 0; t < N; t++) begin
          u1_index_next[t] = hash_index(u1_data[40:1],
                                        8'(fold(u1_window, history_length(t + 1), 8)));
          u1_tag_next[t] = hash_tag(u1_data[40:1],
                                    fold(u1_window, history_length(t + 1), 11),
                                    10'(fold(u1_window, history_length(t + 1), 10)));
        end

      // Steal count
      threshold = (queue_size > 8) ? 2 : 4;

      // Apply drains and U5 writes
      for (int t = 0; t < N; t++) begin
        keep_drained = 1'b0;
        if (drain_entry[t] >= 0) begin
          bank[t][buffer_side[t][drain_entry[t]]][buffer_index[t][drain_entry[t]]] =
            buffer_word[t][drain_entry[t]];
          write_count = write_count + 1;
        end
        if (u5_valid && !stall && u5_changed[t] && u5_match[t] >= 0) begin
          buffer_word[t][u5_match[t]] = u5_new[t];
          if (u5_match[t] == drain_entry[t])
            keep_drained = 1'b1;
        end
        if (drain_entry[t] >= 0 && !keep_drained) begin
          for (int e = 0; e < 3; e++)
            if (e >= drain_entry[t]) begin
              buffer_side[t][e] = buffer_side[t][e + 1];
              buffer_index[t][e] = buffer_index[t][e + 1];
              buffer_word[t][e] = buffer_word[t][e + 1];
            end
          buffer_size[t] = buffer_size[t] - 1;
        end
        if (u5_valid && !stall && u5_changed[t] && u5_match[t] < 0) begin
          buffer_side[t][buffer_size[t]] = u5_side;
          buffer_index[t][buffer_size[t]] = u5_index[t];
          buffer_word[t][buffer_size[t]] = u5_new[t];
          buffer_size[t] = buffer_size[t] + 1;
        end
      end

      // Advance U3 to U5
      if (!stall) begin
        u5_valid = u4_valid;
        u5_side = u4_data[1];
        for (int t = 0; t < N; t++) begin
          u5_index[t] = u4_index[t];
          u5_old[t] = u4_word[t];
          u5_new[t] = u4_leaves ? decision_word[t] : u4_word[t];
        end
        u4_valid = u3_valid;
        u4_data = u3_data;
        for (int t = 0; t < N; t++) begin
          u4_index[t] = u3_index[t];
          u4_tag[t] = u3_tag[t];
          u4_word[t] = u3_word[t];
        end
        u3_valid = issue;
        u3_data = u2_data;
        for (int t = 0; t < N; t++) begin
          u3_index[t] = u2_index[t];
          u3_tag[t] = u2_tag[t];
          u3_word[t] = issue_word[t];
        end
      end
      if (u4_leaves)
        update_count = update_count + 1;
      if (stall)
        stall_count = stall_count + 1;
      aging_count = aging_count_next;
      lfsr = lfsr_next;

      // Advance U0 to U2
      if (u2_free) begin
        u2_valid = u1_valid;
        u2_data = u1_data;
        if (u1_moves)
          for (int t = 0; t < N; t++) begin
            u2_index[t] = u1_index_next[t];
            u2_tag[t] = u1_tag_next[t];
          end
      end
      // Rotate the ring as it stands at the start of the cycle, so a push in
      // the same cycle is not seen by the update.
      if (u1_free) begin
        u1_valid = queue_size > 0 && !queue[0][0];
        u1_data = queue[0];
        if (u1_valid)
          u1_window = history_at(ring, queue[0][49:41]);
      end

      // Apply a configuration
      if (config_applied) begin
        enable = N'(queue[0][12:1]);
        aging_period = queue[0][20:13];
        aging_count = '0;
        config_count = config_count + 1;
      end

      // Update the queue
      if (queue_size > 0 && !queue[0][0])
        head_measured = 1'b1;
      if (u0_leaves) begin
        for (int e = 0; e < 15; e++)
          queue[e] = queue[e + 1];
        queue_size = queue_size - 1;
        head_measured = 1'b0;
      end
      if (input_valid) begin
        if (queue_size == 16)
          $error("tage_model: update queue overflow");
        else begin
          queue[queue_size] = input_data;
          queue_size = queue_size + 1;
        end
      end

      // Update the history
      if (look_valid) begin
        ring[head] = look_taken;
        head = head + 9'd1;
        window = next_window;
        for (int t = 0; t < N; t++) begin
          fold_index[t] = next_fold_index[t];
          fold_tag[t] = next_fold_tag[t];
          fold_tag2[t] = next_fold_tag2[t];
        end
      end else if (redirect_valid) begin
        head = redirect_ptr;
        window = history_at(ring, redirect_ptr);
        for (int t = 0; t < N; t++) begin
          fold_index[t] = 8'(fold(window, history_length(t + 1), 8));
          fold_tag[t] = fold(window, history_length(t + 1), 11);
          fold_tag2[t] = 10'(fold(window, history_length(t + 1), 10));
        end
      end

      // Check the folds against the window
      for (int t = 0; t < N; t++)
        if (fold_index[t] != 8'(fold(window, history_length(t + 1), 8)) ||
            fold_tag[t] != fold(window, history_length(t + 1), 11) ||
            fold_tag2[t] != 10'(fold(window, history_length(t + 1), 10)))
          $error("tage_model: fold of table %0d differs from its window", t + 1);

      // Count steal cycles. Every lookup in L1 in a steal cycle is counted as
      // stolen, whether or not it would have hit.
      if (look_valid && steal)
        stolen_count = stolen_count + 1;
      if (waiting && wait_count + 1 >= threshold && !steal) begin
        steal = 1'b1;
        wait_count = 0;
      end else begin
        steal = 1'b0;
        wait_count = waiting ? wait_count + 1 : 0;
      end

      // Advance the sweep
      sweeping_next = sweeping;
      if (sweeping) begin
        sweep_count = sweep_count + 1;
        if (sweep_count == 256)
          sweeping_next = 1'b0;
      end
      sweeping = sweeping_next;

      // Shift the response pipeline
      for (int p = 3; p > 0; p--) begin
        pipe_valid[p] = pipe_valid[p - 1];
        pipe_pred[p] = pipe_pred[p - 1];
        pipe_ptr[p] = pipe_ptr[p - 1];
      end
      pipe_valid[0] = look_valid;
      pipe_pred[0] = look_valid ? look_pred : '0;
      pipe_ptr[0] = look_valid ? head : '0;

      ready_register = !sweeping && (queue_size + (ready_now ? 1 : 0) <= 15);
    end

    // Load the pin registers
    look_valid = req_valid && !redir_valid && rst_n;
    look_addr = req_addr;
    look_taken = req_taken;
    redirect_valid = redir_valid && rst_n;
    redirect_ptr = redir_ptr;
    input_valid = upd_valid && ready_now;
    input_data = upd_data;
    rst_q = rst_n;

    // Drive the outputs after the edge
    expected_rsp_valid <= pipe_valid[3];
    expected_rsp_pred <= pipe_valid[3] ? pipe_pred[3] : '0;
    expected_rsp_ptr <= pipe_valid[3] ? pipe_ptr[3] : '0;
    queue_count <= queue_size;
    ready_output <= ready_register;
    stolen_lookups <= stolen_count;
    updates_done <= update_count;
    configs_done <= config_count;
    max_u0_distance <= distance_max;
    last_u0_distance <= distance_last;
    stall_cycles <= stall_count;
    writes_done <= write_count;
  end

endmodule
