// Intake: new LLRs from k0 into column-aligned staged beats, repeated laps added in place.
module stager #(
  parameter int READ_LATENCY = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic [4:0]    nb,
  input  logic [4:0]    zlast,
  input  logic [4:0]    q,
  input  logic [4:0]    kb,
  input  logic [4:0]    nc,
  input  logic [6:0]    ncol,
  input  logic [4:0]    fill_col,
  input  logic [8:0]    fill_off,
  input  logic [6:0]    start_col,
  input  logic [51:0]   col_bank,
  input  logic [103:0]  col_slot,
  input  logic [25:0]   stage_ck,
  input  logic [129:0]  stage_slots,
  input  logic [4:0]    stage_count,
  input  logic          start,
  output logic          done,
  output logic          lap_full,
  output logic [6:0]    end_col,
  output logic [8:0]    end_off,
  input  logic          llr_valid,
  input  logic [127:0]  llr_data,
  input  logic          llr_final,
  input  logic [4:0]    llr_last_lanes,
  output logic          llr_pop,
  output logic          pst_rd_en,
  output logic [1:0]    pst_rd_bank,
  output logic [7:0]    pst_rd_addr,
  input  logic [127:0]  pst_rd_data,
  output logic          pst_wr_en,
  output logic [1:0]    pst_wr_bank,
  output logic [7:0]    pst_wr_addr,
  output logic [127:0]  pst_wr_data,
  output logic          stg_wr_valid,
  output logic [5:0]    stg_wr_x,
  output logic [4:0]    stg_wr_t,
  output logic [127:0]  stg_wr_data,
  output logic          stg_wr_merge,
  output logic          stg_wr_last,
  input  logic          stg_wr_ready,
  output logic          stg_rd_valid,
  output logic [5:0]    stg_rd_x,
  output logic [4:0]    stg_rd_t,
  input  logic          stg_rd_ready,
  input  logic          stg_rsp_valid,
  input  logic [127:0]  stg_rsp_data
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    MERGE_READ,
    MERGE_WAIT,
    MERGE_ADD,
    MERGE_WRITE
  } state_t;

  state_t       state;
  logic [6:0]   column;
  logic [4:0]   beat;
  logic         lap2;
  logic         walking;
  logic [4:0]   want;
  logic         take;
  logic         aligned_valid;
  logic [4:0]   given;
  logic         aligned_last;
  logic [127:0] aligned;
  logic         drained;
  logic [4:0]   in_lanes;
  logic         core;
  logic         in_check;
  logic [5:0]   stage_x;
  logic [1:0]   bank;
  logic [7:0]   base;
  logic         column_last;
  logic [6:0]   next_column;
  logic [4:0]   next_beat;
  logic         room;
  logic [2:0]   read_wait;

  // held beat of a repeated lap
  logic [127:0] held;
  logic [4:0]   held_lanes;
  logic         held_check;
  logic [1:0]   held_bank;
  logic [7:0]   held_addr;
  logic [5:0]   held_x;
  logic [4:0]   held_beat;
  logic [127:0] old;

  // POSITION
  assign core     = column < 7'(nc);
  assign in_check = !core || stage_ck[column[4:0]];
  assign stage_x  = core ? 6'(stage_slots[5*column[4:0] +: 5]) : 6'(stage_count) + column[5:0] - 6'(nc);

  column_map u_map (
    .col_bank (col_bank),
    .col_slot (col_slot),
    .q        (q),
    .column   (column[4:0]),
    .bank     (bank),
    .base     (base)
  );

  // Filler positions are skipped: the walk jumps from the first filler to column kb.
  function automatic logic filler_at(input logic [6:0] c, input logic [4:0] t);
    return c < 7'(kb) && (c > 7'(fill_col) || (c == 7'(fill_col) && {t, 4'b0000} >= fill_off));
  endfunction

  function automatic logic [4:0] lanes_at(input logic [6:0] c, input logic [4:0] t);
    if (c == 7'(fill_col) && t == fill_off[8:4] && fill_off[3:0] != 4'd0 && c < 7'(kb))
      return 5'(fill_off[3:0]);
    return t == nb - 5'd1 ? zlast : 5'd16;
  endfunction

  always_comb begin
    next_column = column;
    next_beat   = beat + 5'd1;
    if (beat == nb - 5'd1) begin
      next_column = column + 7'd1;
      next_beat   = 5'd0;
    end
    if (next_column == ncol)
      next_column = 7'd2;
    if (filler_at(next_column, next_beat)) begin
      next_column = 7'(kb);
      next_beat   = 5'd0;
    end
  end

  assign column_last = beat == nb - 5'd1 || filler_at(column, beat + 5'd1);

  // ALIGNER
  assign in_lanes = llr_final ? llr_last_lanes : 5'd16;

  lane_aligner u_aligner (
    .clk       (clk),
    .rst       (rst),
    .clear     (start),
    .in_valid  (llr_valid),
    .in_data   (llr_data),
    .in_lanes  (in_lanes),
    .in_final  (llr_final),
    .in_pop    (llr_pop),
    .want      (want),
    .take      (take),
    .out_valid (aligned_valid),
    .given     (given),
    .out_last  (aligned_last),
    .out_data  (aligned),
    .drained   (drained)
  );

  assign room = lap2 ? 1'b1 : in_check ? (!stg_wr_valid || stg_wr_ready) : 1'b1;
  assign take = state == RUN && walking && aligned_valid && room;

  // WALK
  always_ff @(posedge clk) begin
    if (rst || start || take) begin
      if (rst || start) begin
        column   <= start_col;
        beat     <= 5'd0;
        want     <= lanes_at(start_col, 5'd0);
        walking  <= !rst;
        lap2     <= 1'b0;
        lap_full <= 1'b0;
        end_col  <= start_col;
        end_off  <= 9'd0;
      end else begin
        column   <= next_column;
        beat     <= next_beat;
        want     <= lanes_at(next_column, next_beat);
        walking  <= given == want;
        lap2     <= lap2 || (next_column == start_col && next_beat == 5'd0);
        lap_full <= lap_full || (next_column == start_col && next_beat == 5'd0);
        end_col  <= column;
        end_off  <= {beat, 4'b0000} + 9'(given);
      end
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      state     <= rst ? IDLE : RUN;
      read_wait <= 3'd0;
    end else begin
      case (state)
        RUN:         if (take && lap2) state <= MERGE_READ;
        MERGE_READ:  if (!held_check || !stg_rd_valid || stg_rd_ready) begin
                       state     <= MERGE_WAIT;
                       read_wait <= 3'(READ_LATENCY);
                     end
        MERGE_WAIT:  if (held_check ? stg_rsp_valid : read_wait == 3'd0) state <= MERGE_ADD;
                     else read_wait <= read_wait - 3'd1;
        MERGE_ADD:   state <= MERGE_WRITE;
        MERGE_WRITE: if (!held_check || !stg_wr_valid || stg_wr_ready) state <= RUN;
        default:     state <= IDLE;
      endcase
    end
  end

  assign done = state == RUN && drained && !stg_wr_valid && !pst_wr_en && !pst_rd_en;

  // HELD BEAT
  always_ff @(posedge clk)
    if (rst || (take && lap2)) begin
      held_lanes <= rst ? '0 : given;
      held_check <= rst ? 1'b0 : in_check;
      held_bank  <= rst ? '0 : bank;
      held_addr  <= rst ? '0 : base + 8'(beat);
      held_x     <= rst ? '0 : stage_x;
      held_beat  <= rst ? '0 : beat;
    end

  always_ff @(posedge clk)
    if (rst || (state == MERGE_WAIT && (held_check ? stg_rsp_valid : read_wait == 3'd0)))
      old <= rst ? '0 : held_check ? stg_rsp_data : pst_rd_data;

  // Lanes of a later lap add to the staged value with saturation, the others keep it.
  function automatic logic [127:0] add_lanes(input logic [127:0] staged, input logic [127:0] fresh,
                                             input logic [4:0] lanes);
    logic [127:0] sum;
    for (int lane = 0; lane < 16; lane++) begin
      logic signed [8:0] total;
      total = 9'(signed'(staged[8*lane +: 8])) + 9'(signed'(fresh[8*lane +: 8]));
      if (5'(lane) >= lanes)
        sum[8*lane +: 8] = staged[8*lane +: 8];
      else if (total > 9'sd127)
        sum[8*lane +: 8] = 8'sd127;
      else if (total < -9'sd127)
        sum[8*lane +: 8] = -8'sd127;
      else
        sum[8*lane +: 8] = total[7:0];
    end
    return sum;
  endfunction

  always_ff @(posedge clk)
    if (rst || (take && lap2) || state == MERGE_ADD)
      held <= rst ? '0 : state == MERGE_ADD ? add_lanes(old, held, held_lanes) : aligned;

  // POSTERIOR PORT
  always_ff @(posedge clk) begin
    pst_rd_en <= !rst && state == MERGE_READ && !held_check;
    if (rst || (state == MERGE_READ && !held_check)) begin
      pst_rd_bank <= rst ? '0 : held_bank;
      pst_rd_addr <= rst ? '0 : held_addr;
    end
  end

  always_ff @(posedge clk) begin
    pst_wr_en <= !rst && ((take && !lap2 && !in_check) || (state == MERGE_WRITE && !held_check));
    if (rst || (take && !lap2 && !in_check) || (state == MERGE_WRITE && !held_check)) begin
      if (rst) begin
        pst_wr_bank <= '0;
        pst_wr_addr <= '0;
        pst_wr_data <= '0;
      end else if (state == MERGE_WRITE) begin
        pst_wr_bank <= held_bank;
        pst_wr_addr <= held_addr;
        pst_wr_data <= held;
      end else begin
        pst_wr_bank <= bank;
        pst_wr_addr <= base + 8'(beat);
        pst_wr_data <= aligned;
      end
    end
  end

  // CHECK-STORE STAGING PORT
  logic stage_first;
  logic stage_merge;
  logic read_merge;

  assign stage_first = take && !lap2 && in_check;
  assign stage_merge = state == MERGE_WRITE && held_check && (!stg_wr_valid || stg_wr_ready);
  assign read_merge  = state == MERGE_READ && held_check && (!stg_rd_valid || stg_rd_ready);

  always_ff @(posedge clk)
    if (rst || start || stage_first || stage_merge || stg_wr_ready) begin
      if (rst || start) begin
        stg_wr_valid <= 1'b0;
        stg_wr_x     <= '0;
        stg_wr_t     <= '0;
        stg_wr_data  <= '0;
        stg_wr_merge <= 1'b0;
        stg_wr_last  <= 1'b0;
      end else if (stage_first) begin
        stg_wr_valid <= 1'b1;
        stg_wr_x     <= stage_x;
        stg_wr_t     <= beat;
        stg_wr_data  <= aligned;
        stg_wr_merge <= 1'b0;
        stg_wr_last  <= column_last || aligned_last;
      end else if (stage_merge) begin
        stg_wr_valid <= 1'b1;
        stg_wr_x     <= held_x;
        stg_wr_t     <= held_beat;
        stg_wr_data  <= held;
        stg_wr_merge <= 1'b1;
        stg_wr_last  <= 1'b1;
      end else begin
        stg_wr_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (rst || start || read_merge || stg_rd_ready) begin
      if (rst || start) begin
        stg_rd_valid <= 1'b0;
        stg_rd_x     <= '0;
        stg_rd_t     <= '0;
      end else if (read_merge) begin
        stg_rd_valid <= 1'b1;
        stg_rd_x     <= held_x;
        stg_rd_t     <= held_beat;
      end else begin
        stg_rd_valid <= 1'b0;
      end
    end

endmodule
