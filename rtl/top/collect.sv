// ----------------------------------------------------------------------------
// collect.sv : lane counts back into LOR order
// ----------------------------------------------------------------------------
module collect
  import kfp_pkg::*;
#(
  parameter int ORDER_BITS = 4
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
  // Count slots, one per lane
  // --------------------------------------------------------------------------
  // One count per lane is enough, because a lane returns a count at most
  // every few tens of cycles and keeps its own count queue.
  logic [LANES-1:0][31:0] slot_data;
  logic [LANES-1:0]       slot_valid;
  logic [LANES-1:0]       slot_valid_next;
  logic [LANES-1:0]       lane_take;
  logic [LANES-1:0]       slot_pop;

  assign lane_take = lane_cnt_valid & lane_cnt_ready;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      slot_pop[k] = order_pop & (order_head == 2'(k));
    end
  end

  assign slot_valid_next = (slot_valid & ~slot_pop) | lane_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_data      <= '0;
      slot_valid     <= '0;
      lane_cnt_ready <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_take[k]) begin
          slot_data[k] <= lane_cnt_data[k];
        end
      end
      slot_valid     <= slot_valid_next;
      lane_cnt_ready <= ~slot_valid_next;
    end
  end

  // --------------------------------------------------------------------------
  // Reorder and count output register
  // --------------------------------------------------------------------------
  logic output_free;

  assign output_free = ~cnt_valid | cnt_ready;
  assign order_pop   = (order_count != '0) & slot_valid[order_head] & output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_valid <= 1'b0;
      cnt_data  <= '0;
    end else begin
      if (order_pop) begin
        cnt_valid <= 1'b1;
        cnt_data  <= slot_data[order_head];
      end else if (cnt_ready) begin
        cnt_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Segments in flight and delivered counts
  // --------------------------------------------------------------------------
  // The count port's ready reaches COUNTS through one register, to keep the
  // adder off the port's input budget.
  logic                   delivered;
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
      delivered        <= 1'b0;
      counts_delivered <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        flight_count[k]   <= flight_count_next[k];
        lane_in_flight[k] <= (flight_count_next[k] != '0);
      end
      delivered <= cnt_valid & cnt_ready;
      if (delivered) begin
        counts_delivered <= counts_delivered + 32'd1;
      end
    end
  end

  assign busy = (order_count != '0) | cnt_valid | delivered;

endmodule
