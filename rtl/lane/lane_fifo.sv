// ----------------------------------------------------------------------------
// lane_fifo.sv : shift-register queue, head and second entry readable
// ----------------------------------------------------------------------------
module lane_fifo #(
  parameter int WIDTH       = 8,
  parameter int DEPTH       = 4,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic                   push_flag,
  input  logic [WIDTH-1:0]       push_data,

  input  logic                   remove_head,
  input  logic                   remove_second,
  input  logic                   clear_head,
  input  logic                   clear_second,

  output logic                   head_valid,
  output logic                   head_flag,
  output logic [WIDTH-1:0]       head_data,
  output logic                   second_valid,
  output logic                   second_flag,
  output logic [WIDTH-1:0]       second_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]       entries [DEPTH];
  logic [DEPTH-1:0]       flags_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic                   remove;
  logic [COUNT_WIDTH-1:0] push_index;

  // Entries above the one removed move down by one
  assign remove     = remove_head | remove_second;
  assign push_index = remove ? count_q - 1'b1 : count_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic [WIDTH-1:0] above;
    logic             above_flag;
    logic             cleared;

    assign shift = remove_head | (remove_second & (i >= 1));

    if (i < DEPTH - 1) begin : g_above
      assign above      = entries[i+1];
      assign above_flag = flags_q[i+1];
    end else begin : g_top
      assign above      = entries[i];
      assign above_flag = flags_q[i];
    end

    if (i == 0) begin : g_clear_head
      assign cleared = clear_head;
    end else if (i == 1) begin : g_clear_second
      assign cleared = clear_second;
    end else begin : g_no_clear
      assign cleared = 1'b0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
        flags_q[i] <= 1'b0;
      end else if (push && push_index == COUNT_WIDTH'(i)) begin
        entries[i] <= push_data;
        flags_q[i] <= push_flag;
      end else if (shift) begin
        entries[i] <= above;
        flags_q[i] <= above_flag;
      end else if (cleared) begin
        flags_q[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (push != remove) begin
      count_q <= push ? count_q + 1'b1 : count_q - 1'b1;
    end
  end

  assign head_valid   = count_q != '0;
  assign head_flag    = flags_q[0];
  assign head_data    = entries[0];
  assign second_valid = count_q > COUNT_WIDTH'(1);
  assign second_flag  = flags_q[1];
  assign second_data  = entries[1];
  assign count        = count_q;

  // verilator lint_off SYNCASYNCNET
  one_removal : assert property (@(posedge clk) disable iff (!rst_n)
    !(remove_head && remove_second) && !(remove_head && !head_valid) && !(remove_second && !second_valid));
  // verilator lint_on SYNCASYNCNET

endmodule
