// Readout: sign bits of the systematic columns in natural order, CRC, decision and status beats.
module decision_unit #(
  parameter int READ_LATENCY = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [8:0]   z,
  input  logic [4:0]   q_last,
  input  logic [13:0]  kprime,
  input  logic         crc_select,
  input  logic [51:0]  col_bank,
  input  logic [207:0] col_base,
  input  logic         start,
  input  logic         status_only,
  input  logic [63:0]  status_word,
  input  logic         stall,
  output logic         pst_rd_en,
  output logic [1:0]   pst_rd_bank,
  output logic [7:0]   pst_rd_addr,
  input  logic [127:0] pst_rd_data,
  input  logic         out_full,
  output logic         beat_valid,
  output logic [63:0]  beat_data,
  output logic         beat_status,
  output logic         crc_ok
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    SETTLE,
    SERIAL,
    STATUS
  } state_t;

  state_t       state;
  logic [4:0]   column;
  logic [4:0]   read_w;
  logic [4:0]   serial_w;
  logic [3:0]   serial_k;
  logic [4:0]   serial_w_next;
  logic [3:0]   serial_k_next;
  logic [8:0]   column_left;
  logic [13:0]  bits_left;
  logic [5:0]   position;
  logic [63:0]  bits;
  logic [15:0]  signs [24];
  logic [4:0]   arrive_w [READ_LATENCY+1];
  logic [READ_LATENCY:1] arriving;
  logic [1:0]   bank;
  logic [7:0]   base;
  logic         issue;
  logic         shift;
  logic         decided;
  logic         beat_full;
  logic         block_last;
  logic [23:0]  remainder;
  logic [23:0]  remainder_next;

  column_map u_map (
    .col_bank (col_bank),
    .col_base (col_base),
    .column   (column),
    .bank     (bank),
    .base     (base)
  );

  // READS
  assign issue = state == READ && !stall;

  always_ff @(posedge clk) begin
    pst_rd_en <= !rst && issue;
    if (issue) begin
      pst_rd_bank <= bank;
      pst_rd_addr <= base + 8'(read_w);
      arrive_w[0] <= read_w;
    end
    arriving <= rst ? '0 : READ_LATENCY'({arriving, pst_rd_en});
    for (int i = 1; i <= READ_LATENCY; i++)
      arrive_w[i] <= arrive_w[i-1];
  end

  // Word w of the column keeps the sign of each lane: bit k is variable w + k*q.
  for (genvar w = 0; w < 24; w++) begin : g_signs
    logic [15:0] msbs;
    for (genvar k = 0; k < 16; k++) begin : g_msb
      assign msbs[k] = pst_rd_data[8*k + 7];
    end
    always_ff @(posedge clk)
      if (arriving[READ_LATENCY] && arrive_w[READ_LATENCY] == 5'(w)) signs[w] <= msbs;
  end

  // SERIALIZER
  // The bit is read out of the sign array a cycle ahead, from the next position, so the CRC and
  // the beat start at a register.
  assign shift      = state == SERIAL && !out_full;
  assign block_last = bits_left == 14'd1;
  assign beat_full  = position == 6'd63 || block_last;

  always_comb begin
    serial_w_next = serial_w;
    serial_k_next = serial_k;
    if (rst || start || status_only || (state == SETTLE && !pst_rd_en && arriving == '0)) begin
      serial_w_next = 5'd0;
      serial_k_next = 4'd0;
    end else if (shift) begin
      serial_w_next = serial_w == q_last ? 5'd0 : serial_w + 5'd1;
      serial_k_next = serial_w == q_last ? serial_k + 4'd1 : serial_k;
    end
  end

  always_ff @(posedge clk) begin
    serial_w <= serial_w_next;
    serial_k <= serial_k_next;
    decided  <= !rst && signs[serial_w_next][serial_k_next];
  end

  crc24 u_crc (
    .clk            (clk),
    .rst            (rst),
    .clear          (start),
    .select_b       (crc_select),
    .shift          (shift),
    .bit_in         (decided),
    .remainder      (remainder),
    .remainder_next (remainder_next)
  );

  always_ff @(posedge clk) begin
    if (rst || start || status_only) begin
      state       <= rst ? IDLE : start ? READ : STATUS;
      column      <= 5'd0;
      read_w      <= 5'd0;
      column_left <= 9'd0;
      bits_left   <= rst ? 14'd0 : kprime;
      position    <= 6'd0;
      crc_ok      <= 1'b0;
    end else begin
      case (state)
        READ: if (issue) begin
          read_w <= read_w == q_last ? 5'd0 : read_w + 5'd1;
          if (read_w == q_last) state <= SETTLE;
        end
        SETTLE: if (!pst_rd_en && arriving == '0) begin
          state       <= SERIAL;
          column_left <= bits_left < 14'(z) ? bits_left[8:0] : z;
        end
        SERIAL: if (shift) begin
          bits_left   <= bits_left - 14'd1;
          column_left <= column_left - 9'd1;
          position    <= position + 6'd1;
          if (block_last) begin
            state  <= STATUS;
            crc_ok <= remainder_next == 24'd0;
          end else if (column_left == 9'd1) begin
            state  <= READ;
            column <= column + 5'd1;
          end
        end
        STATUS: if (!out_full) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // BEATS
  for (genvar b = 0; b < 64; b++) begin : g_bits
    always_ff @(posedge clk)
      if (rst || start || (shift && (beat_full || position == 6'(b))))
        bits[b] <= (rst || start || beat_full) ? 1'b0 : decided;
  end

  always_ff @(posedge clk) begin
    beat_valid  <= !rst && ((shift && beat_full) || (state == STATUS && !out_full));
    beat_status <= !rst && state == STATUS && !out_full;
    if (rst || (shift && beat_full) || (state == STATUS && !out_full)) begin
      if (rst)
        beat_data <= '0;
      else if (state == STATUS)
        beat_data <= status_word | 64'(crc_ok);
      else
        beat_data <= bits | (64'(decided) << position);
    end
  end

endmodule
