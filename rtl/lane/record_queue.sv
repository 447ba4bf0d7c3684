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
  output logic [NSUB-1:0]         following_valid,
  output logic [71:0]             following_start [NSUB],
  output logic                    busy
);

  localparam int INDEX_WIDTH = $clog2(NSUB);
  localparam int T           = TRACE_WIDTH;

  logic [INDEX_WIDTH-1:0] route_index_q;
  logic [INDEX_WIDTH-1:0] accept_index;
  logic [INDEX_WIDTH-1:0] following_index;
  logic [NSUB-1:0]        queue_full;
  logic                   ray_ready_q;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(NSUB - 1)) ? '0 : index + 1'b1;
  endfunction

  // One two-entry queue per tracer
  // The tracer works on the head in place and takes its start values from
  // the second entry when it finishes, so it keeps no copy of the record.
  // Only the start values of the second entry are passed on.
  for (genvar k = 0; k < NSUB; k++) begin : g_queue
    logic                    push;
    logic                    pop;
    logic [RECORD_WIDTH-1:0] head_q;
    logic [RECORD_WIDTH-1:0] second_q;
    logic                    head_valid_q;
    logic                    second_valid_q;

    assign push = ray_take && route_index_q == INDEX_WIDTH'(k);
    assign pop  = record_pop[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else if (push && (!head_valid_q || (pop && !second_valid_q))) begin
        head_q <= ray_record;
      end else if (pop) begin
        head_q <= second_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        second_q <= '0;
      end else if (push && head_valid_q && (second_valid_q == pop)) begin
        second_q <= ray_record;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid_q   <= 1'b0;
        second_valid_q <= 1'b0;
      end else begin
        head_valid_q   <= push | second_valid_q | (head_valid_q & !pop);
        second_valid_q <= (push & head_valid_q & (second_valid_q | !pop)) | (second_valid_q & !pop);
      end
    end

    assign record_valid[k]    = head_valid_q;
    assign record_data[k]     = head_q;
    assign following_valid[k] = second_valid_q;
    assign following_start[k] = {second_q[REC_NZ + T - 1:REC_NX], second_q[REC_IZ + 3:REC_IX]};
    assign queue_full[k]      = second_valid_q;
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
