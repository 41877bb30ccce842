// Packs column-aligned beats of 1 to 16 lanes into whole natural-order beats.
module lane_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_lanes,
  input  logic         in_final,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic [127:0] part;
  logic [3:0]   fill;
  logic         flush;
  logic [255:0] placed;
  logic [255:0] merged;
  logic [5:0]   total;
  logic         spill;
  logic [5:0]   left;

  // Lanes past in_lanes arrive as zero, so the part beat is zero past its fill.
  assign placed = {128'b0, in_data} << {fill, 3'b000};
  assign merged = placed | {128'b0, part};
  assign total  = 6'(fill) + 6'(in_lanes);
  assign spill  = total >= 6'd16;
  assign left   = spill ? total - 6'd16 : total;

  always_ff @(posedge clk) begin
    out_valid <= !(rst || clear) && ((in_valid && (spill || in_final)) || flush);
    if (rst || clear || in_valid || flush)
      flush <= !(rst || clear) && in_valid && in_final && spill && left != 6'd0;

    // The part beat and its fill are cleared at each block's start, not by the reset
    if (clear || in_valid || flush) begin
      if (clear) begin
        part <= '0;
        fill <= 4'd0;
      end else if (in_valid) begin
        part <= in_final && !spill ? '0 : spill ? merged[255:128] : merged[127:0];
        fill <= in_final && !spill ? 4'd0 : left[3:0];
      end else begin
        part <= '0;
        fill <= 4'd0;
      end
    end

    if (in_valid) begin
      out_data <= merged[127:0];
      out_last <= in_final && (!spill || left == 6'd0);
    end else if (flush) begin
      out_data <= part;
      out_last <= 1'b1;
    end
  end

endmodule
