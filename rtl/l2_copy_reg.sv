// One copy of a triplicated register

// Kept as its own cell so that synthesis never merges the three copies. The copies hold data
// only (store data, beats, write data), so they have no reset and map to enable flops.
(* keep_hierarchy *)
module l2_copy_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             en,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (en) begin
      q <= d;
    end
  end

endmodule
