// SRAM model with X corruption
`timescale 1ns/1ps

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 64;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer corruptions = 0;
  reg corrupted;

  // Write, then read the old word
  // Writes replace the word, as in tb/fakeram_256x64.sv. An unknown address
  // or write enable corrupts every word, as the kit's model does, and an
  // unknown chip enable corrupts every word that a write could reach.
  always @(posedge clk) begin
    corrupted = 1'b0;
    if (ce_in === 1'b1) begin
      if (^addr_in === 1'bx || ^we_in === 1'bx) begin
        for (int j = 0; j < WORD_DEPTH; j++) mem[j] <= 'x;
        corrupted = 1'b1;
        rd_out <= 'x;
      end else begin
        if (we_in) mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (int j = 0; j < WORD_DEPTH; j++) mem[j] <= 'x;
        end else begin
          mem[addr_in] <= 'x;
        end
        corrupted = 1'b1;
      end
      rd_out <= 'x;
    end

    // Report the first corruption of each instance
    if (corrupted) begin
      corruptions = corruptions + 1;
      if (corruptions == 1)
        $display("fakeram: %m corrupted at %0.3f ns (ce_in %b, we_in %b, addr_in %h)", $realtime, ce_in, we_in, addr_in);
    end
  end

endmodule
