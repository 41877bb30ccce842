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

  logic [LANES*8-1:0] step1;
  logic [LANES*8-1:0] step2;
  logic [LANES*8-1:0] step3;
  logic [LANES*8-1:0] step4;
  logic [LANES*8-1:0] stage1;
  logic [1:0]         amount_high;

  // Source lane of lane k for a shift of s lanes in groups of p lanes
  function automatic int source(input int k, input int s, input int p);
    int base;
    int offset;
    base = k - (k % p);
    offset = k % p;
    if (s >= p) begin
      return k;
    end
    if (INVERSE) begin
      return base + ((offset - s + p) % p);
    end
    return base + ((offset + s) % p);
  endfunction

  // STAGE 1
  for (genvar k = 0; k < LANES; k++) begin : g_stage1
    localparam int S1P2 = source(k, 1, 2);
    localparam int S1P4 = source(k, 1, 4);
    localparam int S1P8 = source(k, 1, 8);
    localparam int S1P16 = source(k, 1, 16);
    localparam int S2P4 = source(k, 2, 4);
    localparam int S2P8 = source(k, 2, 8);
    localparam int S2P16 = source(k, 2, 16);

    always_comb begin
      step1[8*k +: 8] = data_in[8*k +: 8];
      if (amount[0]) begin
        case (plog)
          3'd0: step1[8*k +: 8] = data_in[8*k +: 8];
          3'd1: step1[8*k +: 8] = data_in[8*S1P2 +: 8];
          3'd2: step1[8*k +: 8] = data_in[8*S1P4 +: 8];
          3'd3: step1[8*k +: 8] = data_in[8*S1P8 +: 8];
          default: step1[8*k +: 8] = data_in[8*S1P16 +: 8];
        endcase
      end
    end

    always_comb begin
      step2[8*k +: 8] = step1[8*k +: 8];
      if (amount[1]) begin
        case (plog)
          3'd0: step2[8*k +: 8] = step1[8*k +: 8];
          3'd1: step2[8*k +: 8] = step1[8*k +: 8];
          3'd2: step2[8*k +: 8] = step1[8*S2P4 +: 8];
          3'd3: step2[8*k +: 8] = step1[8*S2P8 +: 8];
          default: step2[8*k +: 8] = step1[8*S2P16 +: 8];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || advance) begin
      stage1 <= rst ? '0 : step2;
      amount_high <= rst ? '0 : amount[3:2];
    end
  end

  // STAGE 2
  for (genvar k = 0; k < LANES; k++) begin : g_stage2
    localparam int S4P8 = source(k, 4, 8);
    localparam int S4P16 = source(k, 4, 16);
    localparam int S8P16 = source(k, 8, 16);

    always_comb begin
      step3[8*k +: 8] = stage1[8*k +: 8];
      if (amount_high[0]) begin
        case (plog)
          3'd3: step3[8*k +: 8] = stage1[8*S4P8 +: 8];
          3'd4: step3[8*k +: 8] = stage1[8*S4P16 +: 8];
          default: step3[8*k +: 8] = stage1[8*k +: 8];
        endcase
      end
    end

    always_comb begin
      step4[8*k +: 8] = step3[8*k +: 8];
      if (amount_high[1] && plog == 3'd4) begin
        step4[8*k +: 8] = step3[8*S8P16 +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || advance) data_out <= rst ? '0 : step4;
  end
endmodule
