// Tile write buffer
module tage_write_buffer
  import tage_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             look_read,
  input  logic                             look_side,
  input  logic [INDEX_BITS-1:0]            look_index,
  output logic                             look_hit,
  output logic [WORD_BITS-1:0]             look_word,
  input  logic                             read_side,
  input  logic [INDEX_BITS-1:0]            read_index,
  output logic                             read_hit,
  output logic [WORD_BITS-1:0]             read_word,
  input  logic                             write_side,
  input  logic [INDEX_BITS-1:0]            write_index,
  input  logic                             write_valid,
  input  logic [WORD_BITS-1:0]             write_word,
  input  logic [WORD_BITS-1:0]             write_old_word,
  output logic                             write_match,
  output logic                             full,
  output logic [1:0]                       drain_ready,
  output logic [1:0]                       drain_first,
  output logic [1:0][INDEX_BITS-1:0]       drain_index,
  output logic [1:0][WORD_BITS-1:0]        drain_word,
  input  logic [1:0]                       drain
);

  localparam int AGE_BITS = BUFFER_DEPTH * (BUFFER_DEPTH - 1) / 2;

  // Bit of the age triangle for the entry pair first < second
  function automatic int age_bit(input int first, input int second);
    return first * (2 * BUFFER_DEPTH - first - 1) / 2 + second - first - 1;
  endfunction

  logic [BUFFER_DEPTH-1:0]                 entry_valid;
  logic [BUFFER_DEPTH-1:0]                 entry_side;
  logic [BUFFER_DEPTH-1:0][INDEX_BITS-1:0] entry_index;
  logic [BUFFER_DEPTH-1:0][WORD_BITS-1:0]  entry_word;
  logic [AGE_BITS-1:0]                     entry_age;

  // Expand the age triangle, older[i][j] when entry i is older than j
  logic [BUFFER_DEPTH-1:0][BUFFER_DEPTH-1:0] older;

  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      for (int j = 0; j < BUFFER_DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = entry_age[age_bit(i, j)];
        end else if (i > j) begin
          older[i][j] = ~entry_age[age_bit(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Find the oldest entry overall and on each side
  logic [1:0][BUFFER_DEPTH-1:0] on_side;
  logic [1:0][BUFFER_DEPTH-1:0] first_on_side;
  logic [BUFFER_DEPTH-1:0]      first_overall;

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      on_side[0][e] = entry_valid[e] & ~entry_side[e];
      on_side[1][e] = entry_valid[e] & entry_side[e];
    end
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      first_overall[e] = entry_valid[e];
      first_on_side[0][e] = on_side[0][e];
      first_on_side[1][e] = on_side[1][e];
      for (int j = 0; j < BUFFER_DEPTH; j++) begin
        if (j != e) begin
          first_overall[e] = first_overall[e] & (~entry_valid[j] | older[e][j]);
          first_on_side[0][e] = first_on_side[0][e] & (~on_side[0][j] | older[e][j]);
          first_on_side[1][e] = first_on_side[1][e] & (~on_side[1][j] | older[e][j]);
        end
      end
    end
  end

  // Offer the oldest word of each side for write-back
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      drain_ready[s] = |on_side[s];
      drain_first[s] = |(first_overall & on_side[s]);
      drain_index[s] = '0;
      drain_word[s] = '0;
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        drain_index[s] = drain_index[s] | ({INDEX_BITS{first_on_side[s][e]}} & entry_index[e]);
        drain_word[s] = drain_word[s] | ({WORD_BITS{first_on_side[s][e]}} & entry_word[e]);
      end
    end
  end

  // Match the U2 read
  logic [BUFFER_DEPTH-1:0] read_match;

  always_comb begin
    read_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      read_match[e] = entry_valid[e] & (entry_side[e] == read_side) & (entry_index[e] == read_index);
      read_word = read_word | ({WORD_BITS{read_match[e]}} & entry_word[e]);
    end
  end

  assign read_hit = |read_match;

  // Match the U5 write and pick a free entry
  logic [BUFFER_DEPTH-1:0] write_hit;
  logic [BUFFER_DEPTH-1:0] free_entry;
  logic [BUFFER_DEPTH-1:0] merge;
  logic [BUFFER_DEPTH-1:0] insert;
  logic [BUFFER_DEPTH-1:0] release_entry;
  logic [BUFFER_DEPTH-1:0] load;
  logic                    insert_any;

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      write_hit[e] = entry_valid[e] & (entry_side[e] == write_side) & (entry_index[e] == write_index);
    end
  end

  assign write_match = |write_hit;

  assign full = &entry_valid;
  assign insert_any = write_valid & ~write_match;

  always_comb begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      free_entry[e] = ~entry_valid[e];
      for (int j = 0; j < e; j++) begin
        free_entry[e] = free_entry[e] & entry_valid[j];
      end
    end
  end

  assign merge = {BUFFER_DEPTH{write_valid}} & write_hit;
  assign insert = {BUFFER_DEPTH{insert_any}} & free_entry;
  assign load = merge | insert;

  // Release the drained entry unless U5 merges into it in the same cycle
  assign release_entry = (({BUFFER_DEPTH{drain[0]}} & first_on_side[0]) | ({BUFFER_DEPTH{drain[1]}} & first_on_side[1])) & ~merge;

  // Entry valid bits
  logic valid_clk;

  tage_clock_gate u_valid_gate (
    .clk(clk),
    .enable(rst | (|load) | (|release_entry)),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | load) & ~release_entry;
    end
  end

  // Entry contents, one gate per entry
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : g_entry
    logic entry_clk;

    tage_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic                  side;
    logic [INDEX_BITS-1:0] index;
    logic [WORD_BITS-1:0]  word;

    always_ff @(posedge entry_clk) begin
      side <= write_side;
      index <= write_index;
      word <= write_word;
    end

    assign entry_side[e] = side;
    assign entry_index[e] = index;
    assign entry_word[e] = word;
  end

  // Make a new entry the youngest
  logic age_clk;

  tage_clock_gate u_age_gate (
    .clk(clk),
    .enable(insert_any),
    .test_enable(scan_en),
    .gated_clk(age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      for (int j = i + 1; j < BUFFER_DEPTH; j++) begin
        if (free_entry[j]) begin
          entry_age[age_bit(i, j)] <= 1'b1;
        end else if (free_entry[i]) begin
          entry_age[age_bit(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Match the L1 lookup
  // Only the four match bits see the late lookup index. A U5 merge at the end
  // of L1 overwrites a matched entry, so its old word is saved for L2. That
  // word equals the one U5 read, because the same-word hazard and the U5
  // forward keep a pending update's word current.
  logic [BUFFER_DEPTH-1:0] look_match;
  logic                    look_merged;
  logic [WORD_BITS-1:0]    look_saved;
  logic [WORD_BITS-1:0]    look_entry_word;
  logic                    match_clk;
  logic                    saved_clk;

  tage_clock_gate u_match_gate (
    .clk(clk),
    .enable(rst | look_read | (|look_match)),
    .test_enable(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (rst) begin
      look_match <= '0;
      look_merged <= 1'b0;
    end else begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        look_match[e] <= look_read & entry_valid[e] & (entry_side[e] == look_side) & (entry_index[e] == look_index);
      end
      look_merged <= look_read & write_valid & write_match & (write_side == look_side) & (write_index == look_index);
    end
  end

  tage_clock_gate u_saved_gate (
    .clk(clk),
    .enable(look_read & write_match),
    .test_enable(scan_en),
    .gated_clk(saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    look_saved <= write_old_word;
  end

  // Select the lookup word at L2
  always_comb begin
    look_entry_word = '0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      look_entry_word = look_entry_word | ({WORD_BITS{look_match[e]}} & entry_word[e]);
    end
  end

  assign look_hit = |look_match;
  assign look_word = look_merged ? look_saved : look_entry_word;

endmodule
