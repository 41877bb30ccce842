// Input port register with a registered tready, beat counting and the tlast check.
module axis_in_reg #(
  parameter int WIDTH   = 128,
  parameter int ENTRIES = 2,
  parameter bit COUNTED = 1'b1,
  parameter int BEATS   = 14
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [WIDTH-1:0] s_tdata,
  input  logic             s_tlast,
  input  logic             open,
  input  logic             start,
  input  logic [BEATS-1:0] beats,
  output logic             taken_last,
  output logic             len_err,
  output logic             m_valid,
  output logic [WIDTH-1:0] m_data,
  output logic             m_final,
  input  logic             m_pop
);

  logic             ready;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [1:0]       kept;
  logic [BEATS-1:0] remaining;
  logic [BEATS-1:0] remaining_next;
  logic             window_next;
  logic             accept;
  logic             take;
  logic             final_in;
  logic [WIDTH-1:0] data0;
  logic [WIDTH-1:0] data1;
  logic             final0;
  logic             final1;

  // Tready is a flop gated by the registered reset, so no beat is taken at an edge that resets.
  assign s_tready = ready && !rst;
  assign accept   = s_tvalid && s_tready;
  assign take     = m_pop && m_valid;
  assign final_in = COUNTED && remaining == BEATS'(1);

  assign m_valid = count != 2'd0;
  assign m_data  = data0;
  assign m_final = final0;

  assign kept       = count - 2'(take);
  assign count_next = kept + 2'(accept);

  // WINDOW
  assign remaining_next = start ? beats : remaining - BEATS'(accept);
  assign window_next    = COUNTED ? remaining_next != '0 : open;

  always_ff @(posedge clk) begin
    count      <= rst ? 2'd0 : count_next;
    ready      <= rst ? 1'b0 : window_next && count_next < 2'(ENTRIES);
    taken_last <= rst ? 1'b0 : accept && final_in;
    if (rst || start || accept) remaining <= rst ? '0 : remaining_next;
    if (rst || start || accept)
      len_err <= (rst || start) ? 1'b0 : len_err || (COUNTED && s_tlast != final_in);
  end

  // ENTRIES
  always_ff @(posedge clk)
    if (rst || (accept && kept == 2'd0) || (take && count == 2'd2)) begin
      data0  <= rst ? '0 : (take && count == 2'd2) ? data1 : s_tdata;
      final0 <= rst ? 1'b0 : (take && count == 2'd2) ? final1 : final_in;
    end

  if (ENTRIES > 1) begin : g_second
    always_ff @(posedge clk)
      if (rst || (accept && kept == 2'd1)) begin
        data1  <= rst ? '0 : s_tdata;
        final1 <= rst ? 1'b0 : final_in;
      end
  end else begin : g_single
    assign data1  = '0;
    assign final1 = 1'b0;
  end

endmodule
