// Descriptor decode: checks the fields and works out the block's sizes over a few cycles.
module desc_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        take,
  input  logic [63:0] held,
  output logic        ready,
  output logic        valid,
  output logic        bg,
  output logic [8:0]  z,
  output logic [2:0]  ils,
  output logic [2:0]  plog,
  output logic [4:0]  q,
  output logic [4:0]  nb,
  output logic [4:0]  nb_last,
  output logic [4:0]  q_last,
  output logic [4:0]  zlast,
  output logic [4:0]  kb,
  output logic [4:0]  nc,
  output logic [6:0]  ncol,
  output logic [13:0] kprime,
  output logic [4:0]  max_iter,
  output logic        crc_select,
  output logic        harq,
  output logic [7:0]  tag,
  output logic [4:0]  fill_col,
  output logic [8:0]  fill_off,
  output logic [6:0]  start_col,
  output logic [13:0] llr_beats,
  output logic [4:0]  llr_last_lanes,
  output logic [10:0] hin_beats,
  output logic [4:0]  hin_last_lanes
);

  typedef enum logic [2:0] {
    IDLE,
    SIZES,
    LIMITS,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  rv;
  logic [12:0] fillers;
  logic [16:0] e;
  logic        z_ok;
  logic [2:0]  z_set;
  logic [2:0]  z_exp;
  logic [13:0] k;
  logic [14:0] n;
  logic [13:0] rest;
  logic [6:0]  rv_col;

  // Lifting set and exponent of Z = a * 2^j, TS 38.212 Table 5.3.2-1
  logic [6:0] lift;

  always_comb begin
    case (z)
      9'd2:   lift = {1'b1, 3'd0, 3'd0};
      9'd4:   lift = {1'b1, 3'd0, 3'd1};
      9'd8:   lift = {1'b1, 3'd0, 3'd2};
      9'd16:  lift = {1'b1, 3'd0, 3'd3};
      9'd32:  lift = {1'b1, 3'd0, 3'd4};
      9'd64:  lift = {1'b1, 3'd0, 3'd5};
      9'd128: lift = {1'b1, 3'd0, 3'd6};
      9'd256: lift = {1'b1, 3'd0, 3'd7};
      9'd3:   lift = {1'b1, 3'd1, 3'd0};
      9'd6:   lift = {1'b1, 3'd1, 3'd1};
      9'd12:  lift = {1'b1, 3'd1, 3'd2};
      9'd24:  lift = {1'b1, 3'd1, 3'd3};
      9'd48:  lift = {1'b1, 3'd1, 3'd4};
      9'd96:  lift = {1'b1, 3'd1, 3'd5};
      9'd192: lift = {1'b1, 3'd1, 3'd6};
      9'd384: lift = {1'b1, 3'd1, 3'd7};
      9'd5:   lift = {1'b1, 3'd2, 3'd0};
      9'd10:  lift = {1'b1, 3'd2, 3'd1};
      9'd20:  lift = {1'b1, 3'd2, 3'd2};
      9'd40:  lift = {1'b1, 3'd2, 3'd3};
      9'd80:  lift = {1'b1, 3'd2, 3'd4};
      9'd160: lift = {1'b1, 3'd2, 3'd5};
      9'd320: lift = {1'b1, 3'd2, 3'd6};
      9'd7:   lift = {1'b1, 3'd3, 3'd0};
      9'd14:  lift = {1'b1, 3'd3, 3'd1};
      9'd28:  lift = {1'b1, 3'd3, 3'd2};
      9'd56:  lift = {1'b1, 3'd3, 3'd3};
      9'd112: lift = {1'b1, 3'd3, 3'd4};
      9'd224: lift = {1'b1, 3'd3, 3'd5};
      9'd9:   lift = {1'b1, 3'd4, 3'd0};
      9'd18:  lift = {1'b1, 3'd4, 3'd1};
      9'd36:  lift = {1'b1, 3'd4, 3'd2};
      9'd72:  lift = {1'b1, 3'd4, 3'd3};
      9'd144: lift = {1'b1, 3'd4, 3'd4};
      9'd288: lift = {1'b1, 3'd4, 3'd5};
      9'd11:  lift = {1'b1, 3'd5, 3'd0};
      9'd22:  lift = {1'b1, 3'd5, 3'd1};
      9'd44:  lift = {1'b1, 3'd5, 3'd2};
      9'd88:  lift = {1'b1, 3'd5, 3'd3};
      9'd176: lift = {1'b1, 3'd5, 3'd4};
      9'd352: lift = {1'b1, 3'd5, 3'd5};
      9'd13:  lift = {1'b1, 3'd6, 3'd0};
      9'd26:  lift = {1'b1, 3'd6, 3'd1};
      9'd52:  lift = {1'b1, 3'd6, 3'd2};
      9'd104: lift = {1'b1, 3'd6, 3'd3};
      9'd208: lift = {1'b1, 3'd6, 3'd4};
      9'd15:  lift = {1'b1, 3'd7, 3'd0};
      9'd30:  lift = {1'b1, 3'd7, 3'd1};
      9'd60:  lift = {1'b1, 3'd7, 3'd2};
      9'd120: lift = {1'b1, 3'd7, 3'd3};
      9'd240: lift = {1'b1, 3'd7, 3'd4};
      default: lift = 7'd0;
    endcase
  end

  assign {z_ok, z_set, z_exp} = lift;

  // First column of each redundancy version, k0 / Z + 2 (TS 38.212 section 5.4.2.1)
  always_comb
    case ({bg, rv})
      3'b000:  rv_col = 7'd2;
      3'b001:  rv_col = 7'd19;
      3'b010:  rv_col = 7'd35;
      3'b011:  rv_col = 7'd58;
      3'b100:  rv_col = 7'd2;
      3'b101:  rv_col = 7'd15;
      3'b110:  rv_col = 7'd27;
      default: rv_col = 7'd45;
    endcase

  // K' = fill_col * Z + fill_off by repeated subtraction, at most 20 steps from 2Z.
  always_ff @(posedge clk) begin
    if (rst || take) begin
      state      <= rst ? IDLE : SIZES;
      ready      <= 1'b0;
      valid      <= 1'b0;
      z          <= rst ? '0 : held[8:0];
      bg         <= !rst && held[9];
      rv         <= rst ? '0 : held[11:10];
      crc_select <= !rst && held[12];
      harq       <= !rst && held[13];
      max_iter   <= rst ? '0 : held[18:14];
      fillers    <= rst ? '0 : held[31:19];
      e          <= rst ? '0 : held[48:32];
      tag        <= rst ? '0 : held[63:56];
      ils        <= '0;
      plog       <= '0;
      q          <= '0;
      nb         <= '0;
      nb_last    <= '0;
      q_last     <= '0;
      zlast      <= '0;
      kb         <= '0;
      nc         <= '0;
      ncol       <= '0;
      kprime     <= '0;
      k          <= '0;
      n          <= '0;
      rest       <= '0;
      fill_col   <= '0;
      fill_off   <= '0;
      start_col  <= '0;
      llr_beats  <= '0;
      llr_last_lanes <= '0;
      hin_beats      <= '0;
      hin_last_lanes <= '0;
    end else begin
      case (state)
        SIZES: begin
          ils   <= z_set;
          plog  <= z_exp > 3'd4 ? 3'd4 : z_exp;
          q     <= 5'(z >> (z_exp > 3'd4 ? 3'd4 : z_exp));
          nb    <= 5'((z + 9'd15) >> 4);
          zlast <= z[3:0] == 4'd0 ? 5'd16 : 5'(z[3:0]);
          kb    <= bg ? 5'd10 : 5'd22;
          nc    <= bg ? 5'd14 : 5'd26;
          ncol  <= bg ? 7'd52 : 7'd68;
          k     <= bg ? (14'(z) << 3) + (14'(z) << 1) : (14'(z) << 4) + (14'(z) << 2) + (14'(z) << 1);
          n     <= bg ? (15'(z) << 5) + (15'(z) << 4) + (15'(z) << 1) : (15'(z) << 6) + (15'(z) << 1);
          state <= LIMITS;
        end
        LIMITS: begin
          nb_last        <= nb - 5'd1;
          q_last         <= q - 5'd1;
          valid          <= z_ok && max_iter != 5'd0 && e != 17'd0 && 14'(fillers) < k - (14'(z) << 1);
          kprime         <= k - 14'(fillers);
          rest           <= k - 14'(fillers) - (14'(z) << 1);
          fill_col       <= 5'd2;
          llr_beats      <= 14'((18'(e) + 18'd15) >> 4);
          llr_last_lanes <= e[3:0] == 4'd0 ? 5'd16 : 5'(e[3:0]);
          hin_beats      <= 11'((n + 15'd15) >> 4);
          hin_last_lanes <= n[3:0] == 4'd0 ? 5'd16 : 5'(n[3:0]);
          state          <= DIVIDE;
        end
        DIVIDE: begin
          if (valid && rest >= 14'(z)) begin
            rest     <= rest - 14'(z);
            fill_col <= fill_col + 5'd1;
          end else begin
            fill_off <= rest[8:0];
            state    <= FINISH;
          end
        end
        FINISH: begin
          // A start inside the fillers moves to the first column after them.
          if ((rv_col == 7'(fill_col) && fill_off == 9'd0) || (rv_col > 7'(fill_col) && rv_col < 7'(kb)))
            start_col <= 7'(kb);
          else
            start_col <= rv_col;
          ready <= 1'b1;
          state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

endmodule
