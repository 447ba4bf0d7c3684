// ----------------------------------------------------------------------------
// record_queue.sv : one waiting sub-ray record per tracer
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

  localparam int INDEX_WIDTH = $clog2(NSUB);

  logic [INDEX_WIDTH-1:0] route_index_q;
  logic [INDEX_WIDTH-1:0] accept_index;
  logic [INDEX_WIDTH-1:0] following_index;
  logic [NSUB-1:0]        queue_full;
  logic [(1 << INDEX_WIDTH)-1:0] queue_full_all;
  logic                   ray_ready_q;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    next_index = (index == INDEX_WIDTH'(NSUB - 1)) ? '0 : index + 1'b1;
  endfunction

  // One waiting record per tracer
  // The tracer copies what it needs when it starts the sub-ray, so the
  // entry is free for the next segment's record while the tracer works.
  for (genvar k = 0; k < NSUB; k++) begin : g_entry
    logic                    push;
    logic                    waiting_q;
    logic [RECORD_WIDTH-1:0] record_q;

    assign push = ray_take && route_index_q == INDEX_WIDTH'(k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else if (push) begin
        record_q <= ray_record;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        waiting_q <= 1'b0;
      end else begin
        waiting_q <= push | (waiting_q & !record_pop[k]);
      end
    end

    assign record_valid[k] = waiting_q;
    assign record_data[k]  = record_q;
    assign queue_full[k]   = waiting_q;

    // verilator lint_off SYNCASYNCNET
    no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
      push |-> !waiting_q || record_pop[k]);
    // verilator lint_on SYNCASYNCNET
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

  // Indices beyond NSUB - 1 never occur, and read as not full so that the
  // lookup is defined for every index value.
  assign queue_full_all = (1 << INDEX_WIDTH)'(queue_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_ready_q <= 1'b0;
    end else begin
      ray_ready_q <= !queue_full_all[accept_index] && !(ray_ready_q && queue_full_all[following_index]);
    end
  end

  assign ray_ready = ray_ready_q;
  assign busy      = ray_take | (|record_valid) | !ray_ready_q;

endmodule
