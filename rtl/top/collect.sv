// ----------------------------------------------------------------------------
// collect.sv : lane counts back into LOR order
// ----------------------------------------------------------------------------
module collect
  import kfp_pkg::*;
#(
  parameter int ORDER_BITS = 4,
  parameter int COUNT_BITS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Lane order from dispatch
  input  logic                   order_valid,
  input  logic [1:0]             order_lane,
  output logic                   order_room,

  // Counts from the lanes
  input  logic [LANES-1:0]       lane_cnt_valid,
  output logic [LANES-1:0]       lane_cnt_ready,
  input  logic [LANES-1:0][31:0] lane_cnt_data,

  // Count port
  output logic                   cnt_valid,
  input  logic                   cnt_ready,
  output logic [31:0]            cnt_data,

  output logic [LANES-1:0]       lane_in_flight,
  output logic [31:0]            counts_delivered,
  output logic                   busy
);

  localparam int ORDER_DEPTH = 1 << ORDER_BITS;
  localparam int COUNT_DEPTH = 1 << COUNT_BITS;
  localparam int FLIGHT_BITS = ORDER_BITS + 1;

  // --------------------------------------------------------------------------
  // Order FIFO
  // --------------------------------------------------------------------------
  logic [1:0]            order_entry [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_write;
  logic [ORDER_BITS-1:0] order_read;
  logic [ORDER_BITS:0]   order_count;
  logic [ORDER_BITS:0]   order_count_next;
  logic [1:0]            order_head;
  logic                  order_pop;

  assign order_head       = order_entry[order_read];
  assign order_count_next = order_count + (ORDER_BITS+1)'(order_valid) - (ORDER_BITS+1)'(order_pop);

  // Room is kept for one write in transit, because dispatch sees it a cycle late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        order_entry[i] <= '0;
      end
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
      order_room  <= 1'b0;
    end else begin
      if (order_valid) begin
        order_entry[order_write] <= order_lane;
        order_write              <= order_write + 1'b1;
      end
      if (order_pop) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count_next;
      order_room  <= (order_count_next <= (ORDER_BITS+1)'(ORDER_DEPTH - 2));
    end
  end

  // --------------------------------------------------------------------------
  // Count queues, one per lane
  // --------------------------------------------------------------------------
  logic [31:0]           queue_data  [LANES][COUNT_DEPTH];
  logic [COUNT_BITS-1:0] queue_write [LANES];
  logic [COUNT_BITS-1:0] queue_read  [LANES];
  logic [COUNT_BITS:0]   queue_count [LANES];
  logic [COUNT_BITS:0]   queue_count_next [LANES];
  logic [LANES-1:0]      lane_take;
  logic [LANES-1:0]      queue_pop;
  logic [LANES-1:0]      queue_filled;

  assign lane_take = lane_cnt_valid & lane_cnt_ready;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      queue_pop[k]        = order_pop & (order_head == 2'(k));
      queue_filled[k]     = (queue_count[k] != '0);
      queue_count_next[k] = queue_count[k] + (COUNT_BITS+1)'(lane_take[k])
                          - (COUNT_BITS+1)'(queue_pop[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        for (int i = 0; i < COUNT_DEPTH; i++) begin
          queue_data[k][i] <= '0;
        end
        queue_write[k] <= '0;
        queue_read[k]  <= '0;
        queue_count[k] <= '0;
      end
      lane_cnt_ready <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_take[k]) begin
          queue_data[k][queue_write[k]] <= lane_cnt_data[k];
          queue_write[k]                <= queue_write[k] + 1'b1;
        end
        if (queue_pop[k]) begin
          queue_read[k] <= queue_read[k] + 1'b1;
        end
        queue_count[k]    <= queue_count_next[k];
        lane_cnt_ready[k] <= (queue_count_next[k] < (COUNT_BITS+1)'(COUNT_DEPTH));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reorder
  // --------------------------------------------------------------------------
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [31:0] move_data;
  logic        output_free;

  assign order_pop   = (order_count != '0) & queue_filled[order_head] & ~skid_valid;
  assign move_data   = queue_data[order_head][queue_read[order_head]];
  assign output_free = ~cnt_valid | cnt_ready;

  // --------------------------------------------------------------------------
  // Count output register and skid
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_valid  <= 1'b0;
      cnt_data   <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else begin
      if (order_pop) begin
        if (output_free) begin
          cnt_valid <= 1'b1;
          cnt_data  <= move_data;
        end else begin
          skid_valid <= 1'b1;
          skid_data  <= move_data;
        end
      end else if (cnt_valid & cnt_ready) begin
        if (skid_valid) begin
          cnt_data   <= skid_data;
          skid_valid <= 1'b0;
        end else begin
          cnt_valid <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segments in flight and delivered counts
  // --------------------------------------------------------------------------
  logic [FLIGHT_BITS-1:0] flight_count      [LANES];
  logic [FLIGHT_BITS-1:0] flight_count_next [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      flight_count_next[k] = flight_count[k]
                           + FLIGHT_BITS'(order_valid & (order_lane == 2'(k)))
                           - FLIGHT_BITS'(lane_take[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        flight_count[k] <= '0;
      end
      lane_in_flight   <= '0;
      counts_delivered <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        flight_count[k]   <= flight_count_next[k];
        lane_in_flight[k] <= (flight_count_next[k] != '0);
      end
      if (cnt_valid & cnt_ready) begin
        counts_delivered <= counts_delivered + 32'd1;
      end
    end
  end

  assign busy = (order_count != '0) | cnt_valid | skid_valid;

endmodule
