// Two-stage synchronizer, the only place where a signal from another domain lands on a flop.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta <= rst ? '0 : d;
    q    <= rst ? '0 : meta;
  end

endmodule
