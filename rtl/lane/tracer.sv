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

  localparam int           T            = TRACE_WIDTH;
  localparam logic [T-1:0] TRACE_MAX    = '1;
  localparam int           LENGTH_WIDTH = 15;
  localparam int           QUEUE_DEPTH  = 4;
  localparam int           COUNT_WIDTH  = $clog2(QUEUE_DEPTH + 1);

  // ==========================================================================
  // Sub-ray in hand
  // ==========================================================================

  logic                active_q;
  logic                empty_q;
  logic [2:0]          mirror_q;
  logic [T-1:0]        tout_q;
  logic [T-1:0]        step_q [3];
  logic [WF_WIDTH-1:0] factor_q;
  logic [T-1:0]        t_q;
  logic [T-1:0]        next_q [3];
  logic [3:0]          voxel_q [3];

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

    assign reaches_exit[k] = next_q[k] >= tout_q;
    assign at_face[k]      = voxel_q[k] == 4'd15;
    assign sum             = {1'b0, next_q[k]} + {1'b0, step_q[k]};
    assign advanced[k]     = sum[T] ? TRACE_MAX : sum[T-1:0];
    assign image_voxel[k]  = mirror_q[k] ? ~voxel_q[k] : voxel_q[k];
  end

  assign crossing = ({T{choose[0]}} & next_q[0])
                  | ({T{choose[1]}} & next_q[1])
                  | ({T{choose[2]}} & next_q[2]);

  assign last = empty_q | (|(choose & (reaches_exit | at_face)));

  // Length from the step's result, off the loop
  assign length = (last ? tout_q : crossing) - t_q;

  // The whole tracer holds while its output queue is full. The next record
  // is taken in the cycle of the last crossing, so sub-rays run back to back.
  logic [COUNT_WIDTH-1:0] entry_count;

  assign run        = entry_count != COUNT_WIDTH'(QUEUE_DEPTH);
  assign finish     = run & active_q & last;
  assign load       = run & record_valid & (!active_q | last);
  assign record_pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      empty_q  <= 1'b0;
      mirror_q <= '0;
      tout_q   <= '0;
      factor_q <= '0;
      t_q      <= '0;
      for (int k = 0; k < 3; k++) begin
        step_q[k]  <= '0;
        next_q[k]  <= '0;
        voxel_q[k] <= '0;
      end
    end else if (load) begin
      active_q  <= 1'b1;
      empty_q   <= record_data[REC_EMPTY];
      mirror_q  <= {record_data[REC_MZ], record_data[REC_MY], record_data[REC_MX]};
      tout_q    <= record_data[REC_TOUT +: T];
      factor_q  <= record_data[REC_WF +: WF_WIDTH];
      t_q       <= '0;
      step_q[0] <= record_data[REC_DX +: T];
      step_q[1] <= record_data[REC_DY +: T];
      step_q[2] <= record_data[REC_DZ +: T];
      next_q[0] <= record_data[REC_NX +: T];
      next_q[1] <= record_data[REC_NY +: T];
      next_q[2] <= record_data[REC_NZ +: T];
      voxel_q[0] <= record_data[REC_IX +: 4];
      voxel_q[1] <= record_data[REC_IY +: 4];
      voxel_q[2] <= record_data[REC_IZ +: 4];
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
  logic                    s1_valid;
  logic                    s1_empty;
  logic                    s1_last;
  logic [9:0]              s1_address;
  logic [1:0]              s1_slot;
  logic [5:0]              s1_key;
  logic [LENGTH_WIDTH-1:0] s1_length;
  logic [WF_WIDTH-1:0]     s1_factor;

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
      s1_empty   <= empty_q;
      s1_last    <= last;
      s1_address <= {image_voxel[2], image_voxel[1], image_voxel[0][3:2]};
      s1_slot    <= image_voxel[0][1:0];
      s1_key     <= {2'd0, voxel_q[0]} + {2'd0, voxel_q[1]} + {2'd0, voxel_q[2]};
      s1_length  <= length[LENGTH_WIDTH-1:0];
      s1_factor  <= factor_q;
    end
  end

  // Stage 2: voxel weight q = (length * wf) >> 17, within 14 bits
  logic        s2_valid;
  logic        s2_empty;
  logic        s2_last;
  logic [9:0]  s2_address;
  logic [1:0]  s2_slot;
  logic [5:0]  s2_key;
  logic [13:0] s2_weight;
  logic [13:0] weight;
  logic [16:0] unused_fraction;

  assign {weight, unused_fraction} = s1_length * s1_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      s2_empty   <= 1'b0;
      s2_last    <= 1'b0;
      s2_address <= '0;
      s2_slot    <= '0;
      s2_key     <= '0;
      s2_weight  <= '0;
    end else if (run) begin
      s2_valid   <= s1_valid;
      s2_empty   <= s1_empty;
      s2_last    <= s1_last;
      s2_address <= s1_address;
      s2_slot    <= s1_slot;
      s2_key     <= s1_key;
      s2_weight  <= weight;
    end
  end

  // ==========================================================================
  // Word folding
  // ==========================================================================

  // A crossing closes its record when it is the sub-ray's last or when the
  // crossing behind it, always in stage 1 then, lies in another word.
  logic        open_valid_q;
  logic [5:0]  open_key_q;
  logic [55:0] open_weights_q;
  logic        word_done;
  logic        emit;
  logic [55:0] placed_weight;
  logic [5:0]  record_key;

  assign word_done  = s2_last | (s1_address != s2_address);
  assign emit       = run & s2_valid & word_done;
  assign record_key = open_valid_q ? open_key_q : s2_key;

  for (genvar v = 0; v < 4; v++) begin : g_slot
    assign placed_weight[14*v +: 14] = (s2_slot == 2'(v)) ? s2_weight : 14'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid_q   <= 1'b0;
      open_key_q     <= '0;
      open_weights_q <= '0;
    end else if (run && s2_valid) begin
      open_valid_q   <= !word_done;
      open_weights_q <= word_done ? '0 : open_weights_q | placed_weight;
      if (!open_valid_q) begin
        open_key_q <= s2_key;
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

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
    .push          (emit),
    .push_flag     (!s2_empty),
    .push_data     ({s2_last, s2_address, record_key, open_weights_q | placed_weight}),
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

  assign busy = active_q | s1_valid | s2_valid | head_valid;

  // A voxel is at most 2^14 tracer units long, so a crossing, at most its
  // diagonal, fits the 15 bits that the weight multiply takes
  // verilator lint_off SYNCASYNCNET
  length_fits : assert property (@(posedge clk) disable iff (!rst_n)
    run && active_q && !empty_q |-> length < T'(1 << LENGTH_WIDTH) && !(last && tout_q < t_q) && !(!last && crossing < t_q));

  crossings_follow : assert property (@(posedge clk) disable iff (!rst_n)
    s2_valid && !s2_last |-> s1_valid);
  // verilator lint_on SYNCASYNCNET

endmodule
