// ----------------------------------------------------------------------------
// dispatch.sv : sub-ray records to the lanes, round-robin
// ----------------------------------------------------------------------------
module dispatch
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Records from siddon_setup
  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [RECORD_WIDTH-1:0] record_data,
  input  logic [LANES-1:0]        record_lanes,
  input  logic                    record_last,

  // Records to the lanes, one data bus for all four
  output logic [LANES-1:0]        ray_valid,
  input  logic [LANES-1:0]        ray_ready,
  output logic [RECORD_WIDTH-1:0] ray_data,

  // Lane order to collect and lane reservation release to lor_intake
  input  logic                    order_room,
  output logic                    release_valid,
  output logic [LANES-1:0]        release_lanes,
  output logic [1:0]              release_lane,

  output logic                    busy
);

  // --------------------------------------------------------------------------
  // Lane choice
  // --------------------------------------------------------------------------
  logic             segment_open;
  logic [1:0]       segment_lane;
  logic [1:0]       last_grant;
  logic [LANES-1:0] candidates;
  logic [1:0]       grant_lane;
  logic             grant_found;
  logic [1:0]       load_lane;
  logic             output_free;
  logic             load;
  logic             first_record;
  logic [LANES-1:0] ready_before;

  // A segment starts only on a lane whose ready was also high in the cycle
  // before. Such a lane has room for two records, where a ready that has
  // just risen promises one, and a segment that stops after its first
  // record holds the bus and every other lane with it.
  assign output_free  = ((ray_valid & ~ray_ready) == '0);
  assign candidates   = record_lanes & ray_ready & ready_before & {LANES{order_room}};
  assign first_record = ~segment_open;

  // Round-robin from the lane after the last one granted
  always_comb begin
    grant_lane  = last_grant;
    grant_found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!grant_found && candidates[last_grant + 2'(offset)]) begin
        grant_lane  = last_grant + 2'(offset);
        grant_found = 1'b1;
      end
    end
  end

  // record_ready follows the lanes' ready within the cycle, so siddon_setup
  // should use it only to pop its output queue.
  assign record_ready = output_free & (segment_open | grant_found);
  assign load         = record_valid & record_ready;
  assign load_lane    = segment_open ? segment_lane : grant_lane;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_valid     <= '0;
      ray_data      <= '0;
      segment_open  <= 1'b0;
      segment_lane  <= '0;
      last_grant    <= 2'(LANES - 1);
      release_valid <= 1'b0;
      release_lanes <= '0;
      release_lane  <= '0;
      ready_before  <= '0;
    end else begin
      ready_before <= ray_ready;

      // Output register
      if (load) begin
        ray_valid <= LANES'(1) << load_lane;
        ray_data  <= record_data;
      end else begin
        ray_valid <= ray_valid & ~ray_ready;
      end

      // Segment state
      if (load) begin
        segment_open <= ~record_last;
        segment_lane <= load_lane;
      end
      if (load & first_record) begin
        last_grant <= grant_lane;
      end

      // Release, once per segment at its first record
      release_valid <= load & first_record;
      if (load & first_record) begin
        release_lanes <= record_lanes;
        release_lane  <= grant_lane;
      end
    end
  end

  assign busy = (|ray_valid) | release_valid;

endmodule
