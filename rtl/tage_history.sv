// Global history
module tage_history
  import tage_pkg::*;
#(
  parameter int NUM_TABLES = 10
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             l0_valid,
  input  logic                             l0_taken,
  input  logic                             l0_push_taken,
  input  logic [ADDR_BITS-1:0]             l0_addr,
  input  logic                             rebuild,
  input  logic [PTR_BITS-1:0]              rebuild_ptr,
  output logic [NUM_TABLES*INDEX_BITS-1:0] look_index,
  output logic [NUM_TABLES*TAG_BITS-1:0]   look_tag,
  output logic [PTR_BITS-1:0]              look_ptr,
  output logic [RING_BITS-1:0]             ring
);

  logic [PTR_BITS-1:0] head;
  logic [WINDOW_BITS-1:0] window;

  assign look_ptr = head + PTR_BITS'(1);

  // Ring, gated in groups of 32 bits
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = RING_BITS / GROUP_BITS;

  for (genvar g = 0; g < GROUPS; g++) begin : g_ring
    logic ring_clk;
    logic [GROUP_BITS-1:0] bits;

    tage_clock_gate u_ring_gate (
      .clk(clk),
      .enable(rst | (l0_valid && head[PTR_BITS-1:5] == 4'(g))),
      .test_enable(scan_en),
      .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      if (rst) begin
        bits <= '0;
      end else begin
        for (int i = 0; i < GROUP_BITS; i++) begin
          if (5'(i) == head[4:0]) begin
            bits[i] <= l0_push_taken;
          end
        end
      end
    end

    assign ring[g*GROUP_BITS+:GROUP_BITS] = bits;
  end

  // Rotate the ring to the redirect pointer
  logic [WINDOW_BITS-1:0] rebuilt_window;

  tage_ring_rotate u_rotate (
    .ring(ring),
    .pointer(rebuild_ptr),
    .window(rebuilt_window)
  );

  // Head and window
  logic state_clk;

  tage_clock_gate u_state_gate (
    .clk(clk),
    .enable(rst | l0_valid | rebuild),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      head <= '0;
      window <= '0;
    end else if (rebuild) begin
      head <= rebuild_ptr;
      window <= rebuilt_window;
    end else begin
      head <= look_ptr;
      window <= {window[WINDOW_BITS-2:0], l0_push_taken};
    end
  end

  // Folds and hash of each table
  for (genvar t = 0; t < NUM_TABLES; t++) begin : g_table
    localparam int LENGTH = history_length(NUM_TABLES, t + 1);
    localparam int INDEX_SPOT = LENGTH % INDEX_FOLD_BITS;
    localparam int TAG_SPOT = LENGTH % TAG_FOLD_BITS;
    localparam int TAG2_SPOT = LENGTH % TAG2_FOLD_BITS;

    logic [INDEX_FOLD_BITS-1:0] index_fold;
    logic [TAG_FOLD_BITS-1:0] tag_fold;
    logic [TAG2_FOLD_BITS-1:0] tag2_fold;
    logic [INDEX_FOLD_BITS-1:0] index_shifted;
    logic [TAG_FOLD_BITS-1:0] tag_shifted;
    logic [TAG2_FOLD_BITS-1:0] tag2_shifted;
    logic [INDEX_FOLD_BITS-1:0] index_rebuilt;
    logic [TAG_FOLD_BITS-1:0] tag_rebuilt;
    logic [TAG2_FOLD_BITS-1:0] tag2_rebuilt;
    logic [INDEX_BITS-1:0] index_base;
    logic [TAG_BITS-1:0] tag_base;
    logic outgoing;

    // Rotate each fold and drop the outgoing bit
    // The taken bit is left out here and XORed in after the hash, which keeps
    // it at the end of the index and tag logic.
    assign outgoing = window[LENGTH-1];

    always_comb begin
      index_shifted = {index_fold[INDEX_FOLD_BITS-2:0], index_fold[INDEX_FOLD_BITS-1]};
      index_shifted[INDEX_SPOT] = index_shifted[INDEX_SPOT] ^ outgoing;
      tag_shifted = {tag_fold[TAG_FOLD_BITS-2:0], tag_fold[TAG_FOLD_BITS-1]};
      tag_shifted[TAG_SPOT] = tag_shifted[TAG_SPOT] ^ outgoing;
      tag2_shifted = {tag2_fold[TAG2_FOLD_BITS-2:0], tag2_fold[TAG2_FOLD_BITS-1]};
      tag2_shifted[TAG2_SPOT] = tag2_shifted[TAG2_SPOT] ^ outgoing;
    end

    // Hash the lookup, taken bit last
    assign index_base = hash_index(l0_addr, index_shifted);
    assign tag_base = hash_tag(l0_addr, tag_shifted, tag2_shifted);
    assign look_index[t*INDEX_BITS+:INDEX_BITS] = index_base ^ {{(INDEX_BITS-1){1'b0}}, l0_taken};
    assign look_tag[t*TAG_BITS+:TAG_BITS] = tag_base ^ {{(TAG_BITS-2){1'b0}}, l0_taken, l0_taken};

    // Fold the rebuilt window with balanced trees
    for (genvar k = 0; k < TAG_FOLD_BITS; k++) begin : g_bit
      localparam int INDEX_TERMS = (k < INDEX_FOLD_BITS && k < LENGTH) ? (LENGTH - k + INDEX_FOLD_BITS - 1) / INDEX_FOLD_BITS : 0;
      localparam int TAG_TERMS = (k < LENGTH) ? (LENGTH - k + TAG_FOLD_BITS - 1) / TAG_FOLD_BITS : 0;
      localparam int TAG2_TERMS = (k < TAG2_FOLD_BITS && k < LENGTH) ? (LENGTH - k + TAG2_FOLD_BITS - 1) / TAG2_FOLD_BITS : 0;

      if (k < INDEX_FOLD_BITS) begin : g_index
        if (INDEX_TERMS == 0) begin : g_empty
          assign index_rebuilt[k] = 1'b0;
        end else begin : g_tree
          logic [INDEX_TERMS-1:0] terms;
          for (genvar n = 0; n < INDEX_TERMS; n++) begin : g_term
            assign terms[n] = rebuilt_window[k+n*INDEX_FOLD_BITS];
          end
          assign index_rebuilt[k] = ^terms;
        end
      end

      if (TAG_TERMS == 0) begin : g_tag_empty
        assign tag_rebuilt[k] = 1'b0;
      end else begin : g_tag_tree
        logic [TAG_TERMS-1:0] terms;
        for (genvar n = 0; n < TAG_TERMS; n++) begin : g_term
          assign terms[n] = rebuilt_window[k+n*TAG_FOLD_BITS];
        end
        assign tag_rebuilt[k] = ^terms;
      end

      if (k < TAG2_FOLD_BITS) begin : g_tag2
        if (TAG2_TERMS == 0) begin : g_empty
          assign tag2_rebuilt[k] = 1'b0;
        end else begin : g_tree
          logic [TAG2_TERMS-1:0] terms;
          for (genvar n = 0; n < TAG2_TERMS; n++) begin : g_term
            assign terms[n] = rebuilt_window[k+n*TAG2_FOLD_BITS];
          end
          assign tag2_rebuilt[k] = ^terms;
        end
      end
    end

    // Fold registers
    always_ff @(posedge state_clk) begin
      if (rst) begin
        index_fold <= '0;
        tag_fold <= '0;
        tag2_fold <= '0;
      end else if (rebuild) begin
        index_fold <= index_rebuilt;
        tag_fold <= tag_rebuilt;
        tag2_fold <= tag2_rebuilt;
      end else begin
        index_fold <= index_shifted ^ {{(INDEX_FOLD_BITS-1){1'b0}}, l0_taken};
        tag_fold <= tag_shifted ^ {{(TAG_FOLD_BITS-1){1'b0}}, l0_taken};
        tag2_fold <= tag2_shifted ^ {{(TAG2_FOLD_BITS-1){1'b0}}, l0_taken};
      end
    end
  end

endmodule
