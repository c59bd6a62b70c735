// Vulpecula-TAGE testbench
`timescale 1ns/1ps

module tage_tb;

  localparam int TABLES = tage_pkg::DEFAULT_NUM_TABLES;
  localparam int WINDOW_BITS = tage_pkg::WINDOW_BITS;
  localparam int RESPONSE_CYCLES = 5;
  localparam int SWEEP_CYCLES = tage_pkg::SWEEP_CYCLES;
  localparam int UPDATE_AGE_LIMIT = 64;
  localparam int REDIRECT_WINDOW = 24;
  localparam int OFFER_LIMIT = 174;
  localparam int DISTANCE_LIMIT = 256;
  localparam int RECORDS = 1024;
  localparam int POOL_SIZE = 96;
  localparam int PRINT_LIMIT = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_PROGRAM = 1;
  localparam int SOURCE_POOL = 2;
  localparam int SOURCE_SIDE = 3;

  localparam logic [11:0] ALL_TABLES = 12'hFFF;
  localparam logic [7:0] AGING_RESET = tage_pkg::AGING_PERIOD_RESET;

  // Fetch stream position
  typedef struct packed {
    logic [7:0]  loop_index;
    logic [31:0] position;
    logic [31:0] iteration;
    logic [39:0] previous_addr;
    logic        previous_valid;
  } stream_t;

  // Looked-up block
  typedef struct packed {
    logic [39:0] addr;
    logic [31:0] number;
    logic [31:0] request_cycle;
    logic [15:0] epoch;
    logic [8:0]  ptr;
    logic [47:0] pred;
    logic        answered;
    logic        squashed;
    logic        sent;
    logic        from_stream;
    logic [3:0]  cond;
    logic [3:0]  taken;
    stream_t     after;
  } block_t;

  // Ports
  real period_ns;
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [31:0] scan_in;
  wire [31:0] scan_out;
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

  tage dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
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

  tage_model model (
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
  string test_name;
  int seed;
  int cycle;
  int epoch;
  logic checking;
  int errors;
  int mismatches;
  int low_cycles;
  int release_cycle;
  int sweep_end_cycle;
  int reset_left;

  // Lookup state
  logic [8:0] bench_head;
  int lookup_total;
  int pending_number [$];
  int pending_cycle [$];
  int max_latency;
  int responses;
  int hit_responses;
  int redirects;
  int back_to_back_redirects;
  int dropped_requests;
  logic redirect_last_cycle;
  block_t blocks [RECORDS];
  int visits [4096];
  logic [3:0] base_table [1024];
  logic [39:0] pool [POOL_SIZE];

  // Stream program
  logic [39:0] loop_base [8];
  int loop_length [8];
  int loop_stride [8];
  int loop_iterations [8];
  int loop_count;
  stream_t stream_state;

  // Traffic settings
  int source;
  logic source_side;
  int lookup_permille;
  int redirect_permille;
  int back_to_back_permille;
  int drop_permille;
  logic update_auto;
  int update_permille;
  int config_permille;
  logic force_mispredict;
  logic expect_hits;

  // Directed cycle plan
  logic plan_valid;
  logic plan_req_valid;
  logic [39:0] plan_req_addr;
  logic plan_req_taken;
  logic plan_redir_valid;
  logic [8:0] plan_redir_ptr;
  int plan_target;

  // What the current cycle drives
  int driven_target;
  logic driven_from_stream;
  stream_t driven_after;
  logic second_redirect;

  // Update offer
  logic [71:0] send_queue [$];
  logic offering;
  logic offer_config;
  logic [71:0] offer_packet;
  int offer_cycle;
  logic offer_reported;
  logic withdraw_update;
  int packets_taken;
  int updates_taken;
  int configs_taken;
  int taken_since_reset;
  int done_at_release;
  int backpressure_cycles;
  int max_queue;

  // Update interval window
  logic measuring;
  int window_start;
  int window_taken;
  int window_stolen;
  int window_empty;
  real interval;

  logic [31:0] random_state;
  logic started = 1'b0;
  event cycle_done;

  // Clock
  initial begin
    clk = 1'b0;
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // History distance bound
  property u0_distance_bound;
    @(posedge clk) disable iff (!checking) max_u0_distance <= DISTANCE_LIMIT;
  endproperty

  assert property (u0_distance_bound)
    else $error("model max_u0_distance %0d exceeds %0d in cycle %0d", max_u0_distance, DISTANCE_LIMIT, cycle);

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

  function automatic logic chance(input int permille);
    return random_below(1000) < permille;
  endfunction

  function automatic logic [39:0] random_address();
    logic [31:0] high;
    logic [31:0] low;
    high = random_word();
    low = random_word();
    return {high[7:0], low};
  endfunction

  // Branch pattern of a block
  function automatic logic [31:0] mix(input logic [39:0] value);
    logic [31:0] hash;
    hash = value[31:0] ^ {24'd0, value[39:32]};
    hash = hash * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EBCA77;
    return hash ^ (hash >> 13);
  endfunction

  function automatic logic [3:0] branch_slots(input logic [39:0] addr);
    logic [31:0] hash;
    hash = mix(addr);
    return (hash[3:0] == 4'd0) ? 4'b0001 : hash[3:0];
  endfunction

  function automatic logic branch_outcome(input logic [39:0] addr, input int slot, input int visit);
    logic [31:0] hash;
    hash = mix(addr ^ (40'(slot + 1) << 24));
    case (hash[6:4])
      3'd0, 3'd1: return 1'b1;
      3'd2: return 1'b0;
      3'd3: return visit[0];
      3'd4: return (visit % 3) != 2;
      3'd5: return (visit % 4) == 0;
      3'd6: return (visit % 8) != 7;
      default: return hash[8] ^ visit[1];
    endcase
  endfunction

  // Packets
  function automatic logic [71:0] block_packet(input int number, input logic [3:0] taken,
                                               input logic [3:0] mispredict, input logic [3:0] base);
    return update_packet(blocks[number % RECORDS].addr, blocks[number % RECORDS].ptr, 4'hF, taken, mispredict, base);
  endfunction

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

  function automatic logic [71:0] config_packet(input logic [11:0] enable, input logic [7:0] aging);
    logic [71:0] packet;
    packet = '0;
    packet[0] = 1'b1;
    packet[12:1] = enable;
    packet[20:13] = aging;
    return packet;
  endfunction

  function automatic logic [71:0] random_config();
    logic [11:0] enable;
    logic [7:0] aging;
    case (random_below(6))
      0: enable = 12'h000;
      1, 2: enable = 12'(random_word());
      default: enable = ALL_TABLES;
    endcase
    case (random_below(5))
      0: aging = 8'd0;
      1: aging = 8'd1;
      2: aging = 8'(random_word());
      default: aging = AGING_RESET;
    endcase
    return config_packet(enable, aging);
  endfunction

  // Response fields
  function automatic logic [3:0] provider_of(input logic [47:0] pred, input int slot);
    return pred[12 * slot + 2 +: 4];
  endfunction

  function automatic logic [3:0] alternate_of(input logic [47:0] pred, input int slot);
    return pred[12 * slot + 6 +: 4];
  endfunction

  // Errors
  task automatic check_failed(input string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR cycle %0d (%s): %s", cycle, test_name, message);
    end
  endtask

  task automatic finish_bench();
    $display("summary: %0d cycles, %0d lookups, %0d responses (%0d with a tagged hit), %0d redirects, %0d packets taken (%0d updates, %0d configurations)",
             cycle, lookup_total, responses, hit_responses, redirects, packets_taken, updates_taken, configs_taken);
    $display("model: %0d stolen lookups, %0d updates, %0d configurations, %0d stall cycles, %0d writes, u0 distance max %0d",
             stolen_lookups, updates_done, configs_done, stall_cycles, writes_done, max_u0_distance);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    if (responses == 0 || (expect_hits && hit_responses == 0)) begin
      check_failed("no response, or no tagged hit, was seen");
    end
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d model mismatches, %0d check errors", mismatches, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Program streams
  task automatic set_single_loop(input logic [39:0] base, input int length, input int stride);
    loop_count = 1;
    loop_base[0] = base;
    loop_length[0] = length;
    loop_stride[0] = stride;
    loop_iterations[0] = 32'h3FFF_FFFF;
    stream_state = '0;
  endtask

  task automatic set_program();
    loop_count = 6;
    loop_base[0] = 40'h0_1000; loop_length[0] = 5;  loop_stride[0] = 1; loop_iterations[0] = 9;
    loop_base[1] = 40'h0_2400; loop_length[1] = 3;  loop_stride[1] = 2; loop_iterations[1] = 12;
    loop_base[2] = 40'h0_3801; loop_length[2] = 1;  loop_stride[2] = 1; loop_iterations[2] = 17;
    loop_base[3] = 40'h1_5000; loop_length[3] = 12; loop_stride[3] = 1; loop_iterations[3] = 4;
    loop_base[4] = 40'h0_6003; loop_length[4] = 4;  loop_stride[4] = 2; loop_iterations[4] = 7;
    loop_base[5] = 40'h2_7A10; loop_length[5] = 2;  loop_stride[5] = 1; loop_iterations[5] = 21;
    stream_state = '0;
  endtask

  function automatic void stream_next(input stream_t state, output logic [39:0] addr,
                                      output logic taken, output stream_t next);
    int index;
    index = int'(state.loop_index);
    addr = loop_base[index] + 40'(state.position) * 40'(loop_stride[index]);
    taken = state.previous_valid && (addr != state.previous_addr + 40'd1);
    next = state;
    next.previous_addr = addr;
    next.previous_valid = 1'b1;
    next.position = state.position + 1;
    if (int'(next.position) >= loop_length[index]) begin
      next.position = '0;
      next.iteration = state.iteration + 1;
      if (int'(next.iteration) >= loop_iterations[index]) begin
        next.iteration = '0;
        next.loop_index = 8'((index + 1) % loop_count);
      end
    end
  endfunction

  // Redirect target among recent blocks
  function automatic int redirect_target(input int window);
    int number;
    int index;
    for (int attempt = 0; attempt < 8; attempt++) begin
      number = lookup_total - 1 - random_below(window);
      if (number < 0) continue;
      index = number % RECORDS;
      if (blocks[index].epoch == 16'(epoch) && !blocks[index].squashed) return number;
    end
    return -1;
  endfunction

  // Oldest retired block that may still be updated
  // A block is retired once it is older than every redirect target, because an update
  // that a later redirect squashes would reach U0 with a pointer ahead of the head.
  function automatic int oldest_eligible();
    int first;
    int index;
    first = lookup_total - UPDATE_AGE_LIMIT;
    if (first < 0) first = 0;
    for (int number = first; number < lookup_total - REDIRECT_WINDOW; number++) begin
      index = number % RECORDS;
      if (blocks[index].epoch != 16'(epoch) || blocks[index].squashed || blocks[index].sent) continue;
      if (!blocks[index].answered) break;
      return number;
    end
    return -1;
  endfunction

  function automatic logic [71:0] block_update(input int number);
    int index;
    logic [3:0] base;
    logic [3:0] final_direction;
    logic [3:0] mispredict;
    logic [11:0] fields;
    index = number % RECORDS;
    base = base_table[blocks[index].addr[9:0]];
    for (int s = 0; s < 4; s++) begin
      fields = blocks[index].pred[12 * s +: 12];
      final_direction[s] = (fields[5:2] != 4'd0) ? fields[0] : base[s];
    end
    mispredict = blocks[index].cond & (final_direction ^ blocks[index].taken);
    if (force_mispredict) mispredict = blocks[index].cond;
    base_table[blocks[index].addr[9:0]] = (base & ~blocks[index].cond) | (blocks[index].taken & blocks[index].cond);
    blocks[index].sent = 1'b1;
    return update_packet(blocks[index].addr, blocks[index].ptr, blocks[index].cond,
                         blocks[index].taken, mispredict, base);
  endfunction

  // Drive one cycle
  task automatic drive();
    logic [39:0] addr;
    logic taken;
    stream_t after;
    int number;

    rst_n = (reset_left > 0) ? 1'b0 : 1'b1;
    if (reset_left > 0) reset_left--;

    // Start a new epoch as soon as rst_n falls. A block looked up before the reset must
    // not be offered in the release cycle, because its pointer is ahead of the cleared head.
    if (!rst_n && low_cycles == 0) epoch++;

    // Choose the lookup or redirect
    req_valid = 1'b0;
    req_addr = random_address();
    req_taken = 1'(random_word());
    redir_valid = 1'b0;
    redir_ptr = 9'(random_word());
    driven_target = -1;
    driven_from_stream = 1'b0;
    driven_after = stream_state;
    if (plan_valid) begin
      plan_valid = 1'b0;
      req_valid = plan_req_valid;
      req_addr = plan_req_addr;
      req_taken = plan_req_taken;
      redir_valid = plan_redir_valid;
      redir_ptr = plan_redir_ptr;
      driven_target = plan_target;
    end else if (source != SOURCE_NONE) begin
      number = -1;
      if (second_redirect) begin
        second_redirect = 1'b0;
        number = redirect_target(REDIRECT_WINDOW);
      end else if (chance(redirect_permille)) begin
        number = redirect_target(REDIRECT_WINDOW);
        second_redirect = chance(back_to_back_permille);
      end
      if (number >= 0) begin
        redir_valid = 1'b1;
        redir_ptr = blocks[number % RECORDS].ptr;
        driven_target = number;
        req_valid = chance(drop_permille);
      end else if (chance(lookup_permille)) begin
        req_valid = 1'b1;
        case (source)
          SOURCE_PROGRAM: begin
            stream_next(stream_state, addr, taken, after);
            req_addr = addr;
            req_taken = taken;
            driven_after = after;
            driven_from_stream = 1'b1;
          end
          SOURCE_SIDE: begin
            req_addr = {pool[random_below(POOL_SIZE)][39:1], source_side};
          end
          default: begin
            req_addr = pool[random_below(POOL_SIZE)];
          end
        endcase
      end
    end

    // Offer an update or configuration packet
    if (withdraw_update && rst_n) begin
      withdraw_update = 1'b0;
      if (offering && !offer_config) offering = 1'b0;
    end
    if (!offering) begin
      if (send_queue.size() > 0) begin
        offer_packet = send_queue.pop_front();
        offering = 1'b1;
      end else if (config_permille > 0 && chance(config_permille)) begin
        offer_packet = random_config();
        offering = 1'b1;
      end else if (update_auto && cycle >= sweep_end_cycle - 20 && chance(update_permille)) begin
        number = oldest_eligible();
        if (number >= 0) begin
          offer_packet = block_update(number);
          offering = 1'b1;
        end
      end
      if (offering) begin
        offer_config = offer_packet[0];
        offer_cycle = cycle;
        offer_reported = 1'b0;
      end
    end
    upd_valid = offering;
    upd_data = offering ? offer_packet : {8'(random_word()), random_word(), random_word()};
  endtask

  // Compare with the model
  task automatic compare_with_model();
    if (upd_ready !== expected_upd_ready || rsp_valid !== expected_rsp_valid ||
        rsp_pred !== expected_rsp_pred || rsp_ptr !== expected_rsp_ptr) begin
      mismatches++;
      if (mismatches <= PRINT_LIMIT) begin
        $display("MISMATCH cycle %0d (%s): upd_ready %b expected %b, rsp_valid %b expected %b, rsp_ptr %0d expected %0d",
                 cycle, test_name, upd_ready, expected_upd_ready, rsp_valid, expected_rsp_valid, rsp_ptr, expected_rsp_ptr);
        for (int s = 0; s < 4; s++) begin
          if (rsp_pred[12 * s +: 12] !== expected_rsp_pred[12 * s +: 12]) begin
            $display("  slot %0d: dir %b weak %b provider %0d alternate %0d alt_dir %b alt_weak %b, expected dir %b weak %b provider %0d alternate %0d alt_dir %b alt_weak %b",
                     s, rsp_pred[12 * s], rsp_pred[12 * s + 1], provider_of(rsp_pred, s), alternate_of(rsp_pred, s),
                     rsp_pred[12 * s + 10], rsp_pred[12 * s + 11],
                     expected_rsp_pred[12 * s], expected_rsp_pred[12 * s + 1], provider_of(expected_rsp_pred, s),
                     alternate_of(expected_rsp_pred, s), expected_rsp_pred[12 * s + 10], expected_rsp_pred[12 * s + 11]);
          end
        end
      end
    end
  endtask

  // Observe one cycle
  task automatic sample();
    int number;
    int request;
    int latency;
    int index;
    int start;

    if (checking) compare_with_model();

    // Reset
    if (rst_n !== 1'b1) begin
      if ((checking || low_cycles > 0) && upd_ready !== 1'b0) begin
        check_failed("upd_ready is high while rst_n is low");
      end
      low_cycles++;
      bench_head = '0;
      while (pending_cycle.size() > 0 && pending_cycle[pending_cycle.size() - 1] >= cycle - 3) begin
        void'(pending_cycle.pop_back());
        void'(pending_number.pop_back());
      end
      if (offering && !offer_config) withdraw_update = 1'b1;
    end else if (low_cycles > 0) begin
      release_cycle = cycle;
      sweep_end_cycle = cycle + SWEEP_CYCLES;
      low_cycles = 0;
      taken_since_reset = 0;
      done_at_release = updates_done + configs_done;
      checking = 1'b1;
      $display("cycle %0d: reset released, sweep until cycle %0d", cycle, sweep_end_cycle);
    end

    // Sweep
    if (checking && rst_n === 1'b1) begin
      if (cycle <= sweep_end_cycle && upd_ready !== 1'b0) begin
        check_failed($sformatf("upd_ready is high in cycle %0d of the sweep", cycle - release_cycle));
      end
      if (cycle == sweep_end_cycle + 1 && upd_ready !== 1'b1) begin
        check_failed("upd_ready is not high in the first cycle after the sweep");
      end
    end

    // Update handshake
    if (rst_n === 1'b1 && upd_valid && upd_ready === 1'b1) begin
      packets_taken++;
      taken_since_reset++;
      if (offer_config) configs_taken++;
      else updates_taken++;
      offering = 1'b0;
    end else if (checking && rst_n === 1'b1 && offering) begin
      start = (offer_cycle > sweep_end_cycle) ? offer_cycle : sweep_end_cycle + 1;
      if (cycle > sweep_end_cycle) backpressure_cycles++;
      if (cycle - start >= OFFER_LIMIT && !offer_reported) begin
        offer_reported = 1'b1;
        check_failed($sformatf("packet offered in cycle %0d not taken after %0d cycles", offer_cycle, cycle - start));
      end
    end
    if (checking && cycle > sweep_end_cycle && queue_count > max_queue) max_queue = queue_count;
    if (measuring && queue_count == 0) window_empty++;

    // Responses
    if (checking) begin
      if (rsp_valid === 1'b1) begin
        if (pending_number.size() == 0) begin
          check_failed("response with no request outstanding");
        end else begin
          number = pending_number.pop_front();
          request = pending_cycle.pop_front();
          index = number % RECORDS;
          latency = cycle - request;
          responses++;
          if (latency > max_latency) max_latency = latency;
          if (latency != RESPONSE_CYCLES) begin
            check_failed($sformatf("response to the request of cycle %0d after %0d cycles", request, latency));
          end
          if (rsp_ptr !== blocks[index].ptr) begin
            check_failed($sformatf("rsp_ptr %0d for the request of cycle %0d, expected %0d", rsp_ptr, request, blocks[index].ptr));
          end
          if (request >= release_cycle && request < release_cycle + SWEEP_CYCLES && rsp_pred !== '0) begin
            check_failed($sformatf("tagged hit for the request of cycle %0d during the sweep", request));
          end
          for (int s = 0; s < 4; s++) begin
            if (provider_of(rsp_pred, s) != 4'd0) begin
              hit_responses++;
              break;
            end
          end
          blocks[index].pred = rsp_pred;
          blocks[index].answered = 1'b1;
        end
      end else if (rsp_valid !== 1'b0) begin
        check_failed("rsp_valid is unknown");
      end
      while (pending_cycle.size() > 0 && cycle - pending_cycle[0] > RESPONSE_CYCLES + 3) begin
        check_failed($sformatf("no response to the request of cycle %0d", pending_cycle[0]));
        void'(pending_cycle.pop_front());
        void'(pending_number.pop_front());
      end
    end

    // Requests and redirects taken
    if (rst_n === 1'b1 && redir_valid) begin
      redirects++;
      if (req_valid) dropped_requests++;
      if (redirect_last_cycle) back_to_back_redirects++;
      bench_head = redir_ptr;
      if (driven_target >= 0) begin
        for (int later = driven_target + 1; later < lookup_total; later++) begin
          blocks[later % RECORDS].squashed = 1'b1;
        end
        if (blocks[driven_target % RECORDS].from_stream) begin
          stream_state = blocks[driven_target % RECORDS].after;
        end
      end else begin
        for (int later = lookup_total - 128; later < lookup_total; later++) begin
          if (later >= 0) blocks[later % RECORDS].squashed = 1'b1;
        end
      end
    end else if (rst_n === 1'b1 && req_valid) begin
      bench_head = bench_head + 9'd1;
      index = lookup_total % RECORDS;
      blocks[index] = '0;
      blocks[index].addr = req_addr;
      blocks[index].number = 32'(lookup_total);
      blocks[index].request_cycle = 32'(cycle);
      blocks[index].epoch = 16'(epoch);
      blocks[index].ptr = bench_head;
      blocks[index].from_stream = driven_from_stream;
      blocks[index].after = driven_after;
      blocks[index].cond = branch_slots(req_addr);
      for (int s = 0; s < 4; s++) begin
        blocks[index].taken[s] = branch_outcome(req_addr, s, visits[req_addr[11:0]]);
      end
      visits[req_addr[11:0]]++;
      if (driven_from_stream) stream_state = driven_after;
      pending_number.push_back(lookup_total);
      pending_cycle.push_back(cycle);
      lookup_total++;
    end
    redirect_last_cycle = rst_n === 1'b1 && redir_valid;

    if (cycle % 1000 == 0 && cycle > 0) begin
      $display("cycle %0d: %0d lookups, %0d responses, %0d packets taken, queue %0d, %0d stolen lookups, %0d mismatches, %0d errors",
               cycle, lookup_total, responses, packets_taken, queue_count, stolen_lookups, mismatches, errors);
    end
    if (errors + mismatches > ERROR_LIMIT) begin
      $display("stopping after %0d failures", errors + mismatches);
      finish_bench();
    end
  endtask

  // Wait for the end of the next cycle
  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic apply_reset(input int length);
    reset_left = length;
    run_cycles(length);
  endtask

  task automatic run_through_sweep();
    while (cycle <= sweep_end_cycle) step();
  endtask

  // Directed steps
  task automatic lookup_block(input logic [39:0] addr, input logic taken, output int number);
    number = lookup_total;
    plan_valid = 1'b1;
    plan_req_valid = 1'b1;
    plan_req_addr = addr;
    plan_req_taken = taken;
    plan_redir_valid = 1'b0;
    step();
  endtask

  task automatic redirect_to(input logic [8:0] ptr);
    plan_valid = 1'b1;
    plan_req_valid = 1'b0;
    plan_redir_valid = 1'b1;
    plan_redir_ptr = ptr;
    plan_target = -1;
    step();
  endtask

  task automatic wait_response(input int number);
    int limit;
    limit = cycle + 20;
    while (!blocks[number % RECORDS].answered && cycle < limit) step();
    if (!blocks[number % RECORDS].answered) check_failed($sformatf("lookup %0d was not answered", number));
  endtask

  task automatic lookup_and_wait(input logic [39:0] addr, input logic taken, output int number);
    lookup_block(addr, taken, number);
    wait_response(number);
  endtask

  task automatic relookup(input logic [8:0] start_head, input logic [39:0] addr, output int number);
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
  endtask

  function automatic logic [3:0] slots_with_provider(input int number, input logic [3:0] table_number);
    logic [3:0] slots;
    for (int s = 0; s < 4; s++) slots[s] = provider_of(blocks[number % RECORDS].pred, s) == table_number;
    return slots;
  endfunction

  function automatic logic [3:0] weak_slots(input int number, input logic [3:0] table_number, input logic direction);
    logic [47:0] pred;
    logic [3:0] slots;
    pred = blocks[number % RECORDS].pred;
    for (int s = 0; s < 4; s++) begin
      slots[s] = provider_of(pred, s) == table_number && pred[12 * s] == direction && pred[12 * s + 1];
    end
    return slots;
  endfunction

  task automatic wait_sent();
    int limit;
    limit = cycle + 600;
    while ((offering || send_queue.size() > 0) && cycle < limit) step();
    if (offering || send_queue.size() > 0) check_failed("packets were not taken");
  endtask

  // Wait until the update engine has been empty for a while
  task automatic wait_idle();
    int quiet;
    int limit;
    wait_sent();
    quiet = 0;
    limit = cycle + 800;
    while (quiet < 16 && cycle < limit) begin
      step();
      quiet = (queue_count == 0) ? quiet + 1 : 0;
    end
    if (quiet < 16) check_failed("the update queue did not drain");
  endtask

  task automatic drain_and_check();
    update_auto = 1'b0;
    config_permille = 0;
    wait_idle();
    $display("cycle %0d: engine drained, %0d packets taken since reset, model %0d updates and %0d configurations in all",
             cycle, taken_since_reset, updates_done, configs_done);
    if (updates_done + configs_done - done_at_release != taken_since_reset) begin
      check_failed($sformatf("model processed %0d packets since reset, %0d were taken",
                             updates_done + configs_done - done_at_release, taken_since_reset));
    end
  endtask

  // Update interval window
  task automatic measure_start();
    measuring = 1'b1;
    window_start = cycle;
    window_taken = packets_taken;
    window_stolen = stolen_lookups;
    window_empty = 0;
  endtask

  task automatic measure_stop(input string label);
    int taken;
    measuring = 1'b0;
    taken = packets_taken - window_taken;
    if (taken == 0) begin
      check_failed("no packet was taken in the measurement window");
      interval = 0.0;
    end else begin
      interval = real'(cycle - window_start) / real'(taken);
    end
    $display("%s: %0d packets in %0d cycles, %.2f cycles each, %0d stolen lookups in the window, queue empty in %0d cycles",
             label, taken, cycle - window_start, interval, stolen_lookups - window_stolen, window_empty);
    if (window_empty > 0) begin
      $display("%s: the queue ran empty in the window, so the interval shows the offered rate", label);
    end
  endtask

  task automatic traffic_defaults();
    source = SOURCE_PROGRAM;
    lookup_permille = 1000;
    redirect_permille = 0;
    back_to_back_permille = 0;
    drop_permille = 0;
    update_auto = 1'b1;
    update_permille = 1000;
    config_permille = 0;
    force_mispredict = 1'b0;
  endtask

  // Workload
  task automatic run_workload();
    set_program();
    traffic_defaults();
    redirect_permille = 4;
    apply_reset(4);
    run_through_sweep();
    run_cycles(700);
    measure_start();
    run_cycles(3000);
    measure_stop("workload");
    drain_and_check();
    $display("FIGURE update_interval_cycles %.2f", interval);
    $display("FIGURE stolen_lookups %0d", stolen_lookups);
  endtask

  // Throughput streams
  task automatic run_stream(input string label);
    case (label)
      "sequential": begin
        set_single_loop(40'h0_8000, 32'h3FFF_FFFF, 1);
        expect_hits = 1'b0;
      end
      "loop_three": set_single_loop(40'h0_2A40, 3, 1);
      "loop_one": set_single_loop(40'h0_3C12, 1, 1);
      default: set_single_loop(40'h0_4E60, 2, 2);
    endcase
    traffic_defaults();
    apply_reset(4);
    run_through_sweep();
    run_cycles(800);
    measure_start();
    run_cycles(2000);
    measure_stop(label);
    drain_and_check();
    $display("FIGURE update_interval_cycles_%s %.2f", label, interval);
    $display("FIGURE stolen_lookups_%s %0d", label, stolen_lookups);
  endtask

  // Redirects
  task automatic run_redirect();
    int number;
    set_program();
    traffic_defaults();
    apply_reset(4);
    run_through_sweep();
    run_cycles(300);

    // Redirect at random into recent blocks
    redirect_permille = 50;
    back_to_back_permille = 300;
    drop_permille = 300;
    run_cycles(1500);
    redirect_permille = 0;
    $display("cycle %0d: %0d redirects, %0d back to back, %0d requests dropped", cycle, redirects,
             back_to_back_redirects, dropped_requests);

    // Redirect to the block of the previous cycle with a request in the same cycle, then further back
    repeat (20) begin
      run_cycles(3 + random_below(6));
      plan_valid = 1'b1;
      plan_req_valid = 1'b1;
      plan_req_addr = pool[random_below(POOL_SIZE)];
      plan_req_taken = 1'b1;
      plan_redir_valid = 1'b1;
      plan_target = lookup_total - 1;
      plan_redir_ptr = blocks[plan_target % RECORDS].ptr;
      step();
      number = redirect_target(4);
      if (number >= 0) begin
        plan_valid = 1'b1;
        plan_req_valid = 1'b0;
        plan_redir_valid = 1'b1;
        plan_target = number;
        plan_redir_ptr = blocks[number % RECORDS].ptr;
        step();
      end
    end
    run_cycles(200);
    if (redirects == 0 || back_to_back_redirects == 0 || dropped_requests == 0) begin
      check_failed("the redirect cases were not all reached");
    end
    drain_and_check();
  endtask

  // Reset in mid-traffic
  task automatic reset_in_traffic(input int round);
    int limit;
    int number;
    source = (round == 0) ? SOURCE_POOL : SOURCE_PROGRAM;
    update_auto = 1'b1;
    redirect_permille = 10;
    config_permille = 2;
    force_mispredict = 1'b0;
    run_cycles(300 + random_below(400));

    // Hold a configuration at the pins through reset
    update_auto = 1'b0;
    config_permille = 0;
    redirect_permille = 0;
    limit = cycle + 600;
    while (offering && cycle < limit) step();
    send_queue.push_back(config_packet(12'hFFF, 8'd16));
    reset_left = 2;
    $display("cycle %0d: reset for 2 cycles, %0d packets in the model queue", cycle, queue_count);
    run_cycles(2);
    if (!offering) check_failed("the configuration was not held through reset");

    // Request in the first cycle after reset
    lookup_block(pool[0], 1'b0, number);
    wait_response(number);
    if (blocks[number % RECORDS].request_cycle != 32'(release_cycle)) begin
      check_failed("the request was not in the first cycle after reset");
    end
    $display("cycle %0d: request of cycle %0d answered", cycle, release_cycle);
    update_auto = 1'b1;
    run_through_sweep();
    step();
    if (offering) check_failed("the held configuration was not taken after the sweep");
    run_cycles(400);
  endtask

  // Words of the last update before a reset
  // The update ages the neighbour's useful entries in every table at once. The history
  // is zero after each reset, so the neighbour has the same indices on both sides of it.
  task automatic last_update_before_reset();
    logic [39:0] addr;
    logic [39:0] neighbour;
    int neighbour_number;
    int number;

    addr = 40'h0_4D3A8;
    neighbour = addr ^ index_neighbour(32);
    lookup_and_wait(neighbour, 1'b0, neighbour_number);
    lookup_and_wait(addr, 1'b0, number);

    // Give the neighbour a useful entry in every table, then fail and age all of them
    for (int t = 0; t < TABLES; t++) begin
      send_queue.push_back(config_packet(12'd1 << t, 8'd0));
      send_queue.push_back(block_packet(neighbour_number, 4'hF, 4'hF, 4'h0));
      send_queue.push_back(block_packet(neighbour_number, 4'hF, 4'h0, 4'h0));
    end
    send_queue.push_back(config_packet(ALL_TABLES, 8'd1));
    send_queue.push_back(block_packet(number, 4'hF, 4'hF, 4'h0));
    wait_idle();
    lookup_and_wait(neighbour, 1'b0, number);
    $display("cycle %0d: neighbour provider %0d before the reset", cycle, provider_of(blocks[number % RECORDS].pred, 0));

    // Look the neighbour up and update it again after the sweep
    reset_left = 2;
    run_cycles(2);
    run_through_sweep();
    lookup_and_wait(neighbour, 1'b0, number);
    if (slots_with_provider(number, 4'd0) != 4'hF) begin
      check_failed("a word written before the reset returned after the sweep");
    end
    send_queue.push_back(block_packet(number, 4'hF, 4'hF, 4'h0));
    wait_idle();
    lookup_and_wait(neighbour, 1'b0, number);
    $display("cycle %0d: neighbour allocated in tables %0d %0d %0d %0d after the reset", cycle,
             provider_of(blocks[number % RECORDS].pred, 0), provider_of(blocks[number % RECORDS].pred, 1),
             provider_of(blocks[number % RECORDS].pred, 2), provider_of(blocks[number % RECORDS].pred, 3));
  endtask

  task automatic run_reset();
    set_program();
    traffic_defaults();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    apply_reset(4);
    run_through_sweep();
    $display("cycle %0d: last update before a reset", cycle);
    last_update_before_reset();
    traffic_defaults();
    reset_in_traffic(0);
    reset_in_traffic(1);
    drain_and_check();
  endtask

  // Update then a configuration that disables its tables
  task automatic disable_behind_update(input int block_cycles, input logic [39:0] addr);
    int number;
    logic [8:0] start_head;
    logic [8:0] ptr;
    logic [3:0] provider;

    source = SOURCE_NONE;
    update_auto = 1'b0;
    config_permille = 0;
    wait_idle();
    start_head = bench_head;
    lookup_and_wait(addr, 1'b1, number);
    ptr = blocks[number % RECORDS].ptr;
    send_queue.push_back(update_packet(addr, ptr, 4'b1111, 4'b1111, 4'b1111, 4'b0000));
    send_queue.push_back(config_packet(ALL_TABLES & ~12'h003, AGING_RESET));
    if (block_cycles > 0) begin
      source = SOURCE_SIDE;
      source_side = addr[0];
      lookup_permille = 1000;
      redirect_permille = 0;
      run_cycles(block_cycles);
      source = SOURCE_NONE;
    end
    wait_idle();

    // Look up under the new mask, then with every table back
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    for (int s = 0; s < 4; s++) begin
      provider = provider_of(blocks[number % RECORDS].pred, s);
      if (provider == 4'd1 || provider == 4'd2 ||
          alternate_of(blocks[number % RECORDS].pred, s) inside {4'd1, 4'd2}) begin
        check_failed($sformatf("slot %0d hits in a disabled table (provider %0d)", s, provider));
      end
    end
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    $display("cycle %0d: update blocked for %0d cycles allocated in tables %0d %0d %0d %0d", cycle, block_cycles,
             provider_of(blocks[number % RECORDS].pred, 0), provider_of(blocks[number % RECORDS].pred, 1),
             provider_of(blocks[number % RECORDS].pred, 2), provider_of(blocks[number % RECORDS].pred, 3));
  endtask

  // Hits in every table, the lower ones against the top two
  // Only the next-highest hit may decide the top provider's useful count, so the
  // neighbour must then replace the block in every slot of the top table.
  task automatic alternate_below_provider();
    logic [39:0] addr [2];
    logic [39:0] neighbour [2];
    logic [3:0] lower [2];
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    addr[0] = 40'h0_4B1D6;
    addr[1] = 40'h0_93A48;
    lower[0] = 4'b0011;
    lower[1] = 4'b1100;
    for (int b = 0; b < 2; b++) neighbour[b] = addr[b] ^ index_neighbour(1);
    start_head = bench_head;
    for (int b = 0; b < 2; b++) begin
      relookup(start_head, addr[b], number);
      relookup(start_head, neighbour[b], number);
    end
    ptr = blocks[number % RECORDS].ptr;

    // Allocate the lower tables in turn
    for (int t = 1; t <= TABLES - 2; t++) begin
      send_queue.push_back(config_packet(12'((1 << t) - 1), 8'd0));
      for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(addr[b], ptr, 4'hF, lower[b], 4'hF, 4'h0));
    end

    // Strengthen the highest lower table, then allocate the top two the other way
    for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(addr[b], ptr, 4'hF, lower[b], 4'h0, 4'h0));
    send_queue.push_back(config_packet(12'((1 << (TABLES - 1)) - 1), 8'd0));
    for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(addr[b], ptr, 4'hF, ~lower[b], 4'hF, 4'h0));
    send_queue.push_back(config_packet(12'((1 << TABLES) - 1), 8'd0));
    for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(addr[b], ptr, 4'hF, ~lower[b], 4'hF, 4'h0));

    // Train the provider where it agrees with its alternate
    for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(addr[b], ptr, 4'hF, ~lower[b], 4'h0, 4'h0));
    wait_idle();
    for (int b = 0; b < 2; b++) begin
      relookup(start_head, addr[b], number);
      $display("cycle %0d: block %h providers %b in table %0d, alternates %0d %0d %0d %0d", cycle, addr[b],
               slots_with_provider(number, 4'(TABLES)), TABLES,
               alternate_of(blocks[number % RECORDS].pred, 0), alternate_of(blocks[number % RECORDS].pred, 1),
               alternate_of(blocks[number % RECORDS].pred, 2), alternate_of(blocks[number % RECORDS].pred, 3));
      if (slots_with_provider(number, 4'(TABLES)) != 4'hF) check_failed("the chain of hits was not built");
    end

    // Allocate the neighbours in the top table alone
    send_queue.push_back(config_packet(12'd1 << (TABLES - 1), 8'd0));
    for (int b = 0; b < 2; b++) send_queue.push_back(update_packet(neighbour[b], ptr, 4'hF, 4'hF, 4'hF, 4'h0));
    wait_idle();
    for (int b = 0; b < 2; b++) begin
      relookup(start_head, neighbour[b], number);
      $display("cycle %0d: neighbour %h allocated in slots %b", cycle, neighbour[b], slots_with_provider(number, 4'(TABLES)));
      if (slots_with_provider(number, 4'(TABLES)) != 4'hF) begin
        check_failed($sformatf("neighbour %h did not replace the block in every slot", neighbour[b]));
      end
    end
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  // Aging in one table at a time
  // Updates that do not fail, and aging with no table enabled, must leave the
  // neighbour's useful entries alone. Aging then clears them in the failed slots only.
  task automatic aging_per_table();
    logic [39:0] addr;
    logic [39:0] neighbour;
    logic [8:0] start_head;
    logic [8:0] ptr;
    logic [11:0] mask;
    logic [3:0] failing;
    int number;

    addr = 40'h0_2C6B4;
    neighbour = addr ^ index_neighbour(2);
    start_head = bench_head;
    relookup(start_head, neighbour, number);
    relookup(start_head, addr, number);
    ptr = blocks[number % RECORDS].ptr;

    for (int t = 0; t < TABLES; t++) begin
      mask = 12'd1 << t;

      // Raise the neighbour's useful count, then fail without aging the table
      send_queue.push_back(config_packet(mask, 8'd0));
      send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
      send_queue.push_back(config_packet(12'h000, 8'd1));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      send_queue.push_back(config_packet(mask, 8'd0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      wait_idle();
      relookup(start_head, addr, number);
      if (slots_with_provider(number, 4'd0) != 4'hF) begin
        check_failed($sformatf("table %0d allocated over a useful entry", t + 1));
      end

      // Age half the slots in each pass, then allocate with aging off
      failing = t[0] ? 4'b1010 : 4'b0101;
      for (int pass = 0; pass < 2; pass++) begin
        send_queue.push_back(config_packet(mask, 8'd1));
        send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, failing, 4'h0));
        send_queue.push_back(config_packet(mask, 8'd0));
        send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
        wait_idle();
        relookup(start_head, addr, number);
        $display("cycle %0d: table %0d holds the block in slots %b after aging slots %b", cycle, t + 1,
                 slots_with_provider(number, 4'(t + 1)), failing);
        if (slots_with_provider(number, 4'(t + 1)) != (pass == 0 ? failing : 4'hF)) begin
          check_failed($sformatf("aging in table %0d left the block in slots %b", t + 1,
                                 slots_with_provider(number, 4'(t + 1))));
        end
        failing = ~failing;
      end
      relookup(start_head, neighbour, number);
    end
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  // Mispredicted top-table provider
  // With an aging period of 2, a top provider counted as a failed allocation would make
  // the next real failure age the neighbour's useful entries.
  task automatic top_provider_no_failure();
    logic [39:0] addr;
    logic [39:0] neighbour;
    logic [39:0] provider_addr;
    logic [11:0] top;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    addr = 40'h0_3F29C;
    neighbour = addr ^ index_neighbour(16);
    provider_addr = addr + 40'd12;
    top = 12'd1 << (TABLES - 1);
    start_head = bench_head;
    relookup(start_head, neighbour, number);
    relookup(start_head, provider_addr, number);
    relookup(start_head, addr, number);
    ptr = blocks[number % RECORDS].ptr;

    // Give the neighbour useful entries and the provider block its own
    send_queue.push_back(config_packet(top, 8'd0));
    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
    send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
    send_queue.push_back(update_packet(provider_addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));

    // Mispredict the top provider, then fail once
    send_queue.push_back(config_packet(top, 8'd2));
    send_queue.push_back(update_packet(provider_addr, ptr, 4'hF, 4'h0, 4'hF, 4'h0));
    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
    send_queue.push_back(config_packet(top, 8'd0));
    send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
    wait_idle();
    relookup(start_head, addr, number);
    if (slots_with_provider(number, 4'd0) != 4'hF) begin
      check_failed("a mispredicted top-table provider counted as a failed allocation");
    end
    relookup(start_head, provider_addr, number);
    $display("cycle %0d: top-table provider mispredicted in slots %b without aging", cycle,
             slots_with_provider(number, 4'(TABLES)));
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  // Counter and useful limits in one table at a time
  task automatic limits_per_table();
    logic [39:0] addr;
    logic [39:0] neighbour;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    addr = 40'h0_71C4A;
    neighbour = addr ^ index_neighbour(4);
    start_head = bench_head;
    relookup(start_head, neighbour, number);
    relookup(start_head, addr, number);
    ptr = blocks[number % RECORDS].ptr;

    for (int t = 0; t < TABLES; t++) begin

      // Allocate not taken, saturate at 0, climb back to 3
      send_queue.push_back(config_packet(12'd1 << t, 8'd0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'hF, 4'h0));
      repeat (4) send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'h0, 4'h0));
      repeat (3) send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
      wait_idle();
      relookup(start_head, addr, number);
      if (weak_slots(number, 4'(t + 1), 1'b0) != 4'hF) begin
        check_failed($sformatf("table %0d counter did not return to 3 from 0", t + 1));
      end

      // Saturate at 7 and at useful 3, then come back to 4 and useful 1
      // The last wrong update agrees with its base direction, so it keeps the useful count.
      repeat (5) send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
      repeat (2) send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'h0, 4'h0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'h0, 4'hF));
      wait_idle();
      relookup(start_head, addr, number);
      if (weak_slots(number, 4'(t + 1), 1'b1) != 4'hF) begin
        check_failed($sformatf("table %0d counter did not return to 4 from 7", t + 1));
      end

      // Keep the neighbour out at useful 1, then let it in at 0
      send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      wait_idle();
      relookup(start_head, neighbour, number);
      if (slots_with_provider(number, 4'd0) != 4'hF) begin
        check_failed($sformatf("table %0d lost a useful count of 1", t + 1));
      end
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'h0, 4'h0));
      send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      wait_idle();
      relookup(start_head, neighbour, number);
      if (slots_with_provider(number, 4'(t + 1)) != 4'hF) begin
        check_failed($sformatf("table %0d kept a useful count after three wrong predictions", t + 1));
      end
    end
    $display("cycle %0d: counter and useful limits checked in %0d tables", cycle, TABLES);
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  // Top-table provider over a lower entry that predicts taken
  // The provider is right against its taken alternate and gains a useful count, so the
  // neighbour must not allocate.
  task automatic provider_over_taken_entry();
    logic [39:0] addr;
    logic [39:0] neighbour;
    logic [11:0] top;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    top = 12'd1 << (TABLES - 1);
    start_head = bench_head;
    for (int t = 0; t < TABLES - 1; t++) begin
      addr = 40'h0_A5E12 + 40'(t * 10);
      neighbour = addr ^ index_neighbour(8);
      relookup(start_head, neighbour, number);
      relookup(start_head, addr, number);
      ptr = blocks[number % RECORDS].ptr;

      // Place a taken entry in table t + 1 under a not-taken provider
      send_queue.push_back(config_packet(12'd1 << t, 8'd0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'hF, 4'h0, 4'h0));
      send_queue.push_back(config_packet((12'd1 << t) | top, 8'd0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'hF, 4'h0));
      send_queue.push_back(update_packet(addr, ptr, 4'hF, 4'h0, 4'h0, 4'h0));
      send_queue.push_back(config_packet(top, 8'd0));
      send_queue.push_back(update_packet(neighbour, ptr, 4'hF, 4'hF, 4'hF, 4'h0));
      wait_idle();
      relookup(start_head, neighbour, number);
      if (slots_with_provider(number, 4'd0) != 4'hF) begin
        check_failed($sformatf("provider over table %0d gained no useful count", t + 1));
      end
    end
    $display("cycle %0d: top-table provider checked over %0d lower tables", cycle, TABLES - 1);
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  task automatic run_config();
    set_program();
    traffic_defaults();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    apply_reset(4);
    run_through_sweep();
    $display("cycle %0d: alternate below the provider", cycle);
    alternate_below_provider();
    $display("cycle %0d: aging in one table at a time", cycle);
    aging_per_table();
    $display("cycle %0d: mispredicted top-table provider", cycle);
    top_provider_no_failure();
    $display("cycle %0d: counter and useful limits", cycle);
    limits_per_table();
    $display("cycle %0d: provider over a taken entry", cycle);
    provider_over_taken_entry();
    disable_behind_update(0, 40'h0_5A5A4);
    disable_behind_update(20, 40'h0_C3C37);

    // Change the configuration in mid-traffic
    traffic_defaults();
    source = SOURCE_PROGRAM;
    config_permille = 8;
    redirect_permille = 5;
    run_cycles(1500);
    config_permille = 0;
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    run_cycles(300);
    $display("cycle %0d: %0d configurations taken", cycle, configs_taken);
    drain_and_check();
  endtask

  // Fail allocations under the reset aging period
  function automatic logic [39:0] index_neighbour(input int variant);
    logic [39:0] flip;
    flip = '0;
    for (int j = 0; j < 8; j++) begin
      if (variant[j]) flip = flip | (40'd1 << (j + 1)) | (40'd1 << (j + 9));
    end
    return flip;
  endfunction

  task automatic aging_after_reset();
    logic [39:0] addr;
    logic [39:0] neighbour;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;
    int filled;

    addr = 40'h0_6D2A6;
    start_head = bench_head;
    lookup_and_wait(addr, 1'b1, number);
    ptr = blocks[number % RECORDS].ptr;

    // Fill the index with useful entries of neighbours that share it
    filled = 0;
    for (int variant = 1; variant < 32 && filled == 0; variant++) begin
      neighbour = addr ^ index_neighbour(variant);
      send_queue.push_back(update_packet(neighbour, ptr, 4'b0001, 4'b0001, 4'b0001, 4'b0000));
      wait_idle();
      redirect_to(start_head);
      lookup_and_wait(neighbour, 1'b1, number);
      if (provider_of(blocks[number % RECORDS].pred, 0) == 4'd0) begin
        filled = variant;
      end else begin
        send_queue.push_back(update_packet(neighbour, ptr, 4'b0001, 4'b0001, 4'b0000, 4'b0000));
        wait_idle();
      end
    end
    $display("cycle %0d: index full after %0d neighbours", cycle, filled);
    if (filled == 0) check_failed("allocation never failed while filling one index");

    // Count failures past the aging period
    for (int round = 0; round < 40; round++) begin
      send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0001, 4'b0001, 4'b0000));
      if (round >= 26 && round % 2 == 0) begin
        wait_idle();
        redirect_to(start_head);
        lookup_and_wait(addr, 1'b1, number);
      end
    end
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    $display("cycle %0d: block provider %0d after 40 failed or new allocations", cycle,
             provider_of(blocks[number % RECORDS].pred, 0));
  endtask

  // Base-direction pair
  task automatic observe_neighbour(input logic [8:0] start_head, input logic [8:0] ptr, input logic [39:0] addr);
    int number;
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0001, 4'b0001, 4'b0000));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    $display("cycle %0d: neighbour %h allocated in table %0d", cycle, addr, provider_of(blocks[number % RECORDS].pred, 0));
  endtask

  task automatic base_direction_pair();
    logic [39:0] addr;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    addr = 40'h0_1B36E;
    start_head = bench_head;
    lookup_and_wait(addr, 1'b1, number);
    ptr = blocks[number % RECORDS].ptr;
    send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0001, 4'b0001, 4'b0000));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
    $display("cycle %0d: block %h provider %0d", cycle, addr, provider_of(blocks[number % RECORDS].pred, 0));

    // Raise the provider's useful count, then send the pair
    send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0001, 4'b0000, 4'b0000));
    send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0000, 4'b0000, 4'b0001));
    wait_idle();
    observe_neighbour(start_head, ptr, addr ^ 40'h202);
    send_queue.push_back(update_packet(addr, ptr, 4'b0001, 4'b0000, 4'b0000, 4'b0000));
    wait_idle();
    observe_neighbour(start_head, ptr, addr ^ 40'h404);
    redirect_to(start_head);
    lookup_and_wait(addr, 1'b1, number);
  endtask

  // Back-to-back updates of one word
  task automatic same_word_updates();
    logic [39:0] old_addr;
    logic [39:0] new_addr;
    logic [8:0] start_head;
    logic [8:0] ptr;
    int number;

    // Restrict allocation to table 1 so that the second block replaces the first
    send_queue.push_back(config_packet(12'h001, 8'd0));
    wait_idle();
    old_addr = 40'h0_7135;
    new_addr = old_addr ^ 40'h202;
    start_head = bench_head;
    lookup_and_wait(old_addr, 1'b0, number);
    ptr = blocks[number % RECORDS].ptr;
    send_queue.push_back(update_packet(old_addr, ptr, 4'b0011, 4'b0011, 4'b0011, 4'b0000));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(new_addr, 1'b0, number);
    send_queue.push_back(update_packet(new_addr, ptr, 4'b0011, 4'b0011, 4'b0011, 4'b0000));
    send_queue.push_back(update_packet(old_addr, ptr, 4'b0011, 4'b0000, 4'b0000, 4'b0000));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(new_addr, 1'b0, number);
    $display("cycle %0d: new block provider %0d after the old block's update", cycle, provider_of(blocks[number % RECORDS].pred, 0));
    redirect_to(start_head);
    lookup_and_wait(old_addr, 1'b0, number);

    // Interleave two words with every table enabled
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
    for (int round = 0; round < 5; round++) begin
      send_queue.push_back(update_packet((round % 2 == 0) ? old_addr : new_addr ^ 40'h10, ptr,
                                         4'b1111, round[0] ? 4'b0101 : 4'b1010, 4'b1111, 4'b0000));
    end
    repeat (3) send_queue.push_back(update_packet(new_addr, ptr, 4'b1111, 4'b1100, 4'b0110, 4'b0011));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(old_addr, 1'b0, number);
    redirect_to(start_head);
    lookup_and_wait(new_addr, 1'b0, number);
  endtask

  // Four even blocks and one odd, then a long even loop
  task automatic even_loop_after_odd();
    logic [39:0] addr [5];
    int number [5];
    int limit;
    int ready_seen;

    for (int i = 0; i < 4; i++) addr[i] = 40'h0_9000 + 40'(i * 46);
    addr[4] = 40'h0_A123;
    for (int i = 0; i < 5; i++) lookup_block(addr[i], 1'b1, number[i]);
    wait_response(number[4]);
    for (int i = 0; i < 5; i++) begin
      send_queue.push_back(update_packet(addr[i], blocks[number[i] % RECORDS].ptr, 4'b1111, 4'b1010, 4'b1111, 4'b0101));
      blocks[number[i] % RECORDS].sent = 1'b1;
    end
    set_single_loop(40'h0_B200, 4, 2);
    source = SOURCE_PROGRAM;
    lookup_permille = 1000;
    update_auto = 1'b1;
    force_mispredict = 1'b1;
    ready_seen = 0;
    limit = cycle + 600;
    while (cycle < limit) begin
      step();
      if (upd_ready === 1'b1) ready_seen++;
    end
    if (ready_seen == 0) check_failed("upd_ready never returned high in the even loop");
    force_mispredict = 1'b0;
    $display("cycle %0d: even loop done, %0d stall cycles, %0d stolen lookups", cycle, stall_cycles, stolen_lookups);
  endtask

  // Update reads against buffered words of the other side
  // After 256 not-taken lookups every fold is zero, so a block keeps its index and tag in
  // any later not-taken lookup. Lookups of the even blocks then hold their words in the
  // write buffer while the odd blocks read side 1 at the same indices.
  task automatic other_side_in_buffer();
    logic [39:0] even [4];
    logic [39:0] addr [8];
    logic [3:0] taken [8];
    logic [8:0] ptr [8];
    int number;

    // Use tags 555, 2AA, 7F0 and 00F, so that every tag bit is 0 in one word and 1 in another
    even = '{40'h0_5DA10, 40'h0_5D5EE, 40'h0_5DF5A, 40'h0_5D0A4};
    for (int k = 0; k < 8; k++) begin
      addr[k] = even[k / 2] | 40'(k % 2);
      taken[k] = (k % 4 < 2) ? 4'b0101 : 4'b1010;
    end
    repeat (WINDOW_BITS) lookup_block(40'h0_E4470, 1'b0, number);

    for (int t = 0; t < TABLES; t++) begin
      for (int k = 0; k < 8; k++) begin
        lookup_block(addr[k], 1'b0, number);
        ptr[k] = blocks[number % RECORDS].ptr;
      end
      send_queue.push_back(config_packet(12'd1 << t, 8'd0));
      wait_idle();

      // Keep side 0 busy from the even updates to well past the odd ones
      for (int k = 0; k < 8; k += 2) send_queue.push_back(update_packet(addr[k], ptr[k], 4'hF, taken[k], 4'hF, 4'h0));
      for (int i = 0; i < 16; i++) lookup_block(addr[2 * (i % 4)], 1'b0, number);
      for (int k = 1; k < 8; k += 2) send_queue.push_back(update_packet(addr[k], ptr[k], 4'hF, taken[k], 4'hF, 4'h0));
      for (int i = 0; i < 40; i++) lookup_block(addr[2 * (i % 4)], 1'b0, number);

      // Merge two more words of each even block while it is being looked up
      for (int k = 0; k < 8; k += 2) begin
        lookup_block(addr[k], 1'b0, number);
        send_queue.push_back(update_packet(addr[k], blocks[number % RECORDS].ptr, 4'hF, ~taken[k], 4'h0, 4'h0));
        send_queue.push_back(update_packet(addr[k], blocks[number % RECORDS].ptr, 4'hF, taken[k], 4'h0, 4'h0));
        repeat (14) lookup_block(addr[k], 1'b0, number);
      end
      wait_idle();

      // Expect a new entry for every block
      for (int k = 0; k < 8; k++) begin
        lookup_and_wait(addr[k], 1'b0, number);
        if (weak_slots(number, 4'(t + 1), 1'b1) != taken[k] || weak_slots(number, 4'(t + 1), 1'b0) != ~taken[k]) begin
          check_failed($sformatf("block %h missed its entry in table %0d", addr[k], t + 1));
        end
      end
    end
    $display("cycle %0d: odd blocks read their own side in every table, %0d stolen lookups", cycle, stolen_lookups);
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    wait_idle();
  endtask

  task automatic run_directed();
    int stolen_before;
    traffic_defaults();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    apply_reset(4);
    run_through_sweep();

    $display("cycle %0d: failed allocations and aging", cycle);
    aging_after_reset();
    $display("cycle %0d: base-direction pair", cycle);
    base_direction_pair();
    $display("cycle %0d: back-to-back updates of one word", cycle);
    same_word_updates();
    $display("cycle %0d: buffered words of the other side", cycle);
    other_side_in_buffer();

    // Fill the write buffers of one side
    $display("cycle %0d: full write buffer", cycle);
    stolen_before = stolen_lookups;
    source = SOURCE_SIDE;
    source_side = 1'b0;
    lookup_permille = 1000;
    update_auto = 1'b1;
    force_mispredict = 1'b1;
    run_cycles(600);
    force_mispredict = 1'b0;
    $display("cycle %0d: %0d stolen lookups, %0d stall cycles", cycle, stolen_lookups - stolen_before, stall_cycles);
    if (stolen_lookups == stolen_before) check_failed("no lookup was stolen with the buffers full");
    source = SOURCE_NONE;
    update_auto = 1'b0;
    wait_idle();

    $display("cycle %0d: long even loop after an odd block", cycle);
    even_loop_after_odd();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    wait_idle();

    // Keep the queue full behind a slow engine
    $display("cycle %0d: update back-pressure", cycle);
    backpressure_cycles = 0;
    max_queue = 0;
    source = SOURCE_POOL;
    lookup_permille = 1000;
    update_auto = 1'b1;
    force_mispredict = 1'b1;
    run_cycles(800);
    force_mispredict = 1'b0;
    $display("cycle %0d: %0d cycles of back-pressure, queue up to %0d", cycle, backpressure_cycles, max_queue);
    if (backpressure_cycles == 0) check_failed("upd_ready never held back an offered packet");
    drain_and_check();
  endtask

  // Random mix
  task automatic run_random();
    int phase_end;
    int reset_phase;
    set_program();
    traffic_defaults();
    apply_reset(4);
    run_through_sweep();
    reset_phase = 3 + random_below(6);
    for (int phase = 0; phase < 14; phase++) begin
      case (random_below(6))
        0: source = SOURCE_NONE;
        1, 2: source = SOURCE_PROGRAM;
        3: begin
          source = SOURCE_SIDE;
          source_side = 1'(random_word());
        end
        default: source = SOURCE_POOL;
      endcase
      case (random_below(3))
        0: lookup_permille = 300;
        1: lookup_permille = 800;
        default: lookup_permille = 1000;
      endcase
      redirect_permille = random_below(3) * 20;
      back_to_back_permille = random_below(2) * 400;
      drop_permille = random_below(2) * 400;
      update_auto = random_below(5) != 0;
      update_permille = (random_below(2) == 0) ? 1000 : 200;
      config_permille = random_below(2) * 6;
      force_mispredict = random_below(3) == 0;
      $display("cycle %0d: phase %0d, source %0d, lookups %0d, redirects %0d, updates %0d, configurations %0d",
               cycle, phase, source, lookup_permille, redirect_permille, update_auto ? update_permille : 0, config_permille);
      if (phase == reset_phase) begin
        reset_left = 2 + random_below(3);
        run_cycles(reset_left);
        lookup_block(pool[random_below(POOL_SIZE)], 1'(random_word()), phase_end);
      end
      phase_end = cycle + 100 + random_below(250);
      while (cycle < phase_end) step();
    end
    source = SOURCE_PROGRAM;
    lookup_permille = 1000;
    redirect_permille = 0;
    send_queue.push_back(config_packet(ALL_TABLES, AGING_RESET));
    run_through_sweep();
    drain_and_check();
  endtask

  // Test mode
  // The target is always looked up after the same fixed lookups from a reset, or after a
  // redirect to the head before it, so it keeps one index and tag in every table.
  task automatic lookup_mode_prefix();
    logic [39:0] addr [5];
    logic [4:0] taken;
    int number;
    addr = '{40'h0_2E51C, 40'h0_8A3F1, 40'h0_47B06, 40'h1_0C9D3, 40'h0_63A29};
    taken = 5'b01101;
    for (int i = 0; i < 5; i++) lookup_block(addr[i], taken[i], number);
    run_cycles(RESPONSE_CYCLES + 3);
  endtask

  // Look up a block with the model comparison off
  task automatic unchecked_lookup(input logic [39:0] addr, input logic taken,
                                  output logic [47:0] pred, output logic [8:0] ptr);
    int number;
    int request;
    int answers;
    lookup_block(addr, taken, number);
    request = cycle - 1;
    answers = 0;
    pred = '0;
    ptr = '0;
    while (cycle <= request + RESPONSE_CYCLES + 3) begin
      step();
      if (rsp_valid === 1'b1 && cycle - 1 == request + RESPONSE_CYCLES) begin
        pred = rsp_pred;
        ptr = rsp_ptr;
        answers++;
      end else if (rsp_valid !== 1'b0) begin
        check_failed($sformatf("rsp_valid %b %0d cycles after the request of cycle %0d", rsp_valid,
                               cycle - 1 - request, request));
      end
    end
    if (answers == 0) check_failed($sformatf("no response to the request of cycle %0d", request));
  endtask

  // Offer updates that would rewrite the target's words
  task automatic queue_mode_updates(input logic [39:0] target, input logic [8:0] ptr);
    send_queue.push_back(update_packet(target, ptr, 4'hF, 4'b1001, 4'hF, 4'b0110));
    for (int k = 1; k < 4; k++) begin
      send_queue.push_back(update_packet(target ^ index_neighbour(k), ptr, 4'hF, 4'(random_word()), 4'hF, 4'h0));
    end
  endtask

  task automatic run_test_mode();
    logic [39:0] target;
    logic [39:0] other;
    logic [8:0] start_head;
    logic [8:0] target_ptr;
    logic [47:0] recorded;
    logic [47:0] pred;
    logic [8:0] ptr;
    int shift_length [4];
    int capture_length [4];
    int number;

    traffic_defaults();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    target = 40'h0_5B2E7;
    other = target ^ 40'h2;
    shift_length = '{260, 37, 53, 20};
    capture_length = '{1, 48, 2, 64};

    // Allocate the target from a functional reset
    apply_reset(4);
    run_through_sweep();
    lookup_mode_prefix();
    start_head = bench_head;
    lookup_and_wait(target, 1'b1, number);
    target_ptr = blocks[number % RECORDS].ptr;
    if (slots_with_provider(number, 4'd0) != 4'hF) check_failed("the target hits before its allocation");
    repeat (2) send_queue.push_back(update_packet(target, target_ptr, 4'hF, 4'b0110, 4'hF, 4'b1001));
    wait_idle();
    redirect_to(start_head);
    lookup_and_wait(target, 1'b1, number);
    recorded = blocks[number % RECORDS].pred;
    if (slots_with_provider(number, 4'd0) != 4'h0) check_failed("the target has no tagged hit in some slot");
    $display("cycle %0d: target %h, pointer %0d, providers %0d %0d %0d %0d", cycle, target, target_ptr,
             provider_of(recorded, 0), provider_of(recorded, 1), provider_of(recorded, 2), provider_of(recorded, 3));

    // Read the other block last on the target's side
    // Its index differs from the target's in every table, so its words are the swept zeros,
    // and the target's tag is not zero because the target missed before its allocation.
    run_cycles(8);
    redirect_to(start_head);
    lookup_and_wait(other, 1'b1, number);
    run_cycles(RESPONSE_CYCLES);

    // Stop the model comparison, since the model has no test_mode
    checking = 1'b0;
    pending_number.delete();
    pending_cycle.delete();
    test_mode = 1'b1;
    run_cycles(4);

    // Look up the target against the banks' last read data
    redirect_to(start_head);
    unchecked_lookup(target, 1'b1, pred, ptr);
    $display("cycle %0d: target in test mode, pointer %0d, prediction %h", cycle, ptr, pred);
    if (ptr !== target_ptr) check_failed($sformatf("rsp_ptr %0d in test mode, expected %0d", ptr, target_ptr));
    if (pred !== '0) check_failed("the target hit in test mode, so a bank was read");

    // Capture lookups and writing updates
    queue_mode_updates(target, target_ptr);
    source = SOURCE_POOL;
    lookup_permille = 500;
    run_cycles(120);
    source = SOURCE_NONE;
    wait_idle();

    // Look up the target again with the engine idle
    redirect_to(start_head);
    unchecked_lookup(target, 1'b1, pred, ptr);
    $display("cycle %0d: target after capture traffic, prediction %h", cycle, pred);
    if (pred !== '0) check_failed("the target hit after capture traffic in test mode, so a bank was read");

    // Shift random patterns and capture in turn
    for (int round = 0; round < 4; round++) begin
      source = SOURCE_NONE;
      step();
      scan_en = 1'b1;
      repeat (shift_length[round]) begin
        scan_in = random_word();
        step();
      end
      scan_en = 1'b0;
      scan_in = '0;
      queue_mode_updates(target, bench_head);
      source = SOURCE_POOL;
      run_cycles(capture_length[round]);
      $display("cycle %0d: %0d shift and %0d capture cycles", cycle, shift_length[round], capture_length[round]);
    end

    // Reset with test_mode still high
    // The sweep's writes are gated as well, so the tables keep the target's words. The
    // sweep end is known only once the release cycle has been sampled.
    source = SOURCE_NONE;
    send_queue.delete();
    run_cycles(RESPONSE_CYCLES + 3);
    pending_number.delete();
    pending_cycle.delete();
    apply_reset(4);
    step();
    run_through_sweep();
    run_cycles(2);
    test_mode = 1'b0;
    run_cycles(2);

    // Replay the sequence
    lookup_mode_prefix();
    checking = 1'b0;
    pending_number.delete();
    pending_cycle.delete();
    unchecked_lookup(target, 1'b1, pred, ptr);
    $display("cycle %0d: target after the reset in test mode, pointer %0d, providers %0d %0d %0d %0d", cycle, ptr,
             provider_of(pred, 0), provider_of(pred, 1), provider_of(pred, 2), provider_of(pred, 3));
    if (ptr !== target_ptr || pred !== recorded) begin
      check_failed($sformatf("target prediction %h pointer %0d after the reset in test mode, expected %h and %0d",
                             pred, ptr, recorded, target_ptr));
    end
  endtask

  // Drive and observe every cycle
  initial begin
    wait (started);
    @(posedge clk);
    #(period_ns * 0.25);
    forever begin
      drive();
      #(period_ns * 0.5);
      sample();
      cycle++;
      -> cycle_done;
      @(posedge clk);
      #(period_ns * 0.25);
    end
  end

  // Main sequence
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == '0) random_state = 32'h1;

    // Clear the bench state
    cycle = 0;
    epoch = 0;
    checking = 1'b0;
    errors = 0;
    mismatches = 0;
    low_cycles = 0;
    release_cycle = 0;
    sweep_end_cycle = 32'h3FFF_FFFF;
    reset_left = 0;
    bench_head = '0;
    lookup_total = 0;
    max_latency = 0;
    responses = 0;
    hit_responses = 0;
    redirects = 0;
    back_to_back_redirects = 0;
    dropped_requests = 0;
    redirect_last_cycle = 1'b0;
    for (int i = 0; i < RECORDS; i++) blocks[i] = '0;
    for (int i = 0; i < 4096; i++) visits[i] = 0;
    for (int i = 0; i < 1024; i++) base_table[i] = '0;
    for (int i = 0; i < POOL_SIZE; i++) pool[i] = {16'd0, 24'(random_word())};
    set_program();
    plan_valid = 1'b0;
    plan_req_valid = 1'b0;
    plan_req_addr = '0;
    plan_req_taken = 1'b0;
    plan_redir_valid = 1'b0;
    plan_redir_ptr = '0;
    plan_target = -1;
    second_redirect = 1'b0;
    driven_target = -1;
    driven_from_stream = 1'b0;
    driven_after = '0;
    source_side = 1'b0;
    expect_hits = 1'b1;
    traffic_defaults();
    source = SOURCE_NONE;
    update_auto = 1'b0;
    offering = 1'b0;
    offer_config = 1'b0;
    offer_packet = '0;
    offer_cycle = 0;
    offer_reported = 1'b0;
    withdraw_update = 1'b0;
    packets_taken = 0;
    updates_taken = 0;
    configs_taken = 0;
    taken_since_reset = 0;
    done_at_release = 0;
    backpressure_cycles = 0;
    max_queue = 0;
    measuring = 1'b0;
    window_start = 0;
    window_taken = 0;
    window_stolen = 0;
    window_empty = 0;
    interval = 0.0;

    // Hold the pins quiet until the first edge
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    req_valid = 1'b0;
    req_addr = '0;
    req_taken = 1'b0;
    redir_valid = 1'b0;
    redir_ptr = '0;

    $display("test %s, seed %0d, period %.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * period_ns);
        $display("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    started = 1'b1;
    case (test_name)
      "workload": run_workload();
      "sequential", "loop_three", "loop_one", "same_side": run_stream(test_name);
      "redirect": run_redirect();
      "reset": run_reset();
      "config": run_config();
      "directed": run_directed();
      "random": run_random();
      "test_mode": run_test_mode();
      default: check_failed($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
