// Bank and first posterior address of a core column, from the column directory.
module column_map (
  input  logic [51:0]  col_bank,
  input  logic [207:0] col_base,
  input  logic [4:0]   column,
  output logic [1:0]   bank,
  output logic [7:0]   base
);

  logic [63:0]  banks;
  logic [255:0] bases;

  assign banks = {12'b0, col_bank};
  assign bases = {48'b0, col_base};
  assign bank  = banks[2*column +: 2];
  assign base  = bases[8*column +: 8];

endmodule
