// Bitwise majority of three copies, with one outvoted flag per copy

module l2_voter #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] y,
  output logic             flag_a,
  output logic             flag_b,
  output logic             flag_c
);

  assign y = (a & b) | (a & c) | (b & c);

  // A copy is outvoted in a bit exactly when the other two agree against it.
  assign flag_a = |((a ^ b) & (a ^ c));
  assign flag_b = |((b ^ a) & (b ^ c));
  assign flag_c = |((c ^ a) & (c ^ b));

endmodule
