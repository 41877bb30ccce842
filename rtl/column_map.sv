// Bank and first posterior address of a core column, from the column directory.
module column_map (
  input  logic [51:0]  col_bank,
  input  logic [103:0] col_slot,
  input  logic [4:0]   q,
  input  logic [4:0]   column,
  output logic [1:0]   bank,
  output logic [7:0]   base
);

  logic [63:0]  banks;
  logic [127:0] slots;
  logic [3:0]   slot;
  logic [8:0]   product;

  assign banks = {12'b0, col_bank};
  assign slots = {24'b0, col_slot};
  assign bank  = banks[2*column +: 2];
  assign slot  = slots[4*column +: 4];

  // At most ten columns a bank, so slot * q + word stays below 240.
  assign product = slot * q;
  assign base    = product[7:0];

endmodule
