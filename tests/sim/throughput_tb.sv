// Update throughput testbench
`timescale 1ns/1ps

module throughput_tb #(
  parameter int TABLES = 8
);

  localparam real PERIOD_NS = 1.176;
  localparam int RESPONSE_CYCLES = 5;
  localparam int RETIRE_CYCLES = 6;
  localparam int SWEEP_CYCLES = tage_pkg::SWEEP_CYCLES;
  localparam int UPDATE_AGE_LIMIT = 64;
  localparam int RECORDS = 1024;
  localparam int RESET_CYCLES = 4;
  localparam int WARMUP_CYCLES = 1000;
  localparam int TRAINING_CYCLES = 4000;
  localparam int RANDOM_WINDOW = 10000;
  localparam int LOOP_WINDOW = 6000;
  localparam int OFFER_SPACING = 3;
  localparam int PROGRESS_CYCLES = 2000;
  localparam int PRINT_LIMIT = 8;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam int MODE_SKEWED = 0;
  localparam int MODE_LOOP = 1;
  localparam int MODE_PACED = 2;

  // Ports
  logic clk;
  logic rst_n;
  logic upd_valid;
  logic [71:0] upd_data;
  wire upd_ready;
  logic req_valid;
  logic [39:0] req_addr;
  logic req_taken;
  logic redir_valid;
  logic [8:0] redir_ptr;
  wire rsp_valid;
  wire [47:0] rsp_pred;
  wire [8:0] rsp_ptr;
  wire [31:0] scan_out;

  // Model outputs
  wire expected_upd_ready;
  wire expected_rsp_valid;
  wire [47:0] expected_rsp_pred;
  wire [8:0] expected_rsp_ptr;
  int stolen_lookups;
  int updates_done;
  int configs_done;
  int max_u0_distance;
  int last_u0_distance;
  int stall_cycles;
  int queue_count;
  int writes_done;

  tage #(.NUM_TABLES(TABLES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .upd_ready   (upd_ready),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_taken   (req_taken),
    .redir_valid (redir_valid),
    .redir_ptr   (redir_ptr),
    .rsp_valid   (rsp_valid),
    .rsp_pred    (rsp_pred),
    .rsp_ptr     (rsp_ptr)
  );

  tage_model #(.NUM_TABLES(TABLES)) model (
    .clk                (clk),
    .rst_n              (rst_n),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .req_valid          (req_valid),
    .req_addr           (req_addr),
    .req_taken          (req_taken),
    .redir_valid        (redir_valid),
    .redir_ptr          (redir_ptr),
    .expected_upd_ready (expected_upd_ready),
    .expected_rsp_valid (expected_rsp_valid),
    .expected_rsp_pred  (expected_rsp_pred),
    .expected_rsp_ptr   (expected_rsp_ptr),
    .stolen_lookups     (stolen_lookups),
    .updates_done       (updates_done),
    .configs_done       (configs_done),
    .max_u0_distance    (max_u0_distance),
    .last_u0_distance   (last_u0_distance),
    .stall_cycles       (stall_cycles),
    .queue_count        (queue_count),
    .writes_done        (writes_done)
  );

  // Run state
  string case_name;
  string label;
  int seed;
  int mode;
  int side_zero_pct;
  int loop_length;
  int cycle;
  int reset_left;
  int low_cycles;
  logic checking;
  int release_cycle;
  int sweep_end_cycle;
  int mismatches;
  int errors;

  // Looked-up blocks
  logic [8:0] bench_head;
  int lookup_total;
  int pending [$];
  logic [39:0] block_addr [RECORDS];
  logic [8:0] block_ptr [RECORDS];
  int block_cycle [RECORDS];
  logic [47:0] block_pred [RECORDS];
  logic block_answered [RECORDS];
  logic [3:0] block_direction [RECORDS];
  logic [3:0] block_base [RECORDS];

  // Loop program
  logic [39:0] loop_addr [8];
  logic loop_taken [8];
  logic [3:0] loop_direction [8];
  logic [3:0] loop_base [8];
  int loop_position;

  // Update offer
  int offer_start_cycle;
  int next_block;
  logic offering;
  logic [71:0] offer_packet;
  int offer_cycle;
  int packets_taken;
  int dropped;
  int offer_hit_mispredicts;

  // Measurement window
  logic measuring;
  int window_start;
  int window_cycles;
  int window_taken;
  int window_lookups;
  int window_stolen;
  int window_dropped;
  int window_mispredicted;
  int window_hit_mispredicted;
  int window_writes;
  int window_stalls;
  int offer_idle_cycles;
  int engine_idle_cycles;
  int no_hit_responses;
  int window_responses;
  int max_queue;

  logic [31:0] random_state;
  logic started = 1'b0;
  event cycle_done;

  // Clock
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Random numbers
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] word;
    word = random_word();
    return int'(word % 32'(limit));
  endfunction

  function automatic logic [39:0] random_address(input int zero_pct);
    logic [31:0] high;
    logic [31:0] low;
    high = random_word();
    low = random_word();
    low[0] = (random_below(100) < zero_pct) ? 1'b0 : 1'b1;
    return {high[7:0], low};
  endfunction

  // Packets
  function automatic logic [71:0] update_packet(input logic [39:0] addr, input logic [8:0] ptr,
                                                input logic [3:0] cond, input logic [3:0] taken,
                                                input logic [3:0] mispredict, input logic [3:0] base);
    logic [71:0] packet;
    packet = '0;
    packet[40:1] = addr;
    packet[49:41] = ptr;
    for (int s = 0; s < 4; s++) begin
      packet[50 + 4 * s +: 4] = {base[s], mispredict[s], taken[s], cond[s]};
    end
    return packet;
  endfunction

  function automatic logic [3:0] provider_of(input logic [47:0] pred, input int slot);
    return pred[12 * slot + 2 +: 4];
  endfunction

  // Final direction of each slot, the provider's or the base
  function automatic logic [3:0] final_direction(input logic [47:0] pred, input logic [3:0] base);
    logic [3:0] direction;
    for (int s = 0; s < 4; s++) begin
      direction[s] = (provider_of(pred, s) != 4'd0) ? pred[12 * s] : base[s];
    end
    return direction;
  endfunction

  function automatic logic [71:0] block_update(input int number);
    int index;
    logic [3:0] taken;
    logic [3:0] mispredict;
    logic [3:0] base;
    index = number % RECORDS;
    offer_hit_mispredicts = 0;
    case (mode)
      MODE_LOOP: begin
        taken = block_direction[index];
        base = block_base[index];
        mispredict = final_direction(block_pred[index], base) ^ taken;
      end
      MODE_PACED: begin
        taken = 4'(random_word());
        base = 4'(random_word());
        mispredict = 4'hF;
      end
      default: begin
        taken = 4'(random_word());
        base = 4'(random_word());
        mispredict = 4'(random_word());
      end
    endcase
    for (int s = 0; s < 4; s++) begin
      if (mispredict[s] && provider_of(block_pred[index], s) != 4'd0) offer_hit_mispredicts++;
    end
    return update_packet(block_addr[index], block_ptr[index], 4'hF, taken, mispredict, base);
  endfunction

  // Oldest retired block within the age limit
  // Blocks past the limit are dropped on the way, and those looked up before the
  // first cycle after reset are skipped because their history was cleared.
  function automatic int oldest_retired();
    int index;
    while (next_block < lookup_total) begin
      index = next_block % RECORDS;
      if (block_cycle[index] <= release_cycle) begin
        next_block++;
      end else if (lookup_total - next_block > UPDATE_AGE_LIMIT) begin
        dropped++;
        next_block++;
      end else if (block_answered[index] && cycle - block_cycle[index] >= RETIRE_CYCLES) begin
        return next_block;
      end else begin
        return -1;
      end
    end
    return -1;
  endfunction

  // Errors
  task automatic check_failed(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) $display("ERROR cycle %0d (%s): %s", cycle, label, message);
  endtask

  // Drive one cycle
  task automatic drive();
    int number;

    rst_n = (reset_left > 0) ? 1'b0 : 1'b1;
    if (reset_left > 0) reset_left--;

    // Choose the lookup
    redir_valid = 1'b0;
    redir_ptr = '0;
    req_valid = rst_n;
    case (mode)
      MODE_LOOP: begin
        req_addr = loop_addr[loop_position];
        req_taken = loop_taken[loop_position];
      end
      default: begin
        req_addr = random_address(side_zero_pct);
        req_taken = 1'(random_word());
      end
    endcase

    // Offer the next packet
    // The balanced case offers a packet once the one before it is taken and at least
    // 3 cycles after that one was first offered, so a late packet brings no burst.
    if (!offering && rst_n && checking && cycle >= offer_start_cycle &&
        (mode != MODE_PACED || cycle >= offer_cycle + OFFER_SPACING)) begin
      number = oldest_retired();
      if (number >= 0) begin
        offer_packet = block_update(number);
        next_block = number + 1;
        offering = 1'b1;
        offer_cycle = cycle;
      end
    end
    upd_valid = offering;
    upd_data = offering ? offer_packet : '0;
  endtask

  // Compare with the model
  task automatic compare_with_model();
    if (upd_ready !== expected_upd_ready || rsp_valid !== expected_rsp_valid ||
        rsp_pred !== expected_rsp_pred || rsp_ptr !== expected_rsp_ptr) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT) begin
        $display("MISMATCH cycle %0d (%s): upd_ready %b expected %b, rsp_valid %b expected %b, rsp_ptr %0d expected %0d, rsp_pred %h expected %h",
                 cycle, label, upd_ready, expected_upd_ready, rsp_valid, expected_rsp_valid,
                 rsp_ptr, expected_rsp_ptr, rsp_pred, expected_rsp_pred);
      end
    end
  endtask

  // Observe one cycle
  task automatic sample();
    int number;
    int index;

    if (checking) compare_with_model();

    // Reset
    if (rst_n !== 1'b1) begin
      low_cycles++;
      bench_head = '0;
    end else if (low_cycles > 0) begin
      low_cycles = 0;
      release_cycle = cycle;
      sweep_end_cycle = cycle + SWEEP_CYCLES;
      offer_start_cycle = sweep_end_cycle + 1;
      checking = 1'b1;
      $display("cycle %0d: reset released, sweep until cycle %0d", cycle, sweep_end_cycle);
    end

    // Update handshake
    if (rst_n === 1'b1 && upd_valid && upd_ready === 1'b1) begin
      packets_taken++;
      offering = 1'b0;
      if (measuring) begin
        window_taken++;
        for (int s = 0; s < 4; s++) begin
          if (offer_packet[52 + 4 * s]) window_mispredicted++;
        end
        window_hit_mispredicted += offer_hit_mispredicts;
      end
    end
    if (measuring) begin
      if (!upd_valid) offer_idle_cycles++;
      if (queue_count == 0) engine_idle_cycles++;
      if (queue_count > max_queue) max_queue = queue_count;
    end

    // Responses
    if (checking && rsp_valid === 1'b1) begin
      if (pending.size() == 0) begin
        check_failed("response with no request outstanding");
      end else begin
        number = pending.pop_front();
        index = number % RECORDS;
        if (cycle - block_cycle[index] != RESPONSE_CYCLES) begin
          check_failed($sformatf("response to the request of cycle %0d after %0d cycles",
                                 block_cycle[index], cycle - block_cycle[index]));
        end
        if (rsp_ptr !== block_ptr[index]) begin
          check_failed($sformatf("rsp_ptr %0d, expected %0d", rsp_ptr, block_ptr[index]));
        end
        block_pred[index] = rsp_pred;
        block_answered[index] = 1'b1;
        if (measuring) begin
          window_responses++;
          if (provider_of(rsp_pred, 0) == 4'd0 && provider_of(rsp_pred, 1) == 4'd0 &&
              provider_of(rsp_pred, 2) == 4'd0 && provider_of(rsp_pred, 3) == 4'd0) begin
            no_hit_responses++;
          end
        end
      end
    end

    // Lookup taken
    if (rst_n === 1'b1 && req_valid && !redir_valid) begin
      bench_head = bench_head + 9'd1;
      index = lookup_total % RECORDS;
      block_addr[index] = req_addr;
      block_ptr[index] = bench_head;
      block_cycle[index] = cycle;
      block_pred[index] = '0;
      block_answered[index] = 1'b0;
      if (mode == MODE_LOOP) begin
        block_direction[index] = loop_direction[loop_position];
        block_base[index] = loop_base[loop_position];
        loop_position = (loop_position + 1) % loop_length;
      end
      pending.push_back(lookup_total);
      lookup_total++;
    end

    if (cycle % PROGRESS_CYCLES == 0 && cycle > 0) begin
      $display("cycle %0d: %0d lookups, %0d packets taken, %0d dropped, queue %0d, %0d stolen lookups, %0d stall cycles, %0d mismatches",
               cycle, lookup_total, packets_taken, dropped, queue_count, stolen_lookups, stall_cycles, mismatches);
    end
  endtask

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  // Measurement window
  task automatic measure(input int count);
    int stolen_before;
    int dropped_before;
    int writes_before;
    int stalls_before;
    int lookups_before;

    $display("cycle %0d: measuring %0d cycles", cycle, count);
    stolen_before = stolen_lookups;
    dropped_before = dropped;
    writes_before = writes_done;
    stalls_before = stall_cycles;
    lookups_before = lookup_total;
    window_start = cycle;
    measuring = 1'b1;
    run_cycles(count);
    measuring = 1'b0;
    window_cycles = cycle - window_start;
    window_lookups = lookup_total - lookups_before;
    window_stolen = stolen_lookups - stolen_before;
    window_dropped = dropped - dropped_before;
    window_writes = writes_done - writes_before;
    window_stalls = stall_cycles - stalls_before;
  endtask

  task automatic report();
    real interval;
    real stolen_pct;
    real no_hit_pct;

    interval = (window_taken > 0) ? real'(window_cycles) / real'(window_taken) : 0.0;
    stolen_pct = (window_lookups > 0) ? 100.0 * real'(window_stolen) / real'(window_lookups) : 0.0;
    no_hit_pct = (window_responses > 0) ? 100.0 * real'(no_hit_responses) / real'(window_responses) : 0.0;
    if (window_taken == 0) check_failed("no packet was taken in the measurement window");

    $display("%s: %0d packets in %0d cycles, %.3f cycles each, %0d of %0d lookups in steal cycles (%.2f%%)",
             label, window_taken, window_cycles, interval, window_stolen, window_lookups, stolen_pct);
    $display("%s: %0d packets dropped, %0d mispredicted slots taken (%0d with a tagged provider), %0d bank writes, %0d stall cycles, %.2f%% of responses with no tagged hit",
             label, window_dropped, window_mispredicted, window_hit_mispredicted, window_writes, window_stalls, no_hit_pct);
    $display("%s: engine queue empty in %0d cycles, at most %0d packets, u0 distance at most %0d lookups",
             label, engine_idle_cycles, max_queue, max_u0_distance);
    if (offer_idle_cycles > 0) begin
      $display("%s: the offer queue ran empty in %0d cycles of the window, so the interval shows the offered rate",
               label, offer_idle_cycles);
    end

    $display("FIGURE update_interval_cycles_%s %.3f", label, interval);
    $display("FIGURE stolen_lookup_pct_%s %.2f", label, stolen_pct);
    $display("FIGURE packets_dropped_%s %0d", label, window_dropped);
    $display("FIGURE window_cycles_%s %0d", label, window_cycles);
    $display("FIGURE packets_taken_%s %0d", label, window_taken);
    $display("FIGURE stolen_lookups_%s %0d", label, window_stolen);
    $display("FIGURE offer_idle_cycles_%s %0d", label, offer_idle_cycles);
    $display("FIGURE mispredicted_slots_%s %0d", label, window_mispredicted);
    $display("FIGURE mispredicted_hit_slots_%s %0d", label, window_hit_mispredicted);
    $display("FIGURE no_hit_response_pct_%s %.2f", label, no_hit_pct);
  endtask

  // Choose the case
  function automatic logic set_case(input string name);
    int value;
    if (name.len() > 4 && name.substr(0, 3) == "side") begin
      value = name.substr(4, name.len() - 1).atoi();
      if (value < 0 || value > 100) return 1'b0;
      mode = MODE_SKEWED;
      side_zero_pct = value;
      return 1'b1;
    end
    if (name.len() == 5 && name.substr(0, 3) == "loop") begin
      value = name.substr(4, 4).atoi();
      if (value < 1 || value > 8) return 1'b0;
      mode = MODE_LOOP;
      loop_length = value;
      return 1'b1;
    end
    if (name == "balanced") begin
      mode = MODE_PACED;
      side_zero_pct = 50;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Build the loop from the seed
  // Every block is on side 0 and every slot is conditional, with a fixed direction
  // and a fixed base bit, so an untrained slot mispredicts where the two differ.
  task automatic set_loop();
    logic [31:0] word;
    for (int i = 0; i < 8; i++) begin
      word = random_word();
      loop_addr[i] = {8'd0, word[31:1], 1'b0};
      loop_taken[i] = 1'(random_word());
      loop_direction[i] = 4'(random_word());
      loop_base[i] = 4'(random_word());
    end
    loop_position = 0;
  endtask

  // Drive and observe every cycle
  initial begin
    wait (started);
    @(posedge clk);
    #(PERIOD_NS * 0.25);
    forever begin
      drive();
      #(PERIOD_NS * 0.5);
      sample();
      cycle++;
      -> cycle_done;
      @(posedge clk);
      #(PERIOD_NS * 0.25);
    end
  end

  // Main sequence
  initial begin
    case_name = "side100";
    void'($value$plusargs("case=%s", case_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == '0) random_state = 32'h1;
    label = $sformatf("%s_t%0d", case_name, TABLES);

    // Clear the bench state
    cycle = 0;
    reset_left = RESET_CYCLES;
    low_cycles = 0;
    checking = 1'b0;
    release_cycle = 32'h3FFF_FFFF;
    sweep_end_cycle = 32'h3FFF_FFFF;
    offer_start_cycle = 32'h3FFF_FFFF;
    mismatches = 0;
    errors = 0;
    bench_head = '0;
    lookup_total = 0;
    for (int i = 0; i < RECORDS; i++) begin
      block_addr[i] = '0;
      block_ptr[i] = '0;
      block_cycle[i] = 0;
      block_pred[i] = '0;
      block_answered[i] = 1'b0;
      block_direction[i] = '0;
      block_base[i] = '0;
    end
    mode = MODE_SKEWED;
    side_zero_pct = 100;
    loop_length = 1;
    next_block = 0;
    offering = 1'b0;
    offer_packet = '0;
    offer_cycle = -OFFER_SPACING;
    packets_taken = 0;
    dropped = 0;
    measuring = 1'b0;
    window_taken = 0;
    window_mispredicted = 0;
    window_hit_mispredicted = 0;
    offer_hit_mispredicts = 0;
    offer_idle_cycles = 0;
    engine_idle_cycles = 0;
    no_hit_responses = 0;
    window_responses = 0;
    max_queue = 0;

    rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_data = '0;
    req_valid = 1'b0;
    req_addr = '0;
    req_taken = 1'b0;
    redir_valid = 1'b0;
    redir_ptr = '0;

    $display("throughput case %s, %0d tables, seed %0d", case_name, TABLES, seed);
    if (!set_case(case_name)) begin
      $display("ERROR: unknown case %s", case_name);
      $display("RUN FAIL");
      $finish;
    end
    set_loop();
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * PERIOD_NS);
        $display("watchdog: no result after %0d cycles", WATCHDOG_CYCLES);
        $display("RUN FAIL");
        $finish;
      end
    join_none

    // Reset, sweep, then warm up or train
    started = 1'b1;
    while (checking !== 1'b1 || cycle <= sweep_end_cycle) step();
    $display("cycle %0d: sweep done, %0d lookups", cycle, lookup_total);
    if (mode == MODE_LOOP) begin
      run_cycles(TRAINING_CYCLES);
      $display("cycle %0d: loop of %0d trained, %0d packets taken, %0d writes", cycle, loop_length,
               packets_taken, writes_done);
      measure(LOOP_WINDOW);
    end else begin
      run_cycles(WARMUP_CYCLES);
      measure(RANDOM_WINDOW);
    end

    report();
    $display("RUN COMPLETE %0d mismatches, %0d errors", mismatches, errors);
    if (mismatches == 0 && errors == 0) $display("RUN PASS");
    else $display("RUN FAIL");
    $finish;
  end

endmodule
