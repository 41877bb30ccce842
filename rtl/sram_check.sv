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
  logic        wd_load;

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

  always_ff @(posedge clk) begin
    if (ce_next) addr_q <= addr_next;
  end

  assign wd_load = ce_next & we_next;

  always_ff @(posedge clk) begin
    if (wd_load) wd_q <= wd_next;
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
