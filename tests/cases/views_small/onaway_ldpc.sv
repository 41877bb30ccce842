// Stand-in for onaway_ldpc with the block's ports and a register at each one, for testing the hand-off views.
module onaway_ldpc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         desc_tvalid,
  output logic         desc_tready,
  input  logic [63:0]  desc_tdata,
  input  logic         llr_tvalid,
  output logic         llr_tready,
  input  logic [127:0] llr_tdata,
  input  logic         llr_tlast,
  input  logic         harq_in_tvalid,
  output logic         harq_in_tready,
  input  logic [127:0] harq_in_tdata,
  input  logic         harq_in_tlast,
  output logic         harq_out_tvalid,
  input  logic         harq_out_tready,
  output logic [127:0] harq_out_tdata,
  output logic         harq_out_tlast,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  output logic [63:0]  dec_tdata,
  output logic         dec_tlast,
  output logic         dec_tuser,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CORE CLOCK
  logic [127:0] lanes;
  logic [63:0]  words;
  logic [14:0]  chain;
  logic [5:0]   flags;

  always_ff @(posedge clk) begin
    lanes <= rst_n ? (llr_tdata ^ {harq_in_tdata[126:0], harq_in_tdata[127]}) : '0;
    words <= scan_en ? {words[62:0], scan_in[0]} : (desc_tdata ^ lanes[127:64] ^ lanes[63:0]);
    chain <= scan_en ? scan_in[14:0] : (words[14:0] ^ {15{scan_mode}});
    flags <= {desc_tvalid & dec_tready, llr_tvalid & llr_tlast, harq_in_tvalid & harq_in_tlast,
              harq_out_tready, ^words, lanes[0] | dec_tready};
  end

  assign desc_tready     = flags[0];
  assign llr_tready      = flags[1];
  assign harq_in_tready  = flags[2];
  assign harq_out_tvalid = flags[3];
  assign harq_out_tlast  = flags[4];
  assign harq_out_tdata  = lanes;
  assign dec_tvalid      = flags[5];
  assign dec_tdata       = words;
  assign dec_tlast       = chain[0] ^ flags[0];
  assign dec_tuser       = chain[1] & flags[1];
  assign scan_out[14:0]  = chain;

  // APB CLOCK
  logic [31:0] register;
  logic        ready;
  logic        apb_chain;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      register <= '0;
      ready    <= 1'b0;
    end else begin
      if (apb_psel & apb_penable & apb_pwrite) register <= apb_pwdata ^ {20'b0, apb_paddr};
      ready <= apb_psel & ~apb_penable;
    end
    apb_chain <= scan_en ? scan_in[15] : ^register;
  end

  assign apb_prdata  = register;
  assign apb_pready  = ready;
  assign apb_pslverr = ready & apb_paddr[11];
  assign scan_out[15] = apb_chain;

endmodule
