// Four-state reset test, in which control outputs must be known once each reset has acted.
`timescale 1ns/1ps
module reset_xcheck_tb;

  localparam real CLK_HALF  = 0.4706;
  localparam real PCLK_HALF = 2.5;
  localparam int  HOLD      = 16;   // reset pin low, in cycles of its clock
  localparam int  SETTLE    = 4;    // pin fall to logic in reset is three edges
  localparam int  WINDOW    = 300;  // cycles of known outputs required after a release

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic         desc_tvalid = 1'b0;
  logic         llr_tvalid = 1'b0;
  logic         harq_in_tvalid = 1'b0;
  logic         harq_out_tready = 1'b0;
  logic         dec_tready = 1'b0;
  logic [11:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 'x;
  logic [31:0]  apb_pwdata = 'x;

  wire          desc_tready;
  wire          llr_tready;
  wire          harq_in_tready;
  wire          harq_out_tvalid;
  wire  [127:0] harq_out_tdata;
  wire          harq_out_tlast;
  wire          dec_tvalid;
  wire  [63:0]  dec_tdata;
  wire          dec_tlast;
  wire          dec_tuser;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // Payloads and idle APB fields stay unknown throughout, so nothing may
  // reach a control output from a beat that is not valid.
  onaway_ldpc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .desc_tvalid     (desc_tvalid),
    .desc_tready     (desc_tready),
    .desc_tdata      (64'bx),
    .llr_tvalid      (llr_tvalid),
    .llr_tready      (llr_tready),
    .llr_tdata       (128'bx),
    .llr_tlast       (1'bx),
    .harq_in_tvalid  (harq_in_tvalid),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (128'bx),
    .harq_in_tlast   (1'bx),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (harq_out_tready),
    .harq_out_tdata  (harq_out_tdata),
    .harq_out_tlast  (harq_out_tlast),
    .dec_tvalid      (dec_tvalid),
    .dec_tready      (dec_tready),
    .dec_tdata       (dec_tdata),
    .dec_tlast       (dec_tlast),
    .dec_tuser       (dec_tuser),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (16'bx),
    .scan_out        (scan_out)
  );

  // Sinks alternate between stalled and ready every 32 cycles
  int unsigned clk_count = 0;
  always @(posedge clk) begin
    clk_count <= clk_count + 1;
    harq_out_tready <= clk_count[5];
    dec_tready <= clk_count[5];
  end

  // CHECKS
  // A domain's outputs are checked from the cycle its reset has acted to the end.
  bit core_armed = 0;
  bit apb_armed = 0;
  int core_checks = 0;
  int apb_checks = 0;
  int errors = 0;
  bit seen [13];

  task automatic report(int id, string name, bit unknown);
    if (unknown) begin
      errors++;
      if (!seen[id]) begin
        seen[id] = 1;
        $display("XCHECK X on %s at %0t ps", name, $time);
      end
    end
  endtask

  always @(negedge clk) if (core_armed) begin
    core_checks++;
    report(0, "desc_tready", $isunknown(desc_tready));
    report(1, "llr_tready", $isunknown(llr_tready));
    report(2, "harq_in_tready", $isunknown(harq_in_tready));
    report(3, "harq_out_tvalid", $isunknown(harq_out_tvalid));
    report(4, "harq_out_tlast", $isunknown(harq_out_tlast));
    report(5, "dec_tvalid", $isunknown(dec_tvalid));
    report(6, "dec_tlast", $isunknown(dec_tlast));
    report(7, "dec_tuser", $isunknown(dec_tuser));
    report(8, "harq_out_tdata", harq_out_tvalid === 1'b1 && $isunknown(harq_out_tdata));
    report(9, "dec_tdata", dec_tvalid === 1'b1 && $isunknown(dec_tdata));
  end

  always @(negedge pclk) if (apb_armed) begin
    apb_checks++;
    report(10, "apb_pready", $isunknown(apb_pready));
    report(11, "apb_pslverr", $isunknown(apb_pslverr));
    report(12, "apb_prdata", apb_pready === 1'b1 && $isunknown(apb_prdata));
  end

  // SEQUENCE
  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (SETTLE) @(posedge clk);
    core_armed = 1;
    $display("XCHECK core reset acted at %0t ps", $time);
    repeat (HOLD - SETTLE) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(negedge pclk) presetn = 1'b0;
    repeat (SETTLE) @(posedge pclk);
    apb_armed = 1;
    $display("XCHECK APB reset acted at %0t ps", $time);
    repeat (HOLD - SETTLE) @(posedge pclk);
    @(negedge pclk) presetn = 1'b1;
  endtask

  task automatic both_reset();
    fork
      core_reset();
      apb_reset();
    join
  endtask

  // One read, which must complete within 200 cycles
  task automatic apb_read(logic [11:0] address);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk) apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("XCHECK APB read of 0x%03h did not complete", address);
    end else begin
      $display("XCHECK read 0x%03h = 0x%08h pslverr %b at %0t ps", address, apb_prdata, apb_pslverr, $time);
      if (address == 12'h000 && apb_prdata !== 32'h4c44_5043) begin
        errors++;
        $display("XCHECK APB read of ID returned 0x%08h", apb_prdata);
      end
    end
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwrite = 'x;
  endtask

  // STATUS and BLOCKS carry core state, so they are read only once the core has been reset too
  task automatic settle_and_read();
    repeat (WINDOW) @(posedge pclk);
    if (apb_armed)
      apb_read(12'h000);
    if (apb_armed && core_armed) begin
      apb_read(12'h008);
      apb_read(12'h040);
    end
  endtask

  string order;

  initial begin
    if (!$value$plusargs("order=%s", order) || (order != "core_first" && order != "apb_first")) begin
      $display("XCHECK FAIL no +order=core_first or +order=apb_first");
      $finish;
    end
    repeat (20) @(posedge pclk);
    if (order == "core_first") begin
      core_reset();
      settle_and_read();
      apb_reset();
      settle_and_read();
    end else begin
      apb_reset();
      settle_and_read();
      core_reset();
      settle_and_read();
    end
    both_reset();
    settle_and_read();

    if (errors != 0 || core_checks == 0 || apb_checks == 0)
      $display("XCHECK FAIL order %s, %0d unknown samples, %0d core and %0d APB cycles checked",
               order, errors, core_checks, apb_checks);
    else
      $display("XCHECK PASS order %s, %0d core and %0d APB cycles checked",
               order, core_checks, apb_checks);
    $finish;
  end

endmodule
