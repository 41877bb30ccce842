// Transposer: column-aligned beats of one column in, strided posterior or extension words out.
module transposer (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   q_in,
  input  logic [4:0]   q_last_in,
  input  logic [2:0]   plog_in,
  input  logic [4:0]   nb_last_in,
  input  logic [4:0]   nc_in,
  input  logic [51:0]  col_bank,
  input  logic [207:0] col_base,
  input  logic         zero_start,
  output logic         zero_done,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [6:0]   in_col,
  input  logic [4:0]   in_beat,
  output logic         in_ready,
  output logic         in_ready_next,
  output logic         write_busy,
  output logic [1:0]   write_bank,
  output logic         idle,
  output logic         pst_wr_en,
  output logic [1:0]   pst_wr_bank,
  output logic [7:0]   pst_wr_addr,
  output logic [127:0] pst_wr_data,
  output logic         ext_wr_valid,
  output logic [5:0]   ext_wr_x,
  output logic [4:0]   ext_wr_w,
  output logic [79:0]  ext_wr_data,
  output logic         ext_wr_last,
  input  logic         ext_wr_ready
);

  localparam int ENTRIES = 384;

  // Word counts q of the 51 lifting sizes
  localparam int QCOUNT = 19;
  localparam int QLIST [QCOUNT] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 18, 20, 22, 24};

  // BLOCK PARAMETERS
  // Local copies, with the tap choice and the lane mask decoded, so no path starts at the
  // descriptor decode.
  localparam int PICKS = 4;   // copies of the tap choice, one per four lanes

  logic [4:0]        q_last;
  logic [4:0]        nb_last;
  logic [4:0]        nc;
  logic [15:0]       lane_on;

  always_ff @(posedge clk) begin
    q_last  <= rst ? '0 : q_last_in;
    nb_last <= rst ? '0 : nb_last_in;
    nc      <= rst ? '0 : nc_in;
    for (int k = 0; k < 16; k++)
      lane_on[k] <= 5'(k) < (5'd1 << plog_in);
  end

  // Each copy of the tap choice drives the taps of four lanes only. The copies are equal, so
  // they carry keep to stop synthesis from merging them back into one register.
  for (genvar c = 0; c < PICKS; c++) begin : g_pick
    logic [QCOUNT-1:0] q_pick;

    (* keep *) always_ff @(posedge clk)
      for (int i = 0; i < QCOUNT; i++)
        q_pick[i] <= q_in == 5'(QLIST[i]);
  end

  logic [127:0]           fill_buf [24];
  logic                   fill_full;
  logic [6:0]             fill_col;
  logic [8*ENTRIES-1:0]   filled;
  logic [8*ENTRIES-1:0]   drain_buf;
  logic                   drain_active;
  logic [4:0]             drain_w;
  logic                   drain_last;
  logic                   drain_load;
  logic [8*ENTRIES-1:0]   load_lines;
  logic [8*ENTRIES-1:0]   shift_lines;
  logic                   drain_ext;
  logic [5:0]             drain_x;
  logic [1:0]             drain_bank;
  logic [7:0]             drain_base;
  logic                   step;
  logic                   drain_free;
  logic                   copy;
  logic                   accept;
  logic [1:0]             map_bank;
  logic [7:0]             map_base;
  logic [127:0]           word;
  logic [79:0]            ext_word;
  logic                   zeroing;
  logic                   zero_col;
  logic [4:0]             zero_w;
  logic [4:0]             map_col;

  // INPUT QUEUE
  // Beats wait in a two-entry queue beside the fill buffer, each with its row already decoded, so
  // the combine stage sees one load a bit and a registered ready.
  logic         queue_ready;
  logic [1:0]   queue_count;
  logic         queue_in;
  logic         queue_out;
  logic [127:0] queue_data [2];
  logic [23:0]  queue_row [2];
  logic [1:0]   queue_last;
  logic [6:0]   queue_col [2];
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [23:0]  beat_row;
  logic         beat_last;
  logic [6:0]   beat_col;
  logic         fill;

  assign accept     = in_valid && in_ready;
  assign in_ready   = queue_ready;
  assign in_ready_next = !rst && queue_count + 2'(accept) - 2'(fill) < 2'd2;
  assign beat_valid = queue_count != 2'd0;
  assign beat_data  = queue_data[queue_out];
  assign beat_row   = queue_row[queue_out];
  assign beat_last  = queue_last[queue_out];
  assign beat_col   = queue_col[queue_out];
  assign fill       = beat_valid && (!fill_full || drain_free);

  for (genvar e = 0; e < 2; e++) begin : g_queue
    always_ff @(posedge clk)
      if (accept && queue_in == 1'(e)) begin
        queue_data[e] <= in_data;
        queue_row[e]  <= 24'(1) << in_beat;
        queue_last[e] <= in_beat == nb_last;
        queue_col[e]  <= in_col;
      end
  end

  always_ff @(posedge clk) begin
    if (rst || accept) queue_in <= !rst && !queue_in;
    if (rst || fill) queue_out <= !rst && !queue_out;
    queue_count <= rst ? 2'd0 : queue_count + 2'(accept) - 2'(fill);
    queue_ready <= in_ready_next;
  end

  // FILL
  for (genvar t = 0; t < 24; t++) begin : g_fill
    always_ff @(posedge clk)
      if (fill && beat_row[t]) fill_buf[t] <= beat_data;
    assign filled[128*t +: 128] = fill_buf[t];
  end

  assign drain_free = !drain_active || (step && drain_last);
  assign copy       = fill_full && drain_free;

  always_ff @(posedge clk) begin
    fill_full <= rst ? 1'b0 : (fill_full && !copy) || (fill && beat_last);
    if (fill && beat_last) fill_col <= beat_col;
  end

  // DRAIN
  assign map_col = zeroing ? 5'(zero_col) : fill_col[4:0];

  column_map u_map (
    .col_bank (col_bank),
    .col_base (col_base),
    .column   (map_col),
    .bank     (map_bank),
    .base     (map_base)
  );

  assign step = drain_active && (!drain_ext || !ext_wr_valid || ext_wr_ready);

  // Copy and step wait for the extension port's ready, but the choice between load and shift does
  // not. A load is the only move once the column is full and the drain is idle or on its last word,
  // so the wide select comes from registers. Both selects carry the reset although the buffer has
  // none. The selects are then not complements, and each bit maps to one gate instead of a mux.
  assign drain_load  = fill_full && (!drain_active || drain_last);
  assign load_lines  = {(8*ENTRIES){!rst && drain_load}};
  assign shift_lines = {(8*ENTRIES){!rst && !drain_load}};

  always_ff @(posedge clk) begin
    if (copy || step)
      drain_buf <= (load_lines & filled) | (shift_lines & {8'b0, drain_buf[8*ENTRIES-1:8]});
    if (rst || copy || step) begin
      drain_active <= !rst && (copy || !drain_last);
      drain_w      <= (rst || copy) ? 5'd0 : drain_w + 5'd1;
      drain_last   <= !(rst || copy) && drain_w + 5'd1 == q_last;
    end
    if (rst || copy)
      drain_ext <= !rst && fill_col >= 7'(nc);
    if (copy) begin
      drain_x    <= fill_col[5:0] - 6'(nc);
      drain_bank <= map_bank;
      drain_base <= map_base;
    end
  end

  // Lane k of word w is entry w + k*q: after w shifts it sits at entry k*q.
  for (genvar k = 0; k < 16; k++) begin : g_tap
    logic [7:0] tap;
    always_comb begin
      tap = 8'h00;
      if (k == 0)
        tap = drain_buf[7:0];
      else
        for (int i = 0; i < QCOUNT; i++)
          tap = tap | (g_pick[k / 4].q_pick[i] ? drain_buf[8*k*QLIST[i] +: 8] : 8'h00);
    end
    assign word[8*k +: 8]         = lane_on[k] ? tap : 8'h00;
    assign ext_word[5*k +: 5]     = signed'(word[8*k +: 8]) > 8'sd15 ? 5'sd15
                                  : signed'(word[8*k +: 8]) < -8'sd15 ? -5'sd15 : word[8*k +: 5];
  end

  // ZERO WORDS OF COLUMNS 0 AND 1
  always_ff @(posedge clk) begin
    if (rst || zero_start || zeroing) begin
      if (rst || zero_start) begin
        zeroing  <= !rst;
        zero_col <= 1'b0;
        zero_w   <= 5'd0;
      end else begin
        zero_w   <= zero_w == q_last ? 5'd0 : zero_w + 5'd1;
        zero_col <= zero_col ^ (zero_w == q_last);
        zeroing  <= !(zero_col && zero_w == q_last);
      end
    end
    zero_done <= !rst && zeroing && zero_col && zero_w == q_last;
  end

  // STORE PORTS
  always_ff @(posedge clk) begin
    pst_wr_en <= !rst && ((step && !drain_ext) || zeroing);
    if ((step && !drain_ext) || zeroing) begin
      pst_wr_bank <= zeroing ? map_bank : drain_bank;
      pst_wr_addr <= zeroing ? map_base + 8'(zero_w) : drain_base + 8'(drain_w);
      pst_wr_data <= zeroing ? '0 : word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (step && drain_ext) || ext_wr_ready)
      ext_wr_valid <= !rst && step && drain_ext;
    if (step && drain_ext) begin
      ext_wr_x    <= drain_x;
      ext_wr_w    <= drain_w;
      ext_wr_data <= ext_word;
      ext_wr_last <= drain_last;
    end
  end

  // A posterior write follows a drain step by one cycle, so a read issued now must avoid this bank.
  assign write_busy = drain_active && !drain_ext;
  assign write_bank = drain_bank;
  assign idle       = !beat_valid && !fill_full && !drain_active && !ext_wr_valid && !pst_wr_en && !zeroing;

endmodule
