// Update packet queue
module tage_update_queue
  import tage_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [PACKET_BITS-1:0] push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [PACKET_BITS-1:0] head_data,
  output logic [4:0]             count
);

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [PACKET_BITS-1:0] entries [QUEUE_DEPTH];

  // Pointers and count
  logic control_clk;

  tage_clock_gate u_control_gate (
    .clk(clk),
    .enable(rst | push | pop),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // Entries, each behind its own gate
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [PACKET_BITS-1:0] stored;

    tage_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 4'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[e] = stored;
  end

  // Head of queue
  assign head_valid = count != 5'd0;
  assign head_data = entries[read_pointer];

endmodule
