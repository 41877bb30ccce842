// Check-store macro with its input registers.
module sram_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce_next,
  input  logic        we_next,
  input  logic [10:0] addr_next,
  input  logic [38:0] wd_next,
  output logic [38:0] rd
);

  logic        ce_q;
  logic        we_q;
  logic [10:0] addr_q;
  logic [38:0] wd_q;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end
    else begin
      ce_q <= ce_next;
      we_q <= we_next;
    end
  end

  // The macro reads its address and data only with ce, so the address loads every cycle and
  // the data on every write. This keeps the arbiter's stream-read grant, which waits for the
  // stream's row compares, off the clock gates of these registers.
  always_ff @(posedge clk) begin
    addr_q <= addr_next;
  end

  always_ff @(posedge clk) begin
    if (we_next) wd_q <= wd_next;
  end

  // MACRO
  fakeram7_2048x39 macro (
    .rd_out(rd),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wd_q),
    .clk(clk),
    .ce_in(ce_q)
  );
endmodule
