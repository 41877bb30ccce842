// Bit-serial CRC-24A or CRC-24B remainder of TS 38.212 section 5.1.
module crc24 (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        select_b,
  input  logic        shift,
  input  logic        bit_in,
  output logic [23:0] remainder,
  output logic [23:0] remainder_next
);

  localparam logic [23:0] POLY_A = 24'h864CFB;   // gCRC24A, x^24 implied
  localparam logic [23:0] POLY_B = 24'h800063;   // gCRC24B, x^24 implied

  logic feedback;

  // The register holds M(x) x^24 mod g(x), which is zero exactly when M(x) mod g(x) is.
  assign feedback       = remainder[23] ^ bit_in;
  assign remainder_next = {remainder[22:0], 1'b0} ^ (feedback ? (select_b ? POLY_B : POLY_A) : 24'h0);

  always_ff @(posedge clk)
    if (rst || clear || shift) remainder <= (rst || clear) ? '0 : remainder_next;

endmodule
