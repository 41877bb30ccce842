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
  logic         high_used;
  logic [127:0] clamped;
  logic [255:0] window;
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
  // The state after a take is worked out beside the state without one, and the take only selects,
  // because it arrives late from the consumer.
  logic       took;
  logic [5:0] taken_count;
  logic       empty_taken;
  logic       empty_kept;
  logic       refill_taken;
  logic       refill_kept;
  logic [5:0] lanes_in;

  assign took         = take && out_valid;
  assign taken_count  = 6'(given);
  assign head_sum     = 6'(head) + taken_count;
  assign head_after   = head_sum[3:0];
  assign empty_taken  = count == taken_count;
  assign empty_kept   = count == 6'd0;

  // Until the final beat the data ends at the top of a half, so a whole beat fits when the high
  // half is free after the take.
  assign refill_taken = !ended && (empty_taken || !high_used || head_sum[4]);
  assign refill_kept  = !ended && (empty_kept || !high_used);
  assign refill       = took ? refill_taken : refill_kept;
  assign in_pop       = in_valid && refill;
  assign lanes_in     = in_pop ? 6'(in_lanes) : 6'd0;
  assign shift        = took && head_sum[4];
  assign count_after  = took ? count - taken_count : count;

  always_ff @(posedge clk) begin
    if (rst || clear || (in_pop && count_after == 6'd0) || shift)
      low <= (rst || clear) ? '0 : (in_pop && count_after == 6'd0) ? clamped : high;
    if (rst || clear || (in_pop && count_after != 6'd0))
      high <= (rst || clear) ? '0 : clamped;
    head      <= (rst || clear) ? 4'd0 : took ? (empty_taken ? 4'd0 : head_after) : (empty_kept ? 4'd0 : head);
    count     <= (rst || clear) ? 6'd0 : count_after + lanes_in;
    ended     <= (rst || clear) ? 1'b0 : ended || (in_pop && in_final);
    high_used <= (rst || clear) ? 1'b0 : in_pop ? count_after != 6'd0 : high_used && !shift && count_after != 6'd0;
  end

endmodule
