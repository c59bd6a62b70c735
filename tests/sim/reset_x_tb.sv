// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.176;
  localparam int RESET_CYCLES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int QUIET_CYCLES = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic upd_valid = 1'b0;
  logic [71:0] upd_data = '0;
  logic req_valid = 1'b0;
  logic [39:0] req_addr = '0;
  logic req_taken = 1'b0;
  logic redir_valid = 1'b0;
  logic [8:0] redir_ptr = '0;
  wire upd_ready;
  wire rsp_valid;
  wire [47:0] rsp_pred;
  wire [8:0] rsp_ptr;
  wire [31:0] scan_out;

  tage dut (
    .upd_valid(upd_valid),
    .upd_data(upd_data),
    .upd_ready(upd_ready),
    .req_valid(req_valid),
    .req_addr(req_addr),
    .req_taken(req_taken),
    .redir_valid(redir_valid),
    .redir_ptr(redir_ptr),
    .rsp_valid(rsp_valid),
    .rsp_pred(rsp_pred),
    .rsp_ptr(rsp_ptr),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  string phase = "reset";
  int cycle = 0;
  int errors = 0;
  int responses = 0;
  int updates = 0;
  int redirects = 0;
  int unknown_idle = 0;
  int first_known [2] = '{-1, -1};
  bit packet_taken = 1'b0;
  bit config_due = 1'b0;

  // Lookups in flight and responses not yet sent back as updates
  logic [39:0] pending_addr [$];
  logic [39:0] answered_addr [$];
  logic [8:0] answered_ptr [$];
  logic [8:0] last_ptr = '0;
  logic [31:0] lfsr = 32'h1bad_cafe;

  function automatic logic [31:0] next_random();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr;
  endfunction

  task automatic report(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d (%s): %s", cycle, phase, what);
  endtask

  // Check the outputs of the cycle, then record what the edge takes
  // rsp_valid is a register output, so it is checked only once rst_n has been
  // low for the required cycles. upd_ready is gated by the pin and is checked
  // from the first edge.
  always @(negedge clk) begin
    if (cycle >= RESET_CYCLES && $isunknown(rsp_valid)) report($sformatf("rsp_valid is %b", rsp_valid));
    if ($isunknown(upd_ready)) report($sformatf("upd_ready is %b", upd_ready));
    if (!$isunknown(upd_ready) && first_known[0] < 0) first_known[0] = cycle;
    if (!$isunknown(rsp_valid) && first_known[1] < 0) first_known[1] = cycle;
    if (rsp_valid === 1'b1) begin
      if ($isunknown(rsp_pred)) report($sformatf("rsp_pred is %h in a valid cycle", rsp_pred));
      if ($isunknown(rsp_ptr)) report($sformatf("rsp_ptr is %h in a valid cycle", rsp_ptr));
      responses++;
      if (pending_addr.size() > 0) begin
        answered_addr.push_back(pending_addr.pop_front());
        answered_ptr.push_back(rsp_ptr);
        last_ptr = rsp_ptr;
      end
    end else if (rsp_valid === 1'b0 && ($isunknown(rsp_pred) || $isunknown(rsp_ptr))) begin
      unknown_idle++;
    end
    if (rst_n && req_valid && !redir_valid) pending_addr.push_back(req_addr);
    packet_taken = upd_valid && upd_ready === 1'b1;
    if (packet_taken) updates++;
  end

  // Change the inputs early in each cycle
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 8);
    cycle++;
  endtask

  // Drive one cycle of traffic
  task automatic traffic(bit allow_updates, bit allow_redirects);
    logic [31:0] draw;

    draw = next_random();

    // Keep an offered packet until it is taken
    if (packet_taken) upd_valid = 1'b0;
    if (config_due && !upd_valid) begin
      upd_data = {51'd0, 8'd4, 12'hfff, 1'b1};
      upd_valid = 1'b1;
      config_due = 1'b0;
    end
    if (allow_updates && !upd_valid && answered_addr.size() > 0) begin
      upd_data = '0;
      upd_data[40:1] = answered_addr.pop_front();
      upd_data[49:41] = answered_ptr.pop_front();
      upd_data[65:50] = 16'(next_random());
      upd_valid = 1'b1;
    end
    while (answered_addr.size() > 32) begin
      void'(answered_addr.pop_front());
      void'(answered_ptr.pop_front());
    end

    // Lookups on a small set of blocks, so that updates hit them
    redir_valid = allow_redirects && draw[7:0] < 8'd12;
    redir_ptr = last_ptr;
    if (redir_valid) redirects++;
    req_valid = !redir_valid && draw[8 +: 4] < 4'd9;
    req_addr = {28'h0_0c1_000, draw[12 +: 6], 6'd0} + 40'(draw[18 +: 3]);
    req_taken = draw[21];
  endtask

  initial begin
    $display("reset x: rst_n low for %0d cycles, idle inputs", RESET_CYCLES);
    repeat (RESET_CYCLES) next_cycle();
    rst_n = 1'b1;

    phase = "sweep";
    $display("reset x: reset released in cycle %0d, sweep of %0d cycles with lookups", cycle, SWEEP_CYCLES);
    repeat (SWEEP_CYCLES + 2) begin
      traffic(1'b0, 1'b0);
      next_cycle();
    end

    phase = "lookups";
    $display("reset x: cycle %0d, lookups and updates for %0d cycles", cycle, TRAFFIC_CYCLES);
    for (int i = 0; i < TRAFFIC_CYCLES; i++) begin
      config_due |= i == TRAFFIC_CYCLES / 4;
      traffic(1'b1, i >= TRAFFIC_CYCLES / 2);
      next_cycle();
      if (i % 100 == 99) $display("reset x: cycle %0d, %0d responses, %0d updates taken, %0d redirects, %0d errors",
                                  cycle, responses, updates, redirects, errors);
    end

    phase = "quiet";
    req_valid = 1'b0;
    redir_valid = 1'b0;
    upd_valid = 1'b0;
    repeat (QUIET_CYCLES) next_cycle();

    $display("reset x: upd_ready known from cycle %0d, rsp_valid from cycle %0d", first_known[0], first_known[1]);
    $display("reset x: %0d cycles with rsp_valid low and rsp_pred or rsp_ptr unknown", unknown_idle);
    if (responses == 0 || updates == 0) report($sformatf("too little traffic: %0d responses, %0d updates", responses, updates));
    $display("reset x: %0d cycles, %0d responses, %0d updates taken, %0d redirects, %0d errors",
             cycle, responses, updates, redirects, errors);
    $finish;
  end

endmodule
