// Front end of a block: intake, then the combine pass into HARQ out and the transposer.
module combiner #(
  parameter int SLOTS        = 8,
  parameter int LEAD         = 6,
  parameter int READ_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   nb_last_in,
  input  logic [4:0]   zlast_in,
  input  logic [4:0]   kb_in,
  input  logic [4:0]   nc_in,
  input  logic [6:0]   ncol_in,
  input  logic [4:0]   fill_col_in,
  input  logic [8:0]   fill_off_in,
  input  logic [6:0]   start_col_in,
  input  logic         harq_in,
  input  logic [51:0]  col_bank,
  input  logic [207:0] col_base,
  input  logic [25:0]  stage_ck,
  input  logic [129:0] stage_slots,
  input  logic [4:0]   stage_count,
  input  logic         intake_start,
  output logic         intake_done,
  input  logic         combine_start,
  output logic         combine_done,
  input  logic         llr_valid,
  input  logic [127:0] llr_data,
  input  logic         llr_final,
  input  logic [4:0]   llr_last_lanes_in,
  output logic         llr_pop,
  input  logic         hin_valid,
  input  logic [127:0] hin_data,
  input  logic         hin_final,
  input  logic [4:0]   hin_last_lanes_in,
  output logic         hin_pop,
  input  logic         stall,
  output logic         pst_rd_en,
  output logic [1:0]   pst_rd_bank,
  output logic [7:0]   pst_rd_addr,
  input  logic [127:0] pst_rd_data,
  output logic         pst_wr_en,
  output logic [1:0]   pst_wr_bank,
  output logic [7:0]   pst_wr_addr,
  output logic [127:0] pst_wr_data,
  output logic         stg_wr_valid,
  output logic [5:0]   stg_wr_x,
  output logic [4:0]   stg_wr_t,
  output logic [127:0] stg_wr_data,
  output logic         stg_wr_merge,
  output logic         stg_wr_last,
  input  logic         stg_wr_ready,
  output logic         stg_rd_valid,
  output logic [5:0]   stg_rd_x,
  output logic [4:0]   stg_rd_t,
  input  logic         stg_rd_ready,
  input  logic         stg_rsp_valid,
  input  logic [127:0] stg_rsp_data,
  output logic         tp_valid,
  output logic [127:0] tp_data,
  output logic [6:0]   tp_col,
  output logic [4:0]   tp_beat,
  input  logic         tp_ready_next,
  input  logic         tp_write_busy,
  input  logic [1:0]   tp_write_bank,
  output logic         hout_valid,
  output logic [127:0] hout_data,
  output logic         hout_last,
  input  logic         hout_full_next,
  output logic [41:0]  ext_active
);

  localparam int SW = $clog2(SLOTS);

  // BLOCK PARAMETERS
  // Local copies beside their loads, so no path starts at the descriptor decode. They follow it by
  // one cycle and are settled long before the intake starts.
  logic [4:0] nb_last;
  logic [4:0] zlast;
  logic [4:0] kb;
  logic [4:0] nc;
  logic [6:0] col_last;
  logic [6:0] lap_cols;
  logic [4:0] fill_col;
  logic [8:0] fill_off;
  logic [6:0] start_col;
  logic [4:0] llr_last_lanes;
  logic [4:0] hin_last_lanes;

  always_ff @(posedge clk) begin
    nb_last        <= rst ? '0 : nb_last_in;
    zlast          <= rst ? '0 : zlast_in;
    kb             <= rst ? '0 : kb_in;
    nc             <= rst ? '0 : nc_in;
    col_last       <= rst ? '0 : ncol_in - 7'd1;
    lap_cols       <= rst ? '0 : ncol_in - 7'd2;
    fill_col       <= rst ? '0 : fill_col_in;
    fill_off       <= rst ? '0 : fill_off_in;
    start_col      <= rst ? '0 : start_col_in;
    llr_last_lanes <= rst ? '0 : llr_last_lanes_in;
    hin_last_lanes <= rst ? '0 : hin_last_lanes_in;
  end

  // ALIGNER
  // One aligner serves both inputs: the new LLRs during intake, then HARQ in once the intake is done.
  logic         harq_phase;
  logic         harq_phase_next;
  logic         hin_selected;
  logic         aligner_clear;
  logic         aligner_valid;
  logic [127:0] aligner_data;
  logic         aligner_final;
  logic [4:0]   aligner_lanes;
  logic         aligner_pop;
  logic [4:0]   aligner_want;
  logic         aligner_take;
  logic [4:0]   stage_want;
  logic [4:0]   stage_want_next;
  logic         stage_take;
  logic         aligned_valid;
  logic         aligned_valid_next;
  logic [4:0]   given;
  logic         aligned_last;
  logic [127:0] aligned;
  logic         drained;
  logic [4:0]   pop_lanes;
  logic [4:0]   pop_lanes_next;
  logic         pop;

  assign harq_phase_next = (rst || intake_start) ? 1'b0 : harq_phase || intake_done;

  always_ff @(posedge clk)
    harq_phase <= harq_phase_next;

  // A second copy of the phase drives the wide data select, so the handshake does not wait for its
  // buffers. It leaves reset set, while neither port holds a beat, so synthesis keeps the two apart.
  always_ff @(posedge clk)
    if (rst || intake_start || intake_done) hin_selected <= !intake_start;

  // The aligner's lane count is a register of its own, loaded with the value that the selected
  // consumer's count takes next.
  always_ff @(posedge clk)
    aligner_want <= rst ? 5'd0 : harq_phase_next ? pop_lanes_next : stage_want_next;

  assign aligner_clear = intake_start || (intake_done && !harq_phase);
  assign aligner_valid = harq_phase ? hin_valid : llr_valid;
  assign aligner_data  = hin_selected ? hin_data : llr_data;
  assign aligner_final = harq_phase ? hin_final : llr_final;
  assign aligner_lanes = !aligner_final ? 5'd16 : harq_phase ? hin_last_lanes : llr_last_lanes;
  assign llr_pop       = aligner_pop && !harq_phase;
  assign hin_pop       = aligner_pop && harq_phase;
  assign aligner_take  = harq_phase ? pop : stage_take;

  lane_aligner u_aligner (
    .clk       (clk),
    .rst       (rst),
    .clear     (aligner_clear),
    .in_valid  (aligner_valid),
    .in_data   (aligner_data),
    .in_lanes  (aligner_lanes),
    .in_final  (aligner_final),
    .in_pop    (aligner_pop),
    .want      (aligner_want),
    .take      (aligner_take),
    .out_valid (aligned_valid),
    .out_valid_next (aligned_valid_next),
    .given     (given),
    .out_last  (aligned_last),
    .out_data  (aligned),
    .drained   (drained)
  );

  // Both ports count their beats, so neither holds one when the aligner is cleared: at the intake
  // start nothing of the block has arrived, and at the switch to HARQ in the new LLRs are used up.
  // The clear therefore needs no gate on the handshake.
  always_ff @(posedge clk)
    if (!rst) assert (!(aligner_clear && aligner_valid)) else $error("aligner cleared with a beat waiting");

  // INTAKE
  logic         running;
  logic         lap_full;
  logic [6:0]   end_col;
  logic [8:0]   end_off;
  logic         in_pst_rd_en;
  logic [1:0]   in_pst_rd_bank;
  logic [7:0]   in_pst_rd_addr;
  logic         in_stg_rd_valid;
  logic [5:0]   in_stg_rd_x;
  logic [4:0]   in_stg_rd_t;

  stager #(
    .READ_LATENCY (READ_LATENCY)
  ) u_stager (
    .clk            (clk),
    .rst            (rst),
    .nb_last        (nb_last),
    .zlast          (zlast),
    .kb             (kb),
    .nc             (nc),
    .fill_col       (fill_col),
    .fill_off       (fill_off),
    .start_col      (start_col),
    .col_last       (col_last),
    .col_bank       (col_bank),
    .col_base       (col_base),
    .stage_ck       (stage_ck),
    .stage_slots    (stage_slots),
    .stage_count    (stage_count),
    .start          (intake_start),
    .done           (intake_done),
    .lap_full       (lap_full),
    .end_col        (end_col),
    .end_off        (end_off),
    .want           (stage_want),
    .want_next      (stage_want_next),
    .take           (stage_take),
    .aligned_valid  (aligned_valid && !harq_phase),
    .given          (given),
    .aligned_last   (aligned_last),
    .aligned        (aligned),
    .drained        (drained || harq_phase),
    .pst_rd_en      (in_pst_rd_en),
    .pst_rd_bank    (in_pst_rd_bank),
    .pst_rd_addr    (in_pst_rd_addr),
    .pst_rd_data    (pst_rd_data),
    .pst_wr_en      (pst_wr_en),
    .pst_wr_bank    (pst_wr_bank),
    .pst_wr_addr    (pst_wr_addr),
    .pst_wr_data    (pst_wr_data),
    .stg_wr_valid   (stg_wr_valid),
    .stg_wr_x       (stg_wr_x),
    .stg_wr_t       (stg_wr_t),
    .stg_wr_data    (stg_wr_data),
    .stg_wr_merge   (stg_wr_merge),
    .stg_wr_last    (stg_wr_last),
    .stg_wr_ready   (stg_wr_ready),
    .stg_rd_valid   (in_stg_rd_valid),
    .stg_rd_x       (in_stg_rd_x),
    .stg_rd_t       (in_stg_rd_t),
    .stg_rd_ready   (stg_rd_ready),
    .stg_rsp_valid  (stg_rsp_valid && !running),
    .stg_rsp_data   (stg_rsp_data)
  );

  // ISSUE
  // The pass reads every staged beat in natural order, each into a reorder slot.
  logic           issuing;
  logic [6:0]     issue_col;
  logic [4:0]     issue_beat;
  logic           issue_check;
  logic [1:0]     issue_bank;
  logic [7:0]     issue_base;
  logic [5:0]     issue_x;
  logic           issue;
  logic           issue_hold;
  logic [SW:0]    used;
  logic [SW-1:0]  tail;
  logic [SW-1:0]  head;
  logic           cp_pst_rd_en;
  logic [1:0]     cp_pst_rd_bank;
  logic [7:0]     cp_pst_rd_addr;
  logic [SW-1:0]  read_slot [READ_LATENCY+1];
  logic [READ_LATENCY:1] read_pending;
  logic           cp_stg_rd_valid;
  logic [5:0]     cp_stg_rd_x;
  logic [4:0]     cp_stg_rd_t;
  logic [SW-1:0]  stg_slots [SLOTS];
  logic [SW:0]    stg_in;
  logic [SW:0]    stg_out;
  logic [127:0]   slot_data [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_done_next;
  logic [SLOTS-1:0] slot_from_pst;
  logic [SLOTS-1:0] slot_from_stg;
  logic [SW-1:0]  head_next;

  // Bank, base and store of the issue column are registered as the walk enters the column.
  logic [6:0] map_col;
  logic [1:0] map_bank;
  logic [7:0] map_base;

  assign map_col = combine_start ? 7'd2 : issue_col + 7'd1;

  column_map u_issue_map (
    .col_bank (col_bank),
    .col_base (col_base),
    .column   (map_col[4:0]),
    .bank     (map_bank),
    .base     (map_base)
  );

  assign issue_hold = cp_stg_rd_valid && !stg_rd_ready;
  assign issue = issuing && !stall && !issue_hold && used != (SW + 1)'(SLOTS)
              && (issue_check || !(tp_write_busy && tp_write_bank == issue_bank));

  always_ff @(posedge clk)
    if (rst || combine_start || issue) begin
      if (rst || combine_start) begin
        issuing    <= !rst;
        issue_col  <= 7'd2;
        issue_beat <= 5'd0;
      end else begin
        issue_col  <= issue_beat == nb_last ? issue_col + 7'd1 : issue_col;
        issue_beat <= issue_beat == nb_last ? 5'd0 : issue_beat + 5'd1;
        issuing    <= !(issue_beat == nb_last && issue_col == col_last);
      end
    end

  always_ff @(posedge clk)
    if (rst || combine_start || (issue && issue_beat == nb_last)) begin
      issue_check <= !rst && (map_col >= 7'(nc) || stage_ck[map_col[4:0]]);
      issue_bank  <= rst ? '0 : map_bank;
      issue_base  <= rst ? '0 : map_base;
      issue_x     <= rst ? '0 : map_col < 7'(nc) ? 6'(stage_slots[5*map_col[4:0] +: 5])
                                                  : 6'(stage_count) + map_col[5:0] - 6'(nc);
    end

  always_ff @(posedge clk) begin
    cp_pst_rd_en <= !rst && issue && !issue_check;
    if (issue && !issue_check) begin
      cp_pst_rd_bank <= issue_bank;
      cp_pst_rd_addr <= issue_base + 8'(issue_beat);
    end
    if (rst || issue) read_slot[0] <= rst ? '0 : tail;
    for (int i = 1; i <= READ_LATENCY; i++)
      read_slot[i] <= rst ? '0 : read_slot[i-1];
    read_pending <= rst ? '0 : READ_LATENCY'({read_pending, cp_pst_rd_en});
  end

  always_ff @(posedge clk)
    if (rst || combine_start || (issue && issue_check) || stg_rd_ready) begin
      if (rst || combine_start) begin
        cp_stg_rd_valid <= 1'b0;
        cp_stg_rd_x     <= '0;
        cp_stg_rd_t     <= '0;
      end else if (issue && issue_check) begin
        cp_stg_rd_valid <= 1'b1;
        cp_stg_rd_x     <= issue_x;
        cp_stg_rd_t     <= issue_beat;
      end else begin
        cp_stg_rd_valid <= 1'b0;
      end
    end

  // REORDER SLOTS
  // Staging reads answer in order on each store, but the two stores differ in latency.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic from_pst;
    logic from_stg;
    assign from_pst = read_pending[READ_LATENCY] && read_slot[READ_LATENCY] == SW'(s);
    assign from_stg = running && stg_rsp_valid && stg_slots[stg_out[SW-1:0]] == SW'(s);
    assign slot_from_pst[s] = from_pst;
    assign slot_from_stg[s] = from_stg;
    assign slot_done_next[s] = (rst || combine_start || from_pst || from_stg || (pop && head == SW'(s)))
                             ? !(rst || combine_start) && (from_pst || from_stg) : slot_done[s];

    always_ff @(posedge clk) begin
      if (from_pst || from_stg)
        slot_data[s] <= from_pst ? pst_rd_data : stg_rsp_data;
      slot_done[s] <= slot_done_next[s];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_stg_slot
    always_ff @(posedge clk)
      if (rst || (issue && issue_check && stg_in[SW-1:0] == SW'(s))) stg_slots[s] <= rst ? '0 : tail;
  end

  always_ff @(posedge clk) begin
    if (rst || combine_start || issue) tail <= (rst || combine_start) ? '0 : SW'(tail + 1'b1);
    head <= head_next;
    if (rst || combine_start || (issue && issue_check))
      stg_in <= (rst || combine_start) ? '0 : stg_in + 1'b1;
    if (rst || combine_start || (running && stg_rsp_valid))
      stg_out <= (rst || combine_start) ? '0 : stg_out + 1'b1;
    used <= (rst || combine_start) ? '0 : used + (SW + 1)'(issue) - (SW + 1)'(pop);
  end

  assign head_next = (rst || combine_start) ? '0 : pop ? SW'(head + 1'b1) : head;

  always_ff @(posedge clk)
    if (!rst) assert (!(running && stg_rsp_valid && stg_in == stg_out)) else $error("staging answer without a request");

  // POP
  // Popping starts once LEAD slots are in use, so a slower store later in the pass costs no gap.
  // The masks of each beat are worked out a cycle ahead, from the registered next position.
  logic           popping;
  logic           priming;
  logic           armed;
  logic [6:0]     pop_col;
  logic [4:0]     pop_beat;
  logic [6:0]     ahead_col;
  logic [4:0]     ahead_beat;
  logic [15:0]    lane_on;
  logic [15:0]    received;
  logic [15:0]    filler;
  logic           pop_final;
  logic           pop_ext;
  logic [6:0]     rel_end;
  logic [127:0]   staged;
  logic [127:0]   combined;

  // Column distance from the first received column, around the circular buffer
  function automatic logic [6:0] distance(input logic [6:0] c);
    return c >= start_col ? c - start_col : c - start_col + lap_cols;
  endfunction

  // Lanes below a count from -512 to 511, clipped to 0 and 16
  function automatic logic [15:0] below(input logic signed [9:0] count);
    logic [15:0] lanes;
    for (int lane = 0; lane < 16; lane++)
      lanes[lane] = count > signed'(10'(lane));
    return lanes;
  endfunction

  // Lanes of beat t of column c: in the block, received in this transmission, fillers
  function automatic logic [47:0] beat_masks(input logic [6:0] c, input logic [4:0] t);
    logic [15:0] on;
    logic [15:0] got;
    logic [15:0] fill;
    logic [9:0]  start;
    start = {1'b0, t, 4'b0000};
    on    = below(10'(t == nb_last ? zlast : 5'd16));
    got   = (lap_full || distance(c) < rel_end) ? 16'hFFFF
          : c == end_col ? below(10'(end_off) - start) : 16'h0000;
    fill  = c >= 7'(kb) || c < 7'(fill_col) ? 16'h0000
          : c > 7'(fill_col) ? 16'hFFFF : ~below(10'(fill_off) - start);
    return {fill, got, on};
  endfunction

  // POP REGISTER
  // The pop enables the clock gates of the slots, the beat registers and the transposer's
  // queue, which are clocked well ahead of their flops. It is therefore a flop, loaded with
  // the pop of the next cycle as worked out from the next values of its terms, the
  // transposer's ready and the HARQ-out flag among them.
  logic popping_next;
  logic armed_next;

  assign popping_next = (rst || combine_start) ? 1'b0 : (priming || pop) ? priming || !pop_final : popping;
  assign armed_next   = (rst || combine_start) ? 1'b0 : armed || used >= (SW + 1)'(LEAD) || !issuing;

  always_ff @(posedge clk)
    pop <= popping_next && armed_next && slot_done_next[head_next] && (!harq_in || aligned_valid_next)
           && tp_ready_next && !hout_full_next;

  assign pop_lanes_next = (rst || combine_start) ? 5'd0
                        : (priming || pop) ? (ahead_beat == nb_last ? zlast : 5'd16) : pop_lanes;

  always_ff @(posedge clk)
    pop_lanes <= pop_lanes_next;

  always_ff @(posedge clk)
    rel_end <= rst ? '0 : distance(end_col);

  always_ff @(posedge clk)
    if (rst || combine_start || priming || pop) begin
      if (rst || combine_start) begin
        priming    <= !rst;
        popping    <= 1'b0;
        ahead_col  <= 7'd2;
        ahead_beat <= 5'd0;
        pop_col    <= '0;
        pop_beat   <= '0;
        pop_final  <= 1'b0;
        pop_ext    <= 1'b0;
        {filler, received, lane_on} <= '0;
      end else begin
        priming    <= 1'b0;
        popping    <= priming || !pop_final;
        pop_col    <= ahead_col;
        pop_beat   <= ahead_beat;
        pop_final  <= ahead_beat == nb_last && ahead_col == col_last;
        pop_ext    <= ahead_col >= 7'(nc);
        ahead_col  <= ahead_beat == nb_last ? ahead_col + 7'd1 : ahead_col;
        ahead_beat <= ahead_beat == nb_last ? 5'd0 : ahead_beat + 5'd1;
        {filler, received, lane_on} <= beat_masks(ahead_col, ahead_beat);
      end
    end

  always_ff @(posedge clk) begin
    if (rst || intake_start || combine_start) running <= !rst && combine_start;
    armed <= armed_next;
  end



  // COMBINE
  // The head slot's beat is copied a cycle ahead, from the slot that the next head points at
  // or the answer landing in it, so the slot select stays off the adders.
  always_ff @(posedge clk)
    staged <= slot_from_pst[head_next] ? pst_rd_data
            : slot_from_stg[head_next] ? stg_rsp_data : slot_data[head_next];

  // With harq = 0 the aligner stays cleared after the intake, so its beat reads zero.

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic signed [8:0] total;
    logic        [7:0] value;
    assign total = 9'(signed'(received[lane] ? staged[8*lane +: 8] : 8'h00))
                 + 9'(signed'(aligned[8*lane +: 8]));
    assign value = total > 9'sd127 ? 8'h7F : total < -9'sd127 ? 8'h81 : total[7:0];
    assign combined[8*lane +: 8] = !lane_on[lane] ? 8'h00 : filler[lane] ? 8'h7F : value;
  end

  assign tp_valid = pop;
  assign tp_data  = combined;
  assign tp_col   = pop_col;
  assign tp_beat  = pop_beat;

  // HARQ OUT
  logic         packed_valid;
  logic [127:0] packed_data;
  logic [4:0]   packed_lanes;
  logic         packed_final;
  logic         packed_ext;
  logic [5:0]   packed_x;

  always_ff @(posedge clk) begin
    packed_valid <= !rst && pop;
    if (pop) begin
      packed_data  <= combined;
      packed_lanes <= pop_lanes;
      packed_final <= pop_final;
      packed_ext   <= pop_ext;
      packed_x     <= pop_col[5:0] - 6'(nc);
    end
  end

  // Extension columns with a non-zero combined LLR, marked from the registered beat
  always_ff @(posedge clk)
    if (rst || intake_start || (packed_valid && packed_ext && packed_data != '0))
      ext_active <= (rst || intake_start) ? '0 : ext_active | (42'd1 << packed_x);

  lane_packer u_packer (
    .clk       (clk),
    .rst       (rst),
    .clear     (intake_start),
    .in_valid  (packed_valid),
    .in_data   (packed_data),
    .in_lanes  (packed_lanes),
    .in_final  (packed_final),
    .out_valid (hout_valid),
    .out_data  (hout_data),
    .out_last  (hout_last)
  );

  logic popped_all;

  always_ff @(posedge clk)
    if (rst || combine_start || (pop && pop_final)) popped_all <= !(rst || combine_start);

  assign combine_done = popped_all && !packed_valid;

  // SHARED PORTS
  assign pst_rd_en    = in_pst_rd_en || cp_pst_rd_en;
  assign pst_rd_bank  = in_pst_rd_en ? in_pst_rd_bank : cp_pst_rd_bank;
  assign pst_rd_addr  = in_pst_rd_en ? in_pst_rd_addr : cp_pst_rd_addr;
  assign stg_rd_valid = in_stg_rd_valid || cp_stg_rd_valid;
  assign stg_rd_x     = in_stg_rd_valid ? in_stg_rd_x : cp_stg_rd_x;
  assign stg_rd_t     = in_stg_rd_valid ? in_stg_rd_t : cp_stg_rd_t;

endmodule
