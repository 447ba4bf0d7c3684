// ----------------------------------------------------------------------------
// lane_fifo.sv : shift-register queue with its head in entry 0
// ----------------------------------------------------------------------------
module lane_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 2,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] push_index;

  // A push lands behind the last entry that stays
  assign push_index = pop ? count_q - 1'b1 : count_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] shifted;

    if (i < DEPTH - 1) begin : g_shift
      assign shifted = entries[i+1];
    end else begin : g_hold
      assign shifted = entries[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else if (push && push_index == COUNT_WIDTH'(i)) begin
        entries[i] <= push_data;
      end else if (pop) begin
        entries[i] <= shifted;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (push != pop) begin
      count_q <= push ? count_q + 1'b1 : count_q - 1'b1;
    end
  end

  assign head_valid = count_q != '0;
  assign head_data  = entries[0];
  assign count      = count_q;

endmodule
