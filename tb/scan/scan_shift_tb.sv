// Shift test of the stitched netlist, in which every chain must return its pattern after exactly its length.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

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

  // Both clocks at 10 ns, in phase, since no chain crosses domains
  always #5 begin
    clk = ~clk;
    pclk = ~pclk;
  end

  onaway_ldpc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .desc_tvalid     (1'b0),
    .desc_tready     (desc_tready),
    .desc_tdata      (64'd0),
    .llr_tvalid      (1'b0),
    .llr_tready      (llr_tready),
    .llr_tdata       (128'd0),
    .llr_tlast       (1'b0),
    .harq_in_tvalid  (1'b0),
    .harq_in_tready  (harq_in_tready),
    .harq_in_tdata   (128'd0),
    .harq_in_tlast   (1'b0),
    .harq_out_tvalid (harq_out_tvalid),
    .harq_out_tready (1'b0),
    .harq_out_tdata  (harq_out_tdata),
    .harq_out_tlast  (harq_out_tlast),
    .dec_tvalid      (dec_tvalid),
    .dec_tready      (1'b0),
    .dec_tdata       (dec_tdata),
    .dec_tlast       (dec_tlast),
    .dec_tuser       (dec_tuser),
    .apb_paddr       (12'd0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // PATTERNS
  // A walking one at a different cycle on each chain, then alternating bits
  // with a phase of their own, then a hash of chain and cycle, so that two
  // chains swapped at equal length still differ.
  int window;

  function automatic logic pattern(int chain, int cycle);
    int unsigned mixed;
    if (cycle < window)
      return cycle == 3 + 5 * chain;
    if (cycle < 2 * window)
      return 1'((cycle + chain / 2) % 2);
    mixed = cycle * 32'h9e3779b1 + chain * 32'h85ebca77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[0];
  endfunction

  // SHIFT
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad [CHAINS];
  int          longest;
  int          cycles;
  int          failed;
  string       chain_file;
  logic        expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      chain_word[i] = 'x;
    $readmemh(chain_file, chain_word);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_word[i]) || chain_word[i][30:0] == 0) begin
        $display("SCAN FAIL chain %0d has no length in %s", i, chain_file);
        $finish;
      end
      length[i] = int'(chain_word[i][30:0]);
      inverted[i] = chain_word[i][31];
      checked[i] = 0;
      mismatches[i] = 0;
      first_bad[i] = -1;
      if (length[i] > longest)
        longest = length[i];
    end
    window = longest + MARGIN;
    cycles = 3 * window + longest;

    // Inputs change and outputs are sampled on the falling edge, after
    // exactly `cycle` rising edges.
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle - length[i] < 3 * window) begin
          expected = pattern(i, cycle - length[i]) ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0)
              first_bad[i] = cycle;
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern(i, cycle);
      end
      @(negedge clk);
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d inverted %0d checked %0d mismatches %0d first %0d",
               i, length[i], inverted[i], checked[i], mismatches[i], first_bad[i]);
      if (mismatches[i] != 0 || checked[i] != 3 * window)
        failed++;
    end
    if (failed != 0)
      $display("SCAN FAIL %0d of %0d chains, %0d shifts", failed, CHAINS, cycles);
    else
      $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
