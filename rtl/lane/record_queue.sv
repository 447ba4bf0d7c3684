// ----------------------------------------------------------------------------
// record_queue.sv : two segments of sub-ray records per tracer
// ----------------------------------------------------------------------------
module record_queue
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ray_take,
  input  logic [RECORD_WIDTH-1:0] ray_record,
  output logic                    ray_ready,
  input  logic [NSUB-1:0]         record_pop,
  output logic [NSUB-1:0]         record_valid,
  output logic [RECORD_WIDTH-1:0] record_data [NSUB],
  output logic                    busy
);

  localparam int DEPTH       = 2;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(NSUB);

  logic [INDEX_WIDTH-1:0] route_index_q;
  logic [INDEX_WIDTH-1:0] accept_index;
  logic [INDEX_WIDTH-1:0] following_index;
  logic [COUNT_WIDTH-1:0] count [NSUB];
  logic [NSUB-1:0]        queue_full;
  logic                   ray_ready_q;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(NSUB - 1)) ? '0 : index + 1'b1;
  endfunction

  // One queue per tracer
  for (genvar k = 0; k < NSUB; k++) begin : g_queue
    lane_fifo #(
      .WIDTH (RECORD_WIDTH),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (ray_take && route_index_q == INDEX_WIDTH'(k)),
      .push_data  (ray_record),
      .pop        (record_pop[k]),
      .head_valid (record_valid[k]),
      .head_data  (record_data[k]),
      .count      (count[k])
    );

    assign queue_full[k] = count[k] == COUNT_WIDTH'(DEPTH);
  end

  // Record k of a segment goes to tracer k
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_index_q <= '0;
    end else if (ray_take) begin
      route_index_q <= next_index(route_index_q);
    end
  end

  // Ready with both port registers in the way
  // The record in the port register goes to route_index_q. While ready is
  // high a further record may be on its way to the queue after it, so ready
  // stays high only when that queue and the next one both have room.
  assign accept_index    = ray_take ? next_index(route_index_q) : route_index_q;
  assign following_index = next_index(accept_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_ready_q <= 1'b0;
    end else begin
      ray_ready_q <= !queue_full[accept_index] && !(ray_ready_q && queue_full[following_index]);
    end
  end

  assign ray_ready = ray_ready_q;
  assign busy      = ray_take | (|record_valid) | !ray_ready_q;

endmodule
