// Allocation target checks
module tage_alloc_check
  import tage_pkg::*;
#(
  parameter int TABLE = 0
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 scan_en,
  input logic                 u3_valid,
  input logic                 u4_valid,
  input logic [TAG_BITS-1:0]  u4_tag,
  input logic [WORD_BITS-1:0] u4_word,
  input logic [SLOTS-1:0]     result_hit,
  input logic                 u5_valid,
  input logic [SLOTS-1:0]     u5_allocate,
  input logic [TAG_BITS-1:0]  u5_tag,
  input logic [SLOTS-1:0]     u5_taken,
  input logic [WORD_BITS-1:0] u5_word,
  input logic [SLOTS-1:0]     slot_changed
);

  // Hold scan_en low
  // In shift every gated register loads, the table mask among them, so an
  // update in flight can lose its tiles. The sign-off holds it low as well.
  always_comb begin
    assume (!scan_en);
  end

  // Wait for the first reset
  // Registers start at any value, so nothing is checked before reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Tile stages follow the engine
  always_comb begin
    if (reset_seen) begin
      u3_follows: assert (u3_valid == (u_engine.u3_valid & u_engine.enable_mask[TABLE]));
      u4_follows: assert (u4_valid == (u_engine.u4_valid & u_engine.enable_mask[TABLE]));
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [TAG_BITS-1:0]    tag;
    logic [CTR_BITS-1:0]    counter;
    logic [USEFUL_BITS-1:0] useful;
    logic                   without_useful;

    assign tag = u5_word[ENTRY_BITS*s +: TAG_BITS];
    assign counter = u5_word[ENTRY_BITS*s+TAG_BITS +: CTR_BITS];
    assign useful = u5_word[ENTRY_BITS*s+TAG_BITS+CTR_BITS +: USEFUL_BITS];
    assign without_useful = (tag != u5_tag) | (counter != (u5_taken[s] ? 3'd4 : 3'd3));

    // Hits at U4 match the held word
    always_comb begin
      if (reset_seen & u4_valid) begin
        hit_matches: assert (result_hit[s] == (u4_word[ENTRY_BITS*s +: TAG_BITS] == u4_tag));
      end
    end

    // Allocate only over a missing entry of useful count 0
    always_comb begin
      if (reset_seen & u5_valid & u5_allocate[s]) begin
        useful_zero: assert (useful == 2'd0);
        tag_missed: assert (tag != u5_tag);
        useful_term_unused: assert (slot_changed[s] == without_useful);
        allocated: cover (1'b1);
      end
    end
  end

endmodule

bind tage_tile tage_alloc_check #(
  .TABLE(TABLE)
) u_alloc_check (
  .clk(clk),
  .rst(rst),
  .scan_en(scan_en),
  .u3_valid(u3_valid),
  .u4_valid(u4_valid),
  .u4_tag(u4_tag),
  .u4_word(u4_word),
  .result_hit(result_hit),
  .u5_valid(u5_valid),
  .u5_allocate(u5_allocate),
  .u5_tag(u5_tag),
  .u5_taken(u5_taken),
  .u5_word(u5_word),
  .slot_changed(slot_changed)
);
