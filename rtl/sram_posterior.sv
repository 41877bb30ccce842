// Posterior bank macro with its input registers.
module sram_posterior (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce_next,
  input  logic         we_next,
  input  logic         frozen_next,  // a decode read, held by stall
  input  logic [7:0]   addr_next,
  input  logic [127:0] wd_next,
  input  logic         stall,
  output logic [127:0] rd
);

  logic         ce_q;
  logic         we_q;
  logic         frozen_q;
  logic [7:0]   addr_q;
  logic [127:0] wd_q;
  logic         wd_load;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      frozen_q <= 1'b0;
    end
    else begin
      ce_q <= ce_next;
      we_q <= we_next;
      frozen_q <= frozen_next;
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
  fakeram_256x128 macro (
    .rd_out(rd),
    .addr_in(addr_q),
    .we_in(we_q),
    .wd_in(wd_q),
    .clk(clk),
    .ce_in(ce_q & ~(frozen_q & stall))
  );
endmodule
