// ----------------------------------------------------------------------------
// tracer.sv : Siddon tracer, one crossing per cycle, with word folding
// ----------------------------------------------------------------------------
module tracer
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    record_valid,
  input  logic [RECORD_WIDTH-1:0] record_data,
  input  logic                    following_valid,
  input  logic [71:0]             following_start,
  output logic                    record_pop,

  input  logic                    remove_head,
  input  logic                    remove_second,
  input  logic                    clear_head,
  input  logic                    clear_second,
  output logic                    head_valid,
  output logic                    head_end,
  output logic                    head_word,
  output logic [9:0]              head_address,
  output logic [5:0]              head_key,
  output logic [55:0]             head_weights,
  output logic                    second_valid,
  output logic                    second_end,
  output logic                    second_word,
  output logic [9:0]              second_address,
  output logic [55:0]             second_weights,

  output logic                    busy
);

  localparam int           T           = TRACE_WIDTH;
  localparam logic [T-1:0] TRACE_MAX   = '1;
  localparam int           QUEUE_DEPTH = 4;
  localparam int           COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // ==========================================================================
  // Record fields
  // ==========================================================================

  logic         active_q;
  logic [T-1:0] t_q;
  logic [T-1:0] next_q [3];
  logic [3:0]   voxel_q [3];

  // Fixed fields are read from the queue head while it is traced
  logic                empty;
  logic [T-1:0]        tout;
  logic [T-1:0]        step [3];
  logic [2:0]          mirror;
  logic [WF_WIDTH-1:0] factor;

  assign empty   = record_data[REC_EMPTY];
  assign tout    = record_data[REC_TOUT +: T];
  assign step[0] = record_data[REC_DX +: T];
  assign step[1] = record_data[REC_DY +: T];
  assign step[2] = record_data[REC_DZ +: T];
  assign mirror  = {record_data[REC_MZ], record_data[REC_MY], record_data[REC_MX]};
  assign factor  = record_data[REC_WF +: WF_WIDTH];

  // Start values come from the head, or from the second entry when the
  // head's last crossing is taken in the same cycle
  logic [T-1:0] start_next [3];
  logic [3:0]   start_voxel [3];

  assign start_next[0]  = active_q ? following_start[12 +: T] : record_data[REC_NX +: T];
  assign start_next[1]  = active_q ? following_start[32 +: T] : record_data[REC_NY +: T];
  assign start_next[2]  = active_q ? following_start[52 +: T] : record_data[REC_NZ +: T];
  assign start_voxel[0] = active_q ? following_start[0 +: 4] : record_data[REC_IX +: 4];
  assign start_voxel[1] = active_q ? following_start[4 +: 4] : record_data[REC_IY +: 4];
  assign start_voxel[2] = active_q ? following_start[8 +: 4] : record_data[REC_IZ +: 4];

  // ==========================================================================
  // Siddon step
  // ==========================================================================

  logic         run;
  logic         finish;
  logic         load;
  logic         last;
  logic [2:0]   choose;
  logic [2:0]   reaches_exit;
  logic [2:0]   at_face;
  logic [T-1:0] crossing;
  logic [T-1:0] advanced [3];
  logic [T-1:0] distance [3];
  logic [T-1:0] exit_distance;
  logic [T-1:0] length;
  logic [3:0]   image_voxel [3];

  // Smallest next crossing, ties to x, then y
  logic x_below_y;
  logic x_below_z;
  logic y_below_z;

  assign x_below_y = next_q[0] <= next_q[1];
  assign x_below_z = next_q[0] <= next_q[2];
  assign y_below_z = next_q[1] <= next_q[2];

  assign choose[0] = x_below_y & x_below_z;
  assign choose[1] = !choose[0] & y_below_z;
  assign choose[2] = !choose[0] & !y_below_z;

  // Candidates for every axis, formed beside the compares
  for (genvar k = 0; k < 3; k++) begin : g_axis
    logic [T:0] sum;

    assign reaches_exit[k] = next_q[k] >= tout;
    assign at_face[k]      = voxel_q[k] == 4'd15;
    assign sum             = {1'b0, next_q[k]} + {1'b0, step[k]};
    assign advanced[k]     = sum[T] ? TRACE_MAX : sum[T-1:0];
    assign distance[k]     = next_q[k] - t_q;
    assign image_voxel[k]  = mirror[k] ? ~voxel_q[k] : voxel_q[k];
  end

  assign exit_distance = tout - t_q;

  assign crossing = ({T{choose[0]}} & next_q[0])
                  | ({T{choose[1]}} & next_q[1])
                  | ({T{choose[2]}} & next_q[2]);

  assign last = empty | (|(choose & (reaches_exit | at_face)));

  assign length = last ? exit_distance
                       : ({T{choose[0]}} & distance[0])
                       | ({T{choose[1]}} & distance[1])
                       | ({T{choose[2]}} & distance[2]);

  // The whole tracer holds while its output queue is full
  logic [COUNT_WIDTH-1:0] entry_count;

  assign run        = entry_count != COUNT_WIDTH'(QUEUE_DEPTH);
  assign finish     = run & active_q & last;
  assign load       = run & (active_q ? last & following_valid : record_valid);
  assign record_pop = finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      t_q      <= '0;
      for (int k = 0; k < 3; k++) begin
        next_q[k]  <= '0;
        voxel_q[k] <= '0;
      end
    end else if (load) begin
      active_q <= 1'b1;
      t_q      <= '0;
      for (int k = 0; k < 3; k++) begin
        next_q[k]  <= start_next[k];
        voxel_q[k] <= start_voxel[k];
      end
    end else if (finish) begin
      active_q <= 1'b0;
    end else if (run && active_q) begin
      t_q <= crossing;
      for (int k = 0; k < 3; k++) begin
        if (choose[k]) begin
          next_q[k]  <= advanced[k];
          voxel_q[k] <= voxel_q[k] + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Crossing pipeline
  // ==========================================================================

  // Stage 1: length and image word
  logic                s1_valid;
  logic                s1_empty;
  logic                s1_last;
  logic [9:0]          s1_address;
  logic [1:0]          s1_slot;
  logic [5:0]          s1_key;
  logic [15:0]         s1_length;
  logic [WF_WIDTH-1:0] s1_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s1_empty   <= 1'b0;
      s1_last    <= 1'b0;
      s1_address <= '0;
      s1_slot    <= '0;
      s1_key     <= '0;
      s1_length  <= '0;
      s1_factor  <= '0;
    end else if (run) begin
      s1_valid   <= active_q;
      s1_empty   <= empty;
      s1_last    <= last;
      s1_address <= {image_voxel[2], image_voxel[1], image_voxel[0][3:2]};
      s1_slot    <= image_voxel[0][1:0];
      s1_key     <= {2'd0, voxel_q[0]} + {2'd0, voxel_q[1]} + {2'd0, voxel_q[2]};
      s1_length  <= length[15:0];
      s1_factor  <= factor;
    end
  end

  // Stage 2: partial products of length and weight factor
  logic        s2_valid;
  logic        s2_empty;
  logic        s2_last;
  logic [9:0]  s2_address;
  logic [1:0]  s2_slot;
  logic [5:0]  s2_key;
  logic [23:0] s2_low;
  logic [23:0] s2_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_empty   <= 1'b0;
      s2_last    <= 1'b0;
      s2_address <= '0;
      s2_slot    <= '0;
      s2_key     <= '0;
      s2_low     <= '0;
      s2_high    <= '0;
    end else if (run) begin
      s2_valid   <= s1_valid;
      s2_empty   <= s1_empty;
      s2_last    <= s1_last;
      s2_address <= s1_address;
      s2_slot    <= s1_slot;
      s2_key     <= s1_key;
      s2_low     <= s1_length * s1_factor[7:0];
      s2_high    <= s1_length * s1_factor[15:8];
    end
  end

  // Stage 3: voxel weight q = (length * wf) >> 17, at most 14 bits
  logic        s3_valid;
  logic        s3_empty;
  logic        s3_last;
  logic [9:0]  s3_address;
  logic [1:0]  s3_slot;
  logic [5:0]  s3_key;
  logic [13:0] s3_weight;
  logic [14:0] weight;

  assign weight = 15'(({8'd0, s2_low} + {s2_high, 8'd0}) >> 17);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid   <= 1'b0;
      s3_empty   <= 1'b0;
      s3_last    <= 1'b0;
      s3_address <= '0;
      s3_slot    <= '0;
      s3_key     <= '0;
      s3_weight  <= '0;
    end else if (run) begin
      s3_valid   <= s2_valid;
      s3_empty   <= s2_empty;
      s3_last    <= s2_last;
      s3_address <= s2_address;
      s3_slot    <= s2_slot;
      s3_key     <= s2_key;
      s3_weight  <= weight[13:0];
    end
  end

  // ==========================================================================
  // Word folding
  // ==========================================================================

  logic        open_valid_q;
  logic        open_end_q;
  logic        open_has_word_q;
  logic [9:0]  open_address_q;
  logic [5:0]  open_key_q;
  logic [55:0] open_weights_q;
  logic        same_word;
  logic        emit;
  logic [55:0] placed_weight;

  assign same_word = open_valid_q & !open_end_q & s3_valid & !s3_empty
                   & (s3_address == open_address_q);
  assign emit      = open_valid_q & (open_end_q | (s3_valid & !same_word));

  for (genvar v = 0; v < 4; v++) begin : g_slot
    assign placed_weight[14*v +: 14] = (s3_slot == 2'(v)) ? s3_weight : 14'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid_q    <= 1'b0;
      open_end_q      <= 1'b0;
      open_has_word_q <= 1'b0;
      open_address_q  <= '0;
      open_key_q      <= '0;
      open_weights_q  <= '0;
    end else if (run && s3_valid) begin
      open_valid_q <= 1'b1;
      open_end_q   <= s3_last;
      if (same_word) begin
        open_weights_q <= open_weights_q | placed_weight;
      end else begin
        open_has_word_q <= !s3_empty;
        open_address_q  <= s3_address;
        open_key_q      <= s3_key;
        open_weights_q  <= placed_weight;
      end
    end else if (run && emit) begin
      open_valid_q <= 1'b0;
    end
  end

  // Output queue
  localparam int ENTRY_WIDTH = 73;

  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] second;
  logic [5:0]             unused_second_key;

  lane_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_output_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (run & emit),
    .push_flag     (open_has_word_q),
    .push_data     ({open_end_q, open_address_q, open_key_q, open_weights_q}),
    .remove_head   (remove_head),
    .remove_second (remove_second),
    .clear_head    (clear_head),
    .clear_second  (clear_second),
    .head_valid    (head_valid),
    .head_flag     (head_word),
    .head_data     (head),
    .second_valid  (second_valid),
    .second_flag   (second_word),
    .second_data   (second),
    .count         (entry_count)
  );

  assign head_end       = head[72];
  assign head_address   = head[71:62];
  assign head_key       = head[61:56];
  assign head_weights   = head[55:0];
  assign second_end     = second[72];
  assign second_address = second[71:62];
  assign second_weights = second[55:0];

  // The merge orders by head keys only
  assign unused_second_key = second[61:56];

  assign busy = active_q | s1_valid | s2_valid | s3_valid | open_valid_q | head_valid;

  // Crossing lengths fit the multiplier and weights fit 14 bits
  // verilator lint_off SYNCASYNCNET
  length_fits : assert property (@(posedge clk) disable iff (!rst_n)
    run && active_q && !empty |-> length < T'(1 << 16) && !(last && tout < t_q) && !(!last && crossing < t_q));

  weight_fits : assert property (@(posedge clk) disable iff (!rst_n)
    run && s2_valid |-> !weight[14]);
  // verilator lint_on SYNCASYNCNET

endmodule
