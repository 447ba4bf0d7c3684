// ----------------------------------------------------------------------------
// setup_fifo.sv : two-entry output queue with registered full
// ----------------------------------------------------------------------------
module setup_fifo #(
  parameter int W = 177
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [W-1:0] push_data,
  output logic         full,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data,
  output logic         busy
);

  logic [W-1:0] entry [2];
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         read_pointer;
  logic         write_pointer;
  logic         pop;

  assign pop        = out_valid & out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // Pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= '0;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      full          <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      count         <= count_next;
      read_pointer  <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      full          <= count_next[1];
      out_valid     <= count_next != 2'd0;
    end
  end

  // Storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign out_data = entry[read_pointer];
  assign busy     = count != 2'd0;

endmodule
