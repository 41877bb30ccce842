// Transposer: column-aligned beats of one column in, strided posterior or extension words out.
module transposer (
  input  logic         clk,
  input  logic         rst,
  input  logic [4:0]   q,
  input  logic [4:0]   q_last,
  input  logic [2:0]   plog,
  input  logic [4:0]   nb_last,
  input  logic [4:0]   nc,
  input  logic [51:0]  col_bank,
  input  logic [103:0] col_slot,
  input  logic         zero_start,
  output logic         zero_done,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [6:0]   in_col,
  input  logic [4:0]   in_beat,
  output logic         in_ready,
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

  logic [127:0]           fill_buf [24];
  logic                   fill_full;
  logic [6:0]             fill_col;
  logic [8*ENTRIES-1:0]   filled;
  logic [8*ENTRIES-1:0]   drain_buf;
  logic                   drain_active;
  logic [4:0]             drain_w;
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
  logic [15:0]            lane_on;
  logic                   zeroing;
  logic                   zero_col;
  logic [4:0]             zero_w;
  logic [4:0]             map_col;

  // FILL
  assign accept = in_valid && in_ready;

  for (genvar t = 0; t < 24; t++) begin : g_fill
    always_ff @(posedge clk)
      if (rst || (accept && in_beat == 5'(t))) fill_buf[t] <= rst ? '0 : in_data;
    assign filled[128*t +: 128] = fill_buf[t];
  end

  assign drain_free = !drain_active || (step && drain_w == q_last);
  assign copy       = fill_full && drain_free;
  assign in_ready   = !fill_full || drain_free;

  always_ff @(posedge clk) begin
    fill_full <= rst ? 1'b0 : (fill_full && !copy) || (accept && in_beat == nb_last);
    if (rst || (accept && in_beat == nb_last)) fill_col <= rst ? '0 : in_col;
  end

  // DRAIN
  assign map_col = zeroing ? 5'(zero_col) : fill_col[4:0];

  column_map u_map (
    .col_bank (col_bank),
    .col_slot (col_slot),
    .q        (q),
    .column   (map_col),
    .bank     (map_bank),
    .base     (map_base)
  );

  assign step = drain_active && (!drain_ext || !ext_wr_valid || ext_wr_ready);

  always_ff @(posedge clk) begin
    if (rst || copy || step)
      drain_buf <= rst ? '0 : copy ? filled : {8'b0, drain_buf[8*ENTRIES-1:8]};
    if (rst || copy || step) begin
      drain_active <= !rst && (copy || drain_w != q_last);
      drain_w      <= (rst || copy) ? 5'd0 : drain_w + 5'd1;
    end
    if (rst || copy) begin
      drain_ext  <= !rst && fill_col >= 7'(nc);
      drain_x    <= rst ? '0 : fill_col[5:0] - 6'(nc);
      drain_bank <= rst ? '0 : map_bank;
      drain_base <= rst ? '0 : map_base;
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
          if (q == 5'(QLIST[i])) tap = drain_buf[8*k*QLIST[i] +: 8];
    end
    assign lane_on[k]             = 5'(k) < (5'd1 << plog);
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
    if (rst || (step && !drain_ext) || zeroing) begin
      pst_wr_bank <= rst ? '0 : zeroing ? map_bank : drain_bank;
      pst_wr_addr <= rst ? '0 : zeroing ? map_base + 8'(zero_w) : drain_base + 8'(drain_w);
      pst_wr_data <= (rst || zeroing) ? '0 : word;
    end
  end

  always_ff @(posedge clk)
    if (rst || (step && drain_ext) || ext_wr_ready) begin
      if (rst) begin
        ext_wr_valid <= 1'b0;
        ext_wr_x     <= '0;
        ext_wr_w     <= '0;
        ext_wr_data  <= '0;
        ext_wr_last  <= 1'b0;
      end else if (step && drain_ext) begin
        ext_wr_valid <= 1'b1;
        ext_wr_x     <= drain_x;
        ext_wr_w     <= drain_w;
        ext_wr_data  <= ext_word;
        ext_wr_last  <= drain_w == q_last;
      end else begin
        ext_wr_valid <= 1'b0;
      end
    end

  // A posterior write follows a drain step by one cycle, so a read issued now must avoid this bank.
  assign write_busy = drain_active && !drain_ext;
  assign write_bank = drain_bank;
  assign idle       = !fill_full && !drain_active && !ext_wr_valid && !pst_wr_en && !zeroing;

endmodule
