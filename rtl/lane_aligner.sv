// Two-beat window from which the leading lanes are taken, any number from 1 to 16 at a time.
module lane_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_lanes,
  input  logic         in_final,
  output logic         in_pop,
  input  logic [4:0]   want,
  input  logic         take,
  output logic         out_valid,
  output logic [4:0]   given,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         drained
);

  logic [127:0] low;
  logic [127:0] high;
  logic [3:0]   head;
  logic [5:0]   count;
  logic         ended;
  logic [127:0] clamped;
  logic [255:0] window;
  logic [5:0]   taken;
  logic [5:0]   head_sum;
  logic         shift;
  logic [3:0]   head_after;
  logic [5:0]   count_after;
  logic         refill;

  // An LLR of -128 is read as -127.
  for (genvar lane = 0; lane < 16; lane++) begin : g_clamp
    assign clamped[8*lane +: 8] = in_data[8*lane +: 8] == 8'h80 ? 8'h81 : in_data[8*lane +: 8];
  end

  // OUTPUT
  assign window    = {high, low};
  assign out_data  = 128'(window >> {head, 3'b000});
  assign out_valid = count >= 6'(want) || (ended && count != 6'd0);
  assign given     = count >= 6'(want) ? want : count[4:0];
  assign out_last  = ended && count <= 6'(want);
  assign drained   = ended && count == 6'd0;

  // AFTER THE TAKE
  assign taken       = take && out_valid ? 6'(given) : 6'd0;
  assign head_sum    = 6'(head) + taken;
  assign shift       = head_sum[4];
  assign head_after  = head_sum[3:0];
  assign count_after = count - taken;

  // A whole beat fits when the data left ends at the top of the low half.
  assign refill = !ended && (count_after == 6'd0 || 6'(head_after) + count_after == 6'd16);
  assign in_pop = in_valid && refill;

  always_ff @(posedge clk) begin
    if (rst || clear || (in_pop && count_after == 6'd0) || shift)
      low <= (rst || clear) ? '0 : (in_pop && count_after == 6'd0) ? clamped : high;
    if (rst || clear || (in_pop && count_after != 6'd0))
      high <= (rst || clear) ? '0 : clamped;
    head  <= (rst || clear || count_after == 6'd0) ? 4'd0 : head_after;
    count <= (rst || clear) ? 6'd0 : count_after + (in_pop ? 6'(in_lanes) : 6'd0);
    ended <= (rst || clear) ? 1'b0 : ended || (in_pop && in_final);
  end

endmodule
