// ----------------------------------------------------------------------------
// lor_intake.sv : LOR beat queue, bin state and lane map
// ----------------------------------------------------------------------------
module lor_intake
  import kfp_pkg::*;
#(
  parameter int RESERVE_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // LOR port
  input  logic                   lor_valid,
  output logic                   lor_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 61:57 are reserved
  input  logic [63:0]            lor_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                   tables_valid,

  // Pairs to response_lookup
  output logic                   pair_valid,
  input  logic                   pair_ready,
  output logic [56:0]            pair_crystal1,
  output logic [56:0]            pair_crystal2,
  output logic [11:0]            pair_sector,
  output logic [LANES-1:0]       pair_lanes,

  // Lane map events from image_router
  input  logic                   map_start,
  input  logic [LANES-1:0]       map_start_lanes,
  input  logic [11:0]            map_start_sector,
  input  logic                   map_end,
  input  logic [LANES-1:0]       map_end_lanes,
  input  logic                   map_end_holds,

  // Segments handed to a lane by dispatch
  input  logic                   release_valid,
  input  logic [LANES-1:0]       release_lanes,

  // Lane map and bin state
  output logic [LANES-1:0][11:0] lane_sector,
  output logic [LANES-1:0]       lane_holds,
  output logic [LANES-1:0]       lane_loading,
  output logic [LANES-1:0]       lane_reserved,
  output logic [LANES-1:0]       bin_lanes,
  output logic                   bin_open,
  output logic                   lor_wait,

  output logic                   error_unpaired,
  output logic                   error_no_bin,
  output logic                   busy
);

  localparam int QUEUE_DEPTH = 2;
  localparam int BEAT_WIDTH  = 59;

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  // Each entry keeps bits 63, 62 and 56:0 of a beat. The port writes straight
  // into the entries, and lor_ready is registered from the next fill level.
  logic [BEAT_WIDTH-1:0] queue_beat [QUEUE_DEPTH];
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  push;
  logic                  pop;

  assign push             = lor_valid & lor_ready;
  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_beat[i] <= '0;
      end
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_count   <= '0;
      lor_ready     <= 1'b0;
    end else begin
      if (push) begin
        queue_beat[write_pointer] <= {lor_data[63:62], lor_data[56:0]};
        write_pointer             <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      queue_count <= queue_count_next;
      lor_ready   <= (queue_count_next < 2'(QUEUE_DEPTH));
    end
  end

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------
  logic [BEAT_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_header;
  logic                  head_close;
  logic [11:0]           head_sector;
  logic [56:0]           head_crystal;
  logic [LANES-1:0]      sector_match;

  assign head         = queue_beat[read_pointer];
  assign head_valid   = (queue_count != 2'd0);
  assign head_header  = head[58];
  assign head_close   = head[57];
  assign head_crystal = head[56:0];
  assign head_sector  = head[11:0];

  // A lane that is loading never reads as holding, so holding alone is the
  // condition for a bin to map to it.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      sector_match[k] = lane_holds[k] & (lane_sector[k] == head_sector);
    end
  end

  // --------------------------------------------------------------------------
  // Beat handling
  // --------------------------------------------------------------------------
  logic             have_crystal1;
  logic [11:0]      bin_sector;
  logic             take_bin;
  logic             take_close;
  logic             take_crystal;
  logic             form_pair;
  logic             pair_slot_free;

  assign pair_slot_free = ~pair_valid | pair_ready;
  assign take_bin       = head_valid & head_header & ~head_close & (|sector_match);
  assign take_close     = head_valid & head_header & head_close;
  assign take_crystal   = head_valid & ~head_header & tables_valid
                        & (have_crystal1 | pair_slot_free);
  assign form_pair      = take_crystal & have_crystal1 & bin_open;
  assign pop            = take_bin | take_close | take_crystal;
  assign lor_wait       = head_valid & head_header & ~head_close & ~(|sector_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_open       <= 1'b0;
      bin_sector     <= '0;
      bin_lanes      <= '0;
      have_crystal1  <= 1'b0;
      error_unpaired <= 1'b0;
      error_no_bin   <= 1'b0;
    end else begin
      error_unpaired <= (take_bin | take_close) & have_crystal1;
      error_no_bin   <= take_crystal & have_crystal1 & ~bin_open;

      // Bin state
      if (take_bin) begin
        bin_open   <= 1'b1;
        bin_sector <= head_sector;
        bin_lanes  <= sector_match;
      end else if (take_close) begin
        bin_open  <= 1'b0;
        bin_lanes <= '0;
      end

      // Pairing
      if (take_bin | take_close) begin
        have_crystal1 <= 1'b0;
      end else if (take_crystal) begin
        have_crystal1 <= ~have_crystal1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pair register
  // --------------------------------------------------------------------------
  // Crystal 1 is kept in the pair register itself. It is taken only when the
  // register is free, so crystal 2 never waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      pair_crystal1 <= '0;
      pair_crystal2 <= '0;
      pair_sector   <= '0;
      pair_lanes    <= '0;
    end else begin
      if (take_crystal & ~have_crystal1) begin
        pair_crystal1 <= head_crystal;
      end
      if (form_pair) begin
        pair_valid    <= 1'b1;
        pair_crystal2 <= head_crystal;
        pair_sector   <= bin_sector;
        pair_lanes    <= bin_lanes;
      end else if (pair_ready) begin
        pair_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane reservation
  // --------------------------------------------------------------------------
  // One counter per lane of the pairs formed for a bin that maps to the lane
  // and not yet handed to a lane by dispatch. A load waits while it is not 0.
  logic [RESERVE_WIDTH-1:0] reserve_count      [LANES];
  logic [RESERVE_WIDTH-1:0] reserve_count_next [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      reserve_count_next[k] = reserve_count[k]
                            + RESERVE_WIDTH'(form_pair & bin_lanes[k])
                            - RESERVE_WIDTH'(release_valid & release_lanes[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        reserve_count[k] <= '0;
      end
      lane_reserved <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        reserve_count[k] <= reserve_count_next[k];
        lane_reserved[k] <= (reserve_count_next[k] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane map
  // --------------------------------------------------------------------------
  // The end of a load is applied before a start in the same cycle, so that
  // an abandoned load and the header that cut it combine correctly.
  logic [LANES-1:0] holds_after_end;
  logic [LANES-1:0] loading_after_end;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (map_end & map_end_lanes[k]) begin
        holds_after_end[k]   = map_end_holds;
        loading_after_end[k] = 1'b0;
      end else begin
        holds_after_end[k]   = lane_holds[k];
        loading_after_end[k] = lane_loading[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sector  <= '0;
      lane_holds   <= '0;
      lane_loading <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (map_start & map_start_lanes[k]) begin
          lane_sector[k]  <= map_start_sector;
          lane_holds[k]   <= 1'b0;
          lane_loading[k] <= 1'b1;
        end else if (map_start & (lane_sector[k] == map_start_sector)) begin
          lane_holds[k]   <= 1'b0;
          lane_loading[k] <= loading_after_end[k];
        end else begin
          lane_holds[k]   <= holds_after_end[k];
          lane_loading[k] <= loading_after_end[k];
        end
      end
    end
  end

  assign busy = head_valid | pair_valid | ~lor_ready | error_unpaired | error_no_bin;

endmodule
