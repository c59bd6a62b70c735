// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 32;
  localparam int MAX_CYCLES = 4096;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire upd_ready, rsp_valid;
  wire [47:0] rsp_pred;
  wire [8:0] rsp_ptr;

  tage dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .upd_valid(1'b0),
    .upd_data(72'd0),
    .upd_ready(upd_ready),
    .req_valid(1'b0),
    .req_addr(40'd0),
    .req_taken(1'b0),
    .redir_valid(1'b0),
    .redir_ptr(9'd0),
    .rsp_valid(rsp_valid),
    .rsp_pred(rsp_pred),
    .rsp_ptr(rsp_ptr),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run the clock at the scan period
  real period;
  int period_ps;

  initial begin
    if (!$value$plusargs("period_ps=%d", period_ps)) $fatal(1, "scan shift: no +period_ps= given");
    period = period_ps / 1000.0;
    forever #(period / 2) clk = ~clk;
  end

  int length [CHAINS];
  int inverts [CHAINS];
  bit [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] response [MAX_CYCLES];
  int cycles;

  function automatic string sense(int invert);
    return invert ? "inverting" : "not inverting";
  endfunction

  // Whether scan_out[chain] repeats source's pattern after delay cycles
  function automatic bit delivers(int chain, int source, int delay, bit invert);
    for (int t = delay; t < cycles; t++) begin
      if (response[t][chain] !== (stimulus[t - delay][source] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string chain_file;
    int fd, chain, chain_length, chain_inverts, longest, passed, mismatches;
    bit [30:0] lfsr;

    // Read the chains traced in the database
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "scan shift: no +chains= file given");
    fd = $fopen(chain_file, "r");
    if (fd == 0) $fatal(1, "scan shift: cannot open %s", chain_file);
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    while ($fscanf(fd, "%d %d %d\n", chain, chain_length, chain_inverts) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "scan shift: chain %0d out of range in %s", chain, chain_file);
      length[chain] = chain_length;
      inverts[chain] = chain_inverts;
    end
    $fclose(fd);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] < 0) $fatal(1, "scan shift: chain %0d missing from %s", i, chain_file);
      if (length[i] > longest) longest = length[i];
    end

    // Give every chain its own pseudo-random sequence, longer than twice the
    // longest chain
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) $fatal(1, "scan shift: %0d cycles exceed %0d", cycles, MAX_CYCLES);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 31'h2545_f491 ^ (31'(c + 1) * 31'h0019_660d);
      for (int t = 0; t < cycles; t++) begin
        stimulus[t][c] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %.1f ns", CHAINS, longest, cycles, period);

    // Shift, sampling each output before the next input is applied
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      response[t] = scan_out;
      scan_in = stimulus[t];
      if (t % 100 == 99) $display("scan shift: cycle %0d of %0d", t + 1, cycles);
    end

    // Compare each output with its chain's pattern
    passed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > 0 && delivers(c, c, length[c], inverts[c][0])) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %s, %0d bits compared", c, length[c], sense(inverts[c]),
                 cycles - length[c]);
        continue;
      end
      mismatches = 0;
      if (length[c] > 0) begin
        for (int t = length[c]; t < cycles; t++) begin
          if (response[t][c] !== (stimulus[t - length[c]][c] ^ inverts[c][0])) mismatches++;
        end
      end
      $display("FAIL chain %0d: scan_out[%0d] does not deliver the pattern at %0d flops, %s (%0d of %0d bits differ)",
               c, c, length[c], sense(inverts[c]), mismatches, cycles - length[c]);
      begin : search
        for (int source = 0; source < CHAINS; source++) begin
          for (int delay = 0; delay <= cycles - 64; delay++) begin
            for (int invert = 0; invert < 2; invert++) begin
              if (delivers(c, source, delay, invert[0])) begin
                $display("  it delivers scan_in[%0d] after %0d cycles, %s", source, delay, sense(invert));
                disable search;
              end
            end
          end
        end
        $display("  it delivers no shifted copy of any scan input");
      end
    end

    $display("scan shift: %0d of %0d chains pass", passed, CHAINS);
    $finish;
  end

endmodule
