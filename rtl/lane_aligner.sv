// Three-beat window from which the leading lanes are taken, any number from 1 to 16 at a time.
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
  output logic         out_valid_next,
  output logic [4:0]   given,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         drained
);

  logic [127:0] part [3];
  logic [1:0]   write_part;
  logic [1:0]   read_part;
  logic [3:0]   head;
  logic [5:0]   count;
  logic         ended;
  logic [127:0] clamped;
  logic         took;
  logic [5:0]   added;
  logic [5:0]   head_sum;
  logic [5:0]   count_kept;
  logic [5:0]   count_taken;
  logic         ended_next;
  logic [127:0] view [3];
  logic [4:0]   lead;

  function automatic logic [1:0] following(input logic [1:0] index, input logic [1:0] steps);
    logic [2:0] sum;
    sum = 3'(index) + 3'(steps);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // An LLR of -128 is read as -127.
  for (genvar lane = 0; lane < 16; lane++) begin : g_clamp
    assign clamped[8*lane +: 8] = in_data[8*lane +: 8] == 8'h80 ? 8'h81 : in_data[8*lane +: 8];
  end

  // OUTPUT
  // The leading lanes are kept shifted into place in a register, so the consumer's data starts at a
  // flop. The valid flag asks for a whole beat or the end of the data. While the input keeps up the
  // window never holds less, and a short beat at most waits for the next refill.
  assign given     = count >= 6'(want) ? want : count[4:0];
  assign out_last  = ended && count <= 6'(want);
  assign drained   = ended && count == 6'd0;

  // REFILL
  // Until the final beat the data ends at the top of a part. With at most 32 lanes held, at most
  // two parts are in use and the third is free, so the refill never waits for the consumer's take.
  assign in_pop = in_valid && !ended && count <= 6'd32;
  assign added  = in_pop ? 6'(in_lanes) : 6'd0;

  for (genvar p = 0; p < 3; p++) begin : g_part
    always_ff @(posedge clk)
      if (clear || (in_pop && write_part == 2'(p))) part[p] <= clear ? '0 : clamped;
  end

  // NEXT STATE
  // The take arrives late from the consumer, so it only enables the loads. A valid beat has all its
  // lanes, which a refill cannot change, so it is shifted on by the lanes given when taken and is
  // otherwise kept. A beat that is not valid yet reloads every cycle as lanes arrive.
  for (genvar k = 0; k < 3; k++) begin : g_view
    logic [1:0] index;
    assign index   = following(read_part, 2'(k));
    assign view[k] = in_pop && write_part == index ? clamped : part[index];
  end

  assign head_sum    = 6'(head) + 6'(given);
  assign count_kept  = count + added;
  assign count_taken = count - 6'(given) + added;
  assign ended_next  = ended || (in_pop && in_final);
  assign lead        = out_valid ? head_sum[4:0] : 5'(head);
  assign took        = take && out_valid;

  assign out_valid_next = !(rst || clear) && (took ? count_taken >= 6'd16 || (ended_next && count_taken != 6'd0)
                                                   : count_kept >= 6'd16 || (ended_next && count_kept != 6'd0));

  always_ff @(posedge clk) begin
    write_part <= (rst || clear) ? 2'd0 : in_pop ? following(write_part, 2'd1) : write_part;
    read_part  <= (rst || clear) ? 2'd0 : took && head_sum[4] ? following(read_part, 2'd1) : read_part;
    head       <= (rst || clear) ? 4'd0 : took ? head_sum[3:0] : head;
    count      <= (rst || clear) ? 6'd0 : took ? count_taken : count_kept;
    ended      <= !(rst || clear) && ended_next;
    out_valid  <= out_valid_next;
  end

  always_ff @(posedge clk)
    if (clear || !out_valid || took)
      out_data <= clear ? '0 : 128'({view[2], view[1], view[0]} >> {lead, 3'b000});

endmodule
