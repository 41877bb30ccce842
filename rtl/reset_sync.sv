// Reset synchronizer whose last register drives the reset tree of its domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  // The synchronizer and the tree driver are the reset's source, so they have no reset.
  sync_2ff u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (released)
  );

  always_ff @(posedge clk)
    rst <= ~released;

endmodule
