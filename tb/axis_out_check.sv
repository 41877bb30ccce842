// AXI4-Stream output rule: a beat and its tvalid hold until the sink takes it.
`timescale 1ns/1ps

module axis_out_check #(
  parameter int    WIDTH = 128,
  parameter string NAME  = "stream"
) (
  input logic             clk,
  input logic             live,     // the coming rising edge is a running edge of the core
  input logic             tvalid,
  input logic             tready,
  input logic [WIDTH-1:0] payload
);

  logic             armed = 1'b0;
  logic [WIDTH-1:0] held  = '0;

  // Sampled at the falling edge, where the values of the coming rising edge are settled
  always @(negedge clk) begin
    if (armed) begin
      assert (tvalid === 1'b1 && payload === held)
        else $error("%s: beat withdrawn or changed before it was taken (held %h, now tvalid %b payload %h)",
                    NAME, held, tvalid, payload);
    end
    armed = live && tvalid === 1'b1 && tready === 1'b0;
    held  = payload;
  end

endmodule
