// Two-stage lane rotator within groups of 2^plog lanes.
module rotator #(
  parameter int LANES = 16,
  parameter bit INVERSE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 advance,
  input  logic [2:0]           plog,
  input  logic [3:0]           amount,
  input  logic [LANES*8-1:0]   data_in,
  output logic [LANES*8-1:0]   data_out
);

  // A group of P lanes copied over all sixteen turns like a full rotation, because P
  // divides sixteen. The inverse clears the copies again at the output.
  logic [LANES*8-1:0] copied;
  logic [LANES*8-1:0] step1;
  logic [LANES*8-1:0] step2;
  logic [LANES*8-1:0] stage1;
  logic [LANES*8-1:0] step3;
  logic [LANES*8-1:0] step4;
  logic [1:0]         amount_high;
  logic [LANES-1:0]   kept;
  logic [2:0]         group_log;   // plog, held here for its fanout

  always_ff @(posedge clk) begin
    group_log <= rst ? '0 : plog;
  end

  // Word turned by s lanes: down for the forward rotator, up for the inverse
  function automatic logic [LANES*8-1:0] turn(input logic [LANES*8-1:0] word, input int s);
    logic [2*LANES*8-1:0] both;
    both = {word, word};
    if (INVERSE) begin
      both = both << (8 * s);
      return both[2*LANES*8-1:LANES*8];
    end
    both = both >> (8 * s);
    return both[LANES*8-1:0];
  endfunction

  // STAGE 1
  for (genvar k = 0; k < LANES; k++) begin : g_copy
    always_comb begin
      case (group_log)
        3'd0: copied[8*k +: 8] = data_in[0 +: 8];
        3'd1: copied[8*k +: 8] = data_in[8*(k % 2) +: 8];
        3'd2: copied[8*k +: 8] = data_in[8*(k % 4) +: 8];
        3'd3: copied[8*k +: 8] = data_in[8*(k % 8) +: 8];
        default: copied[8*k +: 8] = data_in[8*k +: 8];
      endcase
    end
  end

  assign step1 = amount[0] ? turn(copied, 1) : copied;
  assign step2 = amount[1] ? turn(step1, 2) : step1;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1 <= step2;
      amount_high <= amount[3:2];
    end
  end

  // STAGE 2
  assign step3 = amount_high[0] ? turn(stage1, 4) : stage1;
  assign step4 = amount_high[1] ? turn(step3, 8) : step3;

  for (genvar k = 0; k < LANES; k++) begin : g_keep
    assign kept[k] = !INVERSE || (k >> group_log) == 0;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int k = 0; k < LANES; k++) begin
        data_out[8*k +: 8] <= !kept[k] ? 8'd0 : step4[8*k +: 8];
      end
    end
  end
endmodule
