// One check-node lane of the layered offset min-sum datapath.
module check_lane #(
  parameter int DEPTH = 19  // largest layer degree
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,      // low while stalled
  input  logic        active,       // lane below P
  input  logic        first_iter,   // old messages are zero
  input  logic [DEPTH-2:0] tap_pick, // one-hot, slot degree-1

  // old message select, edge entering the capture stage
  input  logic        next_valid,
  input  logic        next_first,
  input  logic        next_ext,
  input  logic [4:0]  next_edge,
  input  logic [3:0]  rec_min1,
  input  logic [3:0]  rec_min2,
  input  logic [4:0]  rec_idx,
  input  logic [18:0] rec_signs,
  input  logic [4:0]  rec_x,
  input  logic        rec_total,

  // variable-to-check message
  input  logic        c_valid,
  input  logic        c_ext,
  input  logic [7:0]  posterior,

  // search
  input  logic        d_valid,
  input  logic        d_first,
  input  logic        d_last,
  input  logic        d_ext,
  input  logic [4:0]  d_edge,

  // new message, edge leaving the delay line
  input  logic [4:0]  u_edge,

  // checks on the updated value
  input  logic        v_valid,
  input  logic        v_first,
  input  logic        v_last,
  input  logic        v_ext,

  output logic [3:0]  wb_min1,
  output logic [3:0]  wb_min2,
  output logic [4:0]  wb_idx,
  output logic [18:0] wb_signs,
  output logic [7:0]  updated,
  output logic        row_fail,
  output logic        flip
);

  // OLD MESSAGE SELECT
  // The lane keeps its own copy of the capture-stage tags to keep their fanout local. The
  // stored signs shift by one each edge, so the current edge's sign is always bit 0.
  logic        a_valid;
  logic        a_first;
  logic        a_ext;
  logic [4:0]  a_edge;
  logic [3:0]  held_min1;
  logic [3:0]  held_min2;
  logic [4:0]  held_idx;
  logic        held_total;
  logic [18:0] held_signs;
  logic [4:0]  held_x;
  logic [3:0]  cur_min1;
  logic [3:0]  cur_min2;
  logic [4:0]  cur_idx;
  logic        cur_total;
  logic        cur_sign;
  logic [4:0]  cur_x;
  logic        load_record;
  logic        next_sign;

  always_ff @(posedge clk) begin
    if (rst || advance) a_valid <= !rst && next_valid;
    if (advance) begin
      a_first <= next_first;
      a_ext <= next_ext;
      a_edge <= next_edge;
    end
  end

  assign load_record = advance & a_valid & a_first;
  assign next_sign = advance & a_valid & !a_first;

  always_ff @(posedge clk) begin
    if (load_record) begin
      held_min1 <= rec_min1;
      held_min2 <= rec_min2;
      held_idx <= rec_idx;
      held_total <= rec_total;
      held_x <= rec_x;
    end
  end

  always_ff @(posedge clk) begin
    if (load_record || next_sign) held_signs <= {1'b0, (load_record ? rec_signs[18:1] : held_signs[18:1])};
  end

  assign cur_min1 = a_first ? rec_min1 : held_min1;
  assign cur_min2 = a_first ? rec_min2 : held_min2;
  assign cur_idx = a_first ? rec_idx : held_idx;
  assign cur_total = a_first ? rec_total : held_total;
  assign cur_sign = a_first ? rec_signs[0] : held_signs[0];
  assign cur_x = a_first ? rec_x : held_x;

  logic [3:0] b_mag;
  logic       b_neg;
  logic       b_zero;
  logic [4:0] b_x;

  always_ff @(posedge clk) begin
    if (advance) begin
      b_mag <= (a_edge == cur_idx) ? cur_min2 : cur_min1;
      b_neg <= cur_total ^ cur_sign;
      b_zero <= first_iter | a_ext;
      b_x <= cur_x;
    end
  end

  // OLD MESSAGE
  logic [3:0]        b_offset;
  logic signed [4:0] c_c2v;
  logic [4:0]        c_x;

  assign b_offset = (b_mag == 4'd0) ? 4'd0 : b_mag - 4'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      c_c2v <= b_zero ? '0 : (b_neg ? -$signed({1'b0, b_offset}) : $signed({1'b0, b_offset}));
      c_x <= b_x;
    end
  end

  // VARIABLE TO CHECK
  logic signed [8:0] diff;
  logic signed [8:0] diff_neg;
  logic [7:0]        v2c;
  logic [3:0]        v2c_mag;
  logic              v2c_sign;

  assign diff = $signed({posterior[7], posterior}) - $signed({{4{c_c2v[4]}}, c_c2v});
  assign diff_neg = $signed({{4{c_c2v[4]}}, c_c2v}) - $signed({posterior[7], posterior});

  always_comb begin
    if (c_ext) begin
      v2c = {{3{c_x[4]}}, c_x};
      v2c_sign = c_x[4];
      v2c_mag = c_x[4] ? 4'(-c_x) : c_x[3:0];
    end
    else begin
      v2c_sign = diff[8];
      if (diff > 9'sd127) begin
        v2c = 8'sd127;
      end
      else if (diff < -9'sd127) begin
        v2c = -8'sd127;
      end
      else begin
        v2c = diff[7:0];
      end
      if (diff[8]) begin
        v2c_mag = (diff_neg > 9'sd15) ? 4'd15 : diff_neg[3:0];
      end
      else begin
        v2c_mag = (diff > 9'sd15) ? 4'd15 : diff[3:0];
      end
    end
  end

  logic [7:0] d_v2c;
  logic [3:0] d_mag;
  logic       d_sign;
  logic       d_hd_old;

  always_ff @(posedge clk) begin
    if (advance) begin
      d_v2c <= v2c;
      d_mag <= v2c_mag;
      d_sign <= v2c_sign;
      d_hd_old <= posterior[7];
    end
  end

  // No unknown value may enter a valid lane (design review R1)
  always_ff @(posedge clk) begin
    if (!rst && advance && c_valid && active) begin
      assert (c_ext || ((^posterior) !== 1'bx)) else $error("check_lane: unknown posterior enters a valid lane");
      assert (!c_ext || ((^c_x) !== 1'bx)) else $error("check_lane: unknown extension value enters a valid lane");
    end
  end

  // SEARCH
  logic [3:0]  min1;
  logic [3:0]  min2;
  logic [4:0]  idx;
  logic        total;
  logic [18:0] signs;
  logic [3:0]  next_min1;
  logic [3:0]  next_min2;
  logic [4:0]  next_idx;
  logic        next_total;
  logic [18:0] next_signs;

  always_comb begin
    if (d_first) begin
      next_min1 = d_mag;
      next_min2 = 4'd15;
      next_idx = d_edge;
      next_total = d_sign;
      next_signs = '0;
    end
    else begin
      next_min1 = min1;
      next_min2 = min2;
      next_idx = idx;
      next_total = total ^ d_sign;
      next_signs = signs;
      if (d_mag < min1) begin
        next_min1 = d_mag;
        next_min2 = min1;
        next_idx = d_edge;
      end
      else if (d_mag < min2) begin
        next_min2 = d_mag;
      end
    end
    if (!d_ext) begin
      next_signs[d_edge] = d_sign;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && d_valid) begin
      min1 <= next_min1;
      min2 <= next_min2;
      idx <= next_idx;
      total <= next_total;
      signs <= next_signs;
    end
  end

  assign wb_min1 = next_min1;
  assign wb_min2 = next_min2;
  assign wb_idx = next_idx;
  assign wb_signs = next_signs;

  // Messages of the finished row group, held while its updates stream out
  logic [3:0] bank_min1;
  logic [3:0] bank_min2;
  logic [4:0] bank_idx;
  logic       bank_total;

  always_ff @(posedge clk) begin
    if (advance && d_valid && d_last) begin
      bank_min1 <= next_min1;
      bank_min2 <= next_min2;
      bank_idx <= next_idx;
      bank_total <= next_total;
    end
  end

  // DELAY LINE
  // The line's last register is the tap, loaded from slot degree-1, so that the new
  // messages start from flops.
  logic [8:0] slot [1:DEPTH-1];
  logic [8:0] tap;
  logic [8:0] tap_next;

  always_ff @(posedge clk) begin
    if (advance) begin
      slot[1] <= {d_hd_old, d_v2c};
      for (int i = 2; i < DEPTH; i++) begin
        slot[i] <= slot[i-1];
      end
    end
  end

  always_comb begin
    tap_next = '0;
    for (int i = 1; i < DEPTH; i++) begin
      tap_next = tap_next | (slot[i] & {9{tap_pick[i-1]}});
    end
  end

  always_ff @(posedge clk) begin
    if (advance) tap <= tap_next;
  end

  // NEW MESSAGE
  logic [3:0]        u_mag;
  logic [3:0]        u_offset;
  logic              u_neg;
  logic [7:0]        e_v2c;
  logic signed [4:0] e_c2v;
  logic              e_hd_old;

  assign u_mag = (u_edge == bank_idx) ? bank_min2 : bank_min1;
  assign u_offset = (u_mag == 4'd0) ? 4'd0 : u_mag - 4'd1;
  assign u_neg = bank_total ^ tap[7];

  always_ff @(posedge clk) begin
    if (advance) begin
      e_v2c <= tap[7:0];
      e_c2v <= u_neg ? -$signed({1'b0, u_offset}) : $signed({1'b0, u_offset});
      e_hd_old <= tap[8];
    end
  end

  // UPDATE
  logic signed [8:0] sum;
  logic [7:0]        sum_sat;
  logic              v_hd_old;

  assign sum = $signed({e_v2c[7], e_v2c}) + $signed({{4{e_c2v[4]}}, e_c2v});
  assign sum_sat = (sum > 9'sd127) ? 8'sd127 : (sum < -9'sd127) ? -8'sd127 : sum[7:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      updated <= !active ? '0 : sum_sat;
      v_hd_old <= e_hd_old;
    end
  end

  // CHECKS
  // A row that ends on an extension edge is left out of the parity test. Its degree-1
  // extension bit can always meet it, and a stored sign of -15 never would.
  logic parity;
  logic parity_next;

  assign parity_next = v_first ? updated[7] : (parity ^ updated[7]);

  always_ff @(posedge clk) begin
    if (advance && v_valid) parity <= parity_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_fail <= 1'b0;
      flip <= 1'b0;
    end
    else begin
      row_fail <= advance & v_valid & v_last & ~v_ext & active & parity_next;
      flip <= advance & v_valid & ~v_ext & active & (updated[7] ^ v_hd_old);
    end
  end
endmodule
