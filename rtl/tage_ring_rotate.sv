// History ring rotate
module tage_ring_rotate
  import tage_pkg::*;
(
  input  logic [RING_BITS-1:0]   ring,
  input  logic [PTR_BITS-1:0]    pointer,
  output logic [WINDOW_BITS-1:0] window
);

  // The reversed ring rotated left by the pointer puts ring[pointer - 1 - j]
  // at bit j. The largest shift goes first, so synthesis trims every later
  // level to the bits that reach the 256-bit window.
  logic [RING_BITS-1:0] stage [PTR_BITS+1];

  // Reverse the ring
  for (genvar i = 0; i < RING_BITS; i++) begin : g_reverse
    assign stage[0][i] = ring[RING_BITS-1-i];
  end

  // Rotate by each pointer bit, most significant first
  for (genvar level = 0; level < PTR_BITS; level++) begin : g_level
    localparam int SHIFT = 1 << (PTR_BITS - 1 - level);
    assign stage[level+1] = pointer[PTR_BITS-1-level] ? {stage[level][RING_BITS-1-SHIFT:0], stage[level][RING_BITS-1-:SHIFT]} : stage[level];
  end

  assign window = stage[PTR_BITS][WINDOW_BITS-1:0];

endmodule
