// Small queue with a registered flag for its fill threshold.
module stream_fifo #(
  parameter int WIDTH     = 128,
  parameter int DEPTH     = 4,
  parameter int THRESHOLD = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  output logic             at_threshold,
  output logic             at_threshold_next
);

  localparam int INDEX = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0]   slots [DEPTH];
  logic [INDEX-1:0]   write_index;
  logic [INDEX-1:0]   read_index;
  logic [INDEX:0]     count;
  logic [INDEX:0]     count_next;
  logic               take;

  assign valid = count != 0;
  assign head  = slots[read_index];
  assign take  = pop && valid;

  assign count_next = count + (INDEX + 1)'(push) - (INDEX + 1)'(take);
  assign at_threshold_next = !rst && count_next >= (INDEX + 1)'(THRESHOLD);

  function automatic logic [INDEX-1:0] advance(input logic [INDEX-1:0] index);
    return index == INDEX'(DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // STORAGE
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    always_ff @(posedge clk)
      if (push && write_index == INDEX'(s)) slots[s] <= push_data;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || push) write_index <= rst ? '0 : advance(write_index);
    if (rst || take) read_index <= rst ? '0 : advance(read_index);
    count        <= rst ? '0 : count_next;
    at_threshold <= at_threshold_next;
  end

  always_ff @(posedge clk)
    if (!rst) assert (!(push && !take && count == (INDEX + 1)'(DEPTH))) else $error("stream_fifo overflow");

endmodule
