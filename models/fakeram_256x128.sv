// Simulation model of the fakeram_256x128 macro: a write replaces the word.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // An unknown enable, address or write enable spoils the whole array
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < WORD_DEPTH; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
    else begin
      rd_out <= 'x;
    end
  end
endmodule
