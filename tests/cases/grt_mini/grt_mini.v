// Small block with the ports, clocks, resets, scan chains and clock gate of onaway_ldpc.
module grt_mini (
  input         clk,
  input         rst_n,
  input         pclk,
  input         presetn,
  input         desc_tvalid,
  output        desc_tready,
  input  [7:0]  desc_tdata,
  input         llr_tvalid,
  output        llr_tready,
  input  [15:0] llr_tdata,
  input         llr_tlast,
  input         harq_in_tvalid,
  output        harq_in_tready,
  input  [15:0] harq_in_tdata,
  input         harq_in_tlast,
  output        harq_out_tvalid,
  input         harq_out_tready,
  output [15:0] harq_out_tdata,
  output        harq_out_tlast,
  output        dec_tvalid,
  input         dec_tready,
  output [7:0]  dec_tdata,
  output        dec_tlast,
  output        dec_tuser,
  input  [3:0]  apb_paddr,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [7:0]  apb_pwdata,
  output [7:0]  apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input         scan_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  // RESETS
  reg [1:0] core_reset_sync;
  reg [1:0] apb_reset_sync;
  always @(posedge clk) core_reset_sync <= {core_reset_sync[0], rst_n};
  always @(posedge pclk) apb_reset_sync <= {apb_reset_sync[0], presetn};
  wire core_reset = ~core_reset_sync[1];
  wire apb_reset = ~apb_reset_sync[1];

  // CORE REGISTERS
  wire [119:0] core_q;
  reg  [119:0] core_d;
  wire [7:0]   desc_q;
  wire [7:0]   held_q;
  wire         desc_valid_q = core_q[8];
  wire [15:0]  llr_q = core_q[24:9];
  wire [15:0]  harq_q = core_q[42:27];
  wire [31:0]  acc_q = core_q[78:47];
  wire [8:0]   count_q = core_q[119:111];
  wire [1:0]   config_q;

  always @(*) begin
    core_d = core_q;
    core_d[8:0] = {desc_tvalid, desc_tdata};
    core_d[26:9] = {llr_tlast, llr_tvalid, llr_tdata};
    core_d[44:27] = {harq_in_tlast, harq_in_tvalid, harq_in_tdata};
    core_d[46:45] = {dec_tready, harq_out_tready};
    core_d[78:47] = config_q[0] ? acc_q + llr_q[5:0] * harq_q[5:0] : acc_q - {held_q[3:0], llr_q[1:0]} * harq_q[3:0];
    core_d[96:79] = {core_q[26], core_q[25] & core_q[45], acc_q[23:8]};
    core_d[107:97] = {^acc_q, core_q[44], core_q[43] & core_q[46], acc_q[7:0] ^ acc_q[31:24]};
    core_d[110:108] = {core_q[45], core_q[46], ~core_q[46]};
    core_d[119:111] = count_q + {8'd0, desc_valid_q};
    if (core_reset) begin
      core_d[78:47] = 32'd0;
      core_d[119:111] = 9'd0;
    end
  end

  genvar chain;
  generate
    for (chain = 0; chain < 15; chain = chain + 1) begin : g_core
      scan_bank #(.WIDTH(8)) bank (
        .clk(clk), .se(scan_en), .si(chain == 0 ? held_so : scan_in[chain]),
        .d(core_d[chain*8 +: 8]), .q(core_q[chain*8 +: 8]), .so(scan_out[chain]));
    end
  endgenerate

  // CLOCK GATE
  wire held_clk;
  wire held_so;
  ICGx1_ASAP7_75t_L held_gate (.CLK(clk), .ENA(desc_valid_q), .SE(scan_en), .GCLK(held_clk));
  scan_bank #(.WIDTH(8)) held (
    .clk(held_clk), .se(scan_en), .si(scan_in[0]), .d(core_q[7:0]), .q(held_q), .so(held_so));

  assign desc_tready = core_q[108];
  assign llr_tready = core_q[109];
  assign harq_in_tready = core_q[110];
  assign harq_out_tdata = core_q[94:79];
  assign harq_out_tvalid = core_q[95];
  assign harq_out_tlast = core_q[96];
  assign dec_tdata = core_q[104:97];
  assign dec_tvalid = core_q[105];
  assign dec_tlast = core_q[106];
  assign dec_tuser = core_q[107];

  // APB REGISTERS
  wire [56:0] apb_q;
  reg  [56:0] apb_d;
  wire        apb_write = apb_q[12] & apb_q[13] & apb_q[14];

  always @(*) begin
    apb_d = apb_q;
    apb_d[15:0] = {apb_q[12], apb_pwrite, apb_penable, apb_psel, apb_pwdata, apb_paddr};
    if (apb_write) apb_d[16 + apb_q[1:0]*8 +: 8] = apb_q[11:4];
    apb_d[55:48] = apb_q[16 + apb_q[1:0]*8 +: 8];
    apb_d[56] = apb_q[13] & ~apb_q[56];
    if (apb_reset) apb_d[47:16] = 32'd0;
  end

  scan_bank #(.WIDTH(57)) apb (
    .clk(pclk), .se(scan_en), .si(scan_in[15]), .d(apb_d), .q(apb_q), .so(scan_out[15]));

  assign apb_prdata = apb_q[55:48];
  assign apb_pready = apb_q[56];
  assign apb_pslverr = apb_q[3] & apb_q[2];

  // APB TO CORE
  reg [1:0] config_sync;
  always @(posedge clk) config_sync <= {config_sync[0], apb_q[16]};
  assign config_q = {apb_q[17], config_sync[1]};

endmodule

module scan_bank #(parameter WIDTH = 8) (
  input              clk,
  input              se,
  input              si,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q,
  output             so
);
  wire [WIDTH-1:0] qn;
  genvar i;
  generate
    for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
      SDFHx1_ASAP7_75t_L cell (.CLK(clk), .D(d[i]), .SE(se), .SI(i == 0 ? si : qn[i-1]), .QN(qn[i]));
    end
  endgenerate
  assign q = ~qn;
  assign so = qn[WIDTH-1];
endmodule
