// Output port register: it loads whenever it is empty or the sink takes its beat.
module axis_out_reg #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_valid,
  input  logic [WIDTH-1:0] s_data,
  output logic             s_pop,
  output logic             m_tvalid,
  input  logic             m_tready,
  output logic [WIDTH-1:0] m_tdata,
  output logic             sent
);

  logic             full;
  logic [WIDTH-1:0] data;
  logic             load;

  assign load  = !full || m_tready;
  assign s_pop = load && s_valid;

  always_ff @(posedge clk) begin
    if (rst || load) full <= rst ? 1'b0 : s_valid;
    if (rst || s_pop) data <= rst ? '0 : s_data;
  end

  assign m_tvalid = full;
  assign m_tdata  = data;
  assign sent     = full && m_tready;

endmodule
