// Free-running pipeline register for an output bus that crosses the die.
module bus_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  always_ff @(posedge clk) begin
    out_valid <= rst ? 1'b0 : in_valid;
    if (in_valid) out_data <= in_data;
  end

endmodule
