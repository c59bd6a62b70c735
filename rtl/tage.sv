// Vulpecula-TAGE tagged tables
module tage
  import tage_pkg::*;
#(
  parameter int NUM_TABLES = DEFAULT_NUM_TABLES
) (
  input  logic                   upd_valid,
  input  logic [PACKET_BITS-1:0] upd_data,
  output logic                   upd_ready,
  input  logic                   req_valid,
  input  logic [ADDR_BITS-1:0]   req_addr,
  input  logic                   req_taken,
  input  logic                   redir_valid,
  input  logic [PTR_BITS-1:0]    redir_ptr,
  output logic                   rsp_valid,
  output logic [SLOTS*12-1:0]    rsp_pred,
  output logic [PTR_BITS-1:0]    rsp_ptr,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [31:0]            scan_in,
  output logic [31:0]            scan_out
);

  // Scan chains are stitched after synthesis
  logic unused_inputs;
  logic engine_busy;

  assign unused_inputs = ^{scan_in, engine_busy};
  assign scan_out = '0;

  // Reset register
  logic rst_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign rst = !rst_q;

  // Pin valid registers
  // These run on the free clock. The raw rst_n pin, not rst_q, clears the
  // request and redirect valids, so a request in the first cycle after reset
  // is taken.
  logic l0_request_valid;
  logic l0_redirect_valid;
  logic update_in_valid;
  logic ready_q;
  logic update_take;
  logic ready_next;

  assign upd_ready = ready_q & rst_n;
  assign update_take = upd_valid & upd_ready;

  always_ff @(posedge clk) begin
    l0_request_valid <= req_valid & rst_n & ~redir_valid;
    l0_redirect_valid <= redir_valid & rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_in_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      update_in_valid <= update_take;
      ready_q <= ready_next;
    end
  end

  // Request pin registers
  logic request_clk;
  logic l0_taken;
  logic [ADDR_BITS-1:0] l0_addr;

  tage_clock_gate u_request_gate (
    .clk(clk),
    .enable(req_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    l0_taken <= req_taken;
    l0_addr <= req_addr;
  end

  // Copy the taken bit for the ring
  // The ring and window take their own copy of the taken bit, which keeps
  // the 512 ring loads off the L1 hash path.
  logic push_clk;
  logic l0_push_taken;

  tage_clock_gate u_push_gate (
    .clk(clk),
    .enable(req_valid & rst_n & ~redir_valid),
    .test_enable(scan_en),
    .gated_clk(push_clk)
  );

  always_ff @(posedge push_clk) begin
    l0_push_taken <= req_taken;
  end

  // Redirect pin register
  logic redirect_clk;
  logic [PTR_BITS-1:0] l0_redirect_ptr;

  tage_clock_gate u_redirect_gate (
    .clk(clk),
    .enable(redir_valid),
    .test_enable(scan_en),
    .gated_clk(redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    l0_redirect_ptr <= redir_ptr;
  end

  // Update input register
  logic update_clk;
  logic [PACKET_BITS-1:0] update_in_data;

  tage_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_take),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_in_data <= upd_data;
  end

  // Post-reset sweep
  // The flag is already set in the later reset cycles, where the banks only
  // see repeated zero writes to address 0.
  logic sweep_clk;
  logic sweep;
  logic [INDEX_BITS-1:0] sweep_address;
  logic sweep_continues;

  tage_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(rst | sweep),
    .test_enable(scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (rst) begin
      sweep <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep <= sweep_continues;
      sweep_address <= sweep_address + INDEX_BITS'(1);
    end
  end

  assign sweep_continues = sweep && sweep_address != INDEX_BITS'(SWEEP_CYCLES - 1);

  // Update queue
  logic queue_valid;
  logic [PACKET_BITS-1:0] queue_data;
  logic [4:0] queue_count;
  logic queue_pop;

  tage_update_queue u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(update_in_valid),
    .push_data(update_in_data),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_data(queue_data),
    .count(queue_count)
  );

  // Decide the ready register
  // The queue pop comes late from the engine, so both outcomes are compared
  // first and the pop selects between them.
  logic [5:0] queue_load;
  logic room;

  assign queue_load = 6'(queue_count) + 6'(update_in_valid) + 6'(upd_ready);
  assign room = queue_pop ? queue_load <= 6'd16 : queue_load <= 6'd15;
  assign ready_next = !sweep_continues && room;

  // History and lookup hash
  logic [NUM_TABLES*INDEX_BITS-1:0] look_index;
  logic [NUM_TABLES*TAG_BITS-1:0] look_tag;
  logic [PTR_BITS-1:0] look_ptr;
  logic [RING_BITS-1:0] ring;

  tage_history #(
    .NUM_TABLES(NUM_TABLES)
  ) u_history (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .l0_valid(l0_request_valid),
    .l0_taken(l0_taken),
    .l0_push_taken(l0_push_taken),
    .l0_addr(l0_addr),
    .rebuild(l0_redirect_valid),
    .rebuild_ptr(l0_redirect_ptr),
    .look_index(look_index),
    .look_tag(look_tag),
    .look_ptr(look_ptr),
    .ring(ring)
  );

  // Sample the table mask at L1
  logic [NUM_TABLES-1:0] enable_mask;
  logic steal;
  logic look_side;
  logic [NUM_TABLES-1:0] look_read;

  assign look_side = l0_addr[0];
  assign look_read = enable_mask & {NUM_TABLES{l0_request_valid & ~sweep & ~steal}};

  // Update engine
  logic [NUM_TABLES*SLOTS-1:0] result_hit;
  logic [NUM_TABLES*SLOTS*CTR_BITS-1:0] result_ctr;
  logic [NUM_TABLES*SLOTS*USEFUL_BITS-1:0] result_useful;
  logic [NUM_TABLES-1:0] stall_request;
  logic pipe_advance;
  logic [NUM_TABLES-1:0] issue;
  logic issue_side;
  logic [NUM_TABLES*INDEX_BITS-1:0] issue_index;
  logic [NUM_TABLES*TAG_BITS-1:0] issue_tag;
  logic [NUM_TABLES-1:0] u5_valid;
  logic [SLOTS-1:0] u5_taken;
  logic [NUM_TABLES*SLOTS*2-1:0] u5_counter_op;
  logic [NUM_TABLES*SLOTS*2-1:0] u5_useful_op;
  logic [NUM_TABLES*SLOTS-1:0] u5_allocate;

  tage_update_engine #(
    .NUM_TABLES(NUM_TABLES)
  ) u_engine (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .queue_valid(queue_valid),
    .queue_data(queue_data),
    .queue_count(queue_count),
    .ring(ring),
    .look_read(look_read),
    .look_side(look_side),
    .look_index(look_index),
    .result_hit(result_hit),
    .result_ctr(result_ctr),
    .result_useful(result_useful),
    .stall_request(stall_request),
    .queue_pop(queue_pop),
    .enable_mask(enable_mask),
    .steal(steal),
    .pipe_advance(pipe_advance),
    .issue(issue),
    .issue_side(issue_side),
    .issue_index(issue_index),
    .issue_tag(issue_tag),
    .u5_valid(u5_valid),
    .u5_taken(u5_taken),
    .u5_counter_op(u5_counter_op),
    .u5_useful_op(u5_useful_op),
    .u5_allocate(u5_allocate),
    .engine_busy(engine_busy)
  );

  // Tiles
  logic [NUM_TABLES*SLOTS-1:0] look_hit;
  logic [NUM_TABLES*SLOTS*CTR_BITS-1:0] look_counter;

  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table
    tage_tile #(
      .TABLE(t)
    ) u_tile (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .sweep(sweep),
      .sweep_address(sweep_address),
      .look_read(look_read[t]),
      .look_side(look_side),
      .look_index(look_index[t*INDEX_BITS+:INDEX_BITS]),
      .look_tag(look_tag[t*TAG_BITS+:TAG_BITS]),
      .issue(issue[t]),
      .issue_side(issue_side),
      .issue_index(issue_index[t*INDEX_BITS+:INDEX_BITS]),
      .issue_tag(issue_tag[t*TAG_BITS+:TAG_BITS]),
      .pipe_advance(pipe_advance),
      .u5_valid(u5_valid[t]),
      .u5_taken(u5_taken),
      .u5_counter_op(u5_counter_op[t*SLOTS*2+:SLOTS*2]),
      .u5_useful_op(u5_useful_op[t*SLOTS*2+:SLOTS*2]),
      .u5_allocate(u5_allocate[t*SLOTS+:SLOTS]),
      .look_hit(look_hit[t*SLOTS+:SLOTS]),
      .look_counter(look_counter[t*SLOTS*CTR_BITS+:SLOTS*CTR_BITS]),
      .result_hit(result_hit[t*SLOTS+:SLOTS]),
      .result_ctr(result_ctr[t*SLOTS*CTR_BITS+:SLOTS*CTR_BITS]),
      .result_useful(result_useful[t*SLOTS*USEFUL_BITS+:SLOTS*USEFUL_BITS]),
      .stall_request(stall_request[t])
    );
  end

  // Carry the lookup from L1 to L3
  logic l2_clk;
  logic l2_valid;
  logic [PTR_BITS-1:0] l2_ptr;
  logic [NUM_TABLES-1:0] l2_read_mask;

  tage_clock_gate u_l2_gate (
    .clk(clk),
    .enable(rst | l0_request_valid | l2_valid),
    .test_enable(scan_en),
    .gated_clk(l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l0_request_valid;
    end
  end

  always_ff @(posedge l2_clk) begin
    l2_ptr <= look_ptr;
    l2_read_mask <= look_read;
  end

  logic l3_clk;
  logic l3_valid;
  logic [PTR_BITS-1:0] l3_ptr;
  logic [NUM_TABLES-1:0] l3_read_mask;

  tage_clock_gate u_l3_gate (
    .clk(clk),
    .enable(rst | l2_valid | l3_valid),
    .test_enable(scan_en),
    .gated_clk(l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    if (rst) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= l2_valid;
    end
  end

  always_ff @(posedge l3_clk) begin
    l3_ptr <= l2_ptr;
    l3_read_mask <= l2_read_mask;
  end

  // Provider select and response
  tage_lookup_select #(
    .NUM_TABLES(NUM_TABLES)
  ) u_select (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .l3_valid(l3_valid),
    .l3_read_mask(l3_read_mask),
    .l3_ptr(l3_ptr),
    .look_hit(look_hit),
    .look_counter(look_counter),
    .rsp_valid(rsp_valid),
    .rsp_pred(rsp_pred),
    .rsp_ptr(rsp_ptr)
  );

endmodule
