// Provider and alternate select
module tage_lookup_select
  import tage_pkg::*;
#(
  parameter int NUM_TABLES = 10
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  l3_valid,
  input  logic [NUM_TABLES-1:0]                 l3_read_mask,
  input  logic [PTR_BITS-1:0]                   l3_ptr,
  input  logic [NUM_TABLES*SLOTS-1:0]           look_hit,
  input  logic [NUM_TABLES*SLOTS*CTR_BITS-1:0]  look_counter,
  output logic                                  rsp_valid,
  output logic [SLOTS*12-1:0]                   rsp_pred,
  output logic [PTR_BITS-1:0]                   rsp_ptr
);

  logic [SLOTS*TABLE_BITS-1:0] provider;
  logic [SLOTS*TABLE_BITS-1:0] alternate;
  logic [SLOTS*CTR_BITS-1:0] provider_counter;
  logic [SLOTS*CTR_BITS-1:0] alternate_counter;

  // Pick the two longest hits of each slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [NUM_TABLES-1:0] hits;
    logic [NUM_TABLES-1:0] hit_above;
    logic [NUM_TABLES-1:0] two_above;
    logic [NUM_TABLES-1:0] provider_pick;
    logic [NUM_TABLES-1:0] alternate_pick;

    for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table
      assign hits[t] = look_hit[t*SLOTS+s] & l3_read_mask[t];
    end

    // Count hits above each table, as none, one, or two and more
    for (genvar t = 0; t < NUM_TABLES; t++) begin : g_above
      if (t == NUM_TABLES - 1) begin : g_top
        assign hit_above[t] = 1'b0;
        assign two_above[t] = 1'b0;
      end else begin : g_lower
        assign hit_above[t] = |hits[NUM_TABLES-1:t+1];
        assign two_above[t] = |(hits[NUM_TABLES-1:t+1] & hit_above[NUM_TABLES-1:t+1]);
      end
    end

    assign provider_pick = hits & ~hit_above;
    assign alternate_pick = hits & hit_above & ~two_above;

    // Select number and counter of each pick
    always_comb begin
      provider[s*TABLE_BITS+:TABLE_BITS] = '0;
      alternate[s*TABLE_BITS+:TABLE_BITS] = '0;
      provider_counter[s*CTR_BITS+:CTR_BITS] = '0;
      alternate_counter[s*CTR_BITS+:CTR_BITS] = '0;
      for (int t = 0; t < NUM_TABLES; t++) begin
        provider[s*TABLE_BITS+:TABLE_BITS] |= {TABLE_BITS{provider_pick[t]}} & TABLE_BITS'(t + 1);
        alternate[s*TABLE_BITS+:TABLE_BITS] |= {TABLE_BITS{alternate_pick[t]}} & TABLE_BITS'(t + 1);
        provider_counter[s*CTR_BITS+:CTR_BITS] |= {CTR_BITS{provider_pick[t]}} & look_counter[(t*SLOTS+s)*CTR_BITS+:CTR_BITS];
        alternate_counter[s*CTR_BITS+:CTR_BITS] |= {CTR_BITS{alternate_pick[t]}} & look_counter[(t*SLOTS+s)*CTR_BITS+:CTR_BITS];
      end
    end
  end

  // Result registers
  logic l4_valid;
  logic [PTR_BITS-1:0] l4_ptr;
  logic [SLOTS*TABLE_BITS-1:0] l4_provider;
  logic [SLOTS*TABLE_BITS-1:0] l4_alternate;
  logic [SLOTS*CTR_BITS-1:0] l4_provider_counter;
  logic [SLOTS*CTR_BITS-1:0] l4_alternate_counter;
  logic result_clk;

  tage_clock_gate u_result_gate (
    .clk(clk),
    .enable(rst | l3_valid | l4_valid),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge result_clk) begin
    l4_ptr <= l3_ptr;
    l4_provider <= provider;
    l4_alternate <= alternate;
    l4_provider_counter <= provider_counter;
    l4_alternate_counter <= alternate_counter;
  end

  // Format the response fields
  logic [SLOTS*12-1:0] prediction;

  for (genvar s = 0; s < SLOTS; s++) begin : g_field
    logic [CTR_BITS-1:0] counter;
    logic [CTR_BITS-1:0] alternate_value;

    assign counter = l4_provider_counter[s*CTR_BITS+:CTR_BITS];
    assign alternate_value = l4_alternate_counter[s*CTR_BITS+:CTR_BITS];
    assign prediction[s*12] = counter[2];
    assign prediction[s*12+1] = counter == 3'd3 || counter == 3'd4;
    assign prediction[s*12+2+:TABLE_BITS] = l4_provider[s*TABLE_BITS+:TABLE_BITS];
    assign prediction[s*12+6+:TABLE_BITS] = l4_alternate[s*TABLE_BITS+:TABLE_BITS];
    assign prediction[s*12+10] = alternate_value[2];
    assign prediction[s*12+11] = alternate_value == 3'd3 || alternate_value == 3'd4;
  end

  // Response registers, zero while not valid
  logic response_clk;

  tage_clock_gate u_response_gate (
    .clk(clk),
    .enable(rst | l4_valid | rsp_valid),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (rst || !l4_valid) begin
      rsp_valid <= 1'b0;
      rsp_pred <= '0;
      rsp_ptr <= '0;
    end else begin
      rsp_valid <= 1'b1;
      rsp_pred <= prediction;
      rsp_ptr <= l4_ptr;
    end
  end

endmodule
