// Reset synchronizer whose last registers drive the reset trees of its domain.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  logic released;

  // The synchronizer and the tree drivers are the reset's source, so they have no reset.
  sync_2ff u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (released)
  );

  // Each copy drives the reset of one group of units, so no single net spans the die. The copies
  // are equal, so they carry keep to stop synthesis from merging them back into one register.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy;

    (* keep *) always_ff @(posedge clk)
      copy <= ~released;

    assign rst[c] = copy;
  end

endmodule
