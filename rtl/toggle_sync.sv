// Request and acknowledge toggles between two clock domains.
module toggle_sync (
  input  logic req_clk,
  input  logic req_rst,
  input  logic req_start,
  output logic req_idle,
  input  logic ack_clk,
  input  logic ack_rst,
  output logic ack_pending,
  input  logic ack_done
);

  logic req_toggle;
  logic ack_seen;
  logic ack_toggle;
  logic req_seen;

  // REQUESTING SIDE
  always_ff @(posedge req_clk)
    if (req_rst || req_start) req_toggle <= req_rst ? 1'b0 : ~req_toggle;

  sync_2ff u_ack_sync (
    .clk (req_clk),
    .rst (req_rst),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  assign req_idle = req_toggle == ack_seen;

  // SERVING SIDE
  sync_2ff u_req_sync (
    .clk (ack_clk),
    .rst (ack_rst),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign ack_pending = req_seen != ack_toggle;

  // Done copies the request toggle, so it also absorbs a request that the other side abandoned.
  always_ff @(posedge ack_clk)
    if (ack_rst || ack_done) ack_toggle <= ack_rst ? 1'b0 : req_seen;

endmodule
