// Reset synchroniser, asynchronous assert and synchronous release

module l2_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic released;

  l2_sync u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // Scan mode hands the raw pin to every flop so that the tester controls reset directly.
  assign rst_sync_n = scan_mode ? rst_n : released;

endmodule
