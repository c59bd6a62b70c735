// Allocation choice of one slot
module tage_alloc #(
  parameter int NUM_TABLES = 10
) (
  input  logic [NUM_TABLES-1:0] candidate,
  input  logic                  choose_second,
  output logic [NUM_TABLES-1:0] allocate
);

  logic [NUM_TABLES-1:0] lowest;
  logic [NUM_TABLES-1:0] remaining;
  logic [NUM_TABLES-1:0] second;

  // Isolate the two lowest candidates
  assign lowest = candidate & (~candidate + NUM_TABLES'(1));
  assign remaining = candidate & ~lowest;
  assign second = remaining & (~remaining + NUM_TABLES'(1));

  // Take the second lowest only when there is one
  assign allocate = (choose_second & (|remaining)) ? second : lowest;

endmodule
