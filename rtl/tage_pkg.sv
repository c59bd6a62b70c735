// Vulpecula-TAGE constants and hash
package tage_pkg;

  localparam int SLOTS = 4;
  localparam int TAG_BITS = 11;
  localparam int CTR_BITS = 3;
  localparam int USEFUL_BITS = 2;
  localparam int ENTRY_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int INDEX_BITS = 8;
  localparam int ADDR_BITS = 40;
  localparam int PTR_BITS = 9;
  localparam int RING_BITS = 512;
  localparam int WINDOW_BITS = 256;
  localparam int MAX_TABLES = 12;
  localparam int DEFAULT_NUM_TABLES = 8;
  localparam int TABLE_BITS = 4;
  localparam int PACKET_BITS = 72;
  localparam int QUEUE_DEPTH = 16;
  localparam int BUFFER_DEPTH = 4;
  localparam int SWEEP_CYCLES = 256;

  // Fold widths
  localparam int INDEX_FOLD_BITS = 8;
  localparam int TAG_FOLD_BITS = 11;
  localparam int TAG2_FOLD_BITS = 10;

  // Configuration reset values
  localparam logic [7:0] AGING_PERIOD_RESET = 8'd32;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // Geometric history length of table number (1-based) for a table count
  function automatic int history_length(input int num_tables, input int table_number);
    int lengths [12];
    case (num_tables)
      8: lengths = '{4, 7, 13, 24, 43, 78, 141, 256, 0, 0, 0, 0};
      9: lengths = '{4, 7, 11, 19, 32, 54, 91, 152, 256, 0, 0, 0};
      10: lengths = '{4, 6, 10, 16, 25, 40, 64, 102, 161, 256, 0, 0};
      11: lengths = '{4, 6, 9, 14, 21, 32, 49, 74, 111, 169, 256, 0};
      default: lengths = '{4, 6, 9, 12, 18, 26, 39, 56, 82, 120, 175, 256};
    endcase
    return lengths[table_number - 1];
  endfunction

  // Fold the newest length bits of a window into width bits
  function automatic logic [10:0] fold_window(input logic [WINDOW_BITS-1:0] window,
                                             input int length, input int width);
    logic [10:0] folded;
    folded = '0;
    for (int j = 0; j < WINDOW_BITS; j++) begin
      if (j < length) begin
        folded[j % width] = folded[j % width] ^ window[j];
      end
    end
    return folded;
  endfunction

  // Table index from block address and index fold
  function automatic logic [INDEX_BITS-1:0] hash_index(input logic [ADDR_BITS-1:0] addr,
                                                       input logic [INDEX_FOLD_BITS-1:0] index_fold);
    return addr[8:1] ^ addr[16:9] ^ index_fold;
  endfunction

  // Table tag from block address and the two tag folds
  function automatic logic [TAG_BITS-1:0] hash_tag(input logic [ADDR_BITS-1:0] addr,
                                                   input logic [TAG_FOLD_BITS-1:0] tag_fold,
                                                   input logic [TAG2_FOLD_BITS-1:0] tag2_fold);
    return addr[11:1] ^ addr[22:12] ^ tag_fold ^ {tag2_fold, 1'b0};
  endfunction

  // Slot commands of the update engine
  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_INCREMENT = 2'd1;
  localparam logic [1:0] OP_DECREMENT = 2'd2;

endpackage
