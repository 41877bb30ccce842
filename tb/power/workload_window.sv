// Wraps the bench and records activity from the first descriptor taken to the last decision beat.
`timescale 1ns/1ps
module workload_window;
  onaway_ldpc_tb bench ();

  string path   = "workload.saif";
  int    blocks = 0;
  int    ends   = 0;
  bit    open   = 1'b0;

  initial begin
    void'($value$plusargs("saif=%s", path));
    if (!$value$plusargs("blocks=%d", blocks) || blocks < 1) begin
      $display("WINDOW FAIL no +blocks= given");
      $finish;
    end
  end

  always @(posedge bench.clk) begin
    if (!open && bench.desc_tvalid && bench.desc_tready) begin
      open = 1'b1;
      $display("WINDOW START %0.3f", $realtime);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
    if (open && bench.dec_tvalid && bench.dec_tready && bench.dec_tlast) begin
      ends++;
      if (ends == blocks) begin
        $display("WINDOW END %0.3f", $realtime);
        $dumpflush;
        $finish;
      end
    end
  end

  final
    if (ends < blocks)
      $display("WINDOW FAIL %0d of %0d blocks ended", ends, blocks);
endmodule
