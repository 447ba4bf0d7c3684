// ----------------------------------------------------------------------------
// mac.sv : four-voxel multiply-accumulate and segment count port
// ----------------------------------------------------------------------------
module mac #(
  parameter int COUNT_SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_valid,
  input  logic [63:0] read_weights,
  input  logic        read_close,
  input  logic        word_valid,
  input  logic [63:0] word,

  output logic        cnt_valid,
  output logic [31:0] cnt_data,
  input  logic        cnt_ready_seen,
  output logic        count_returned,

  output logic        busy
);

  // ==========================================================================
  // Weights delayed to meet the image word
  // ==========================================================================

  // The merge delivers the weights one cycle after the address, so they
  // need one stage less than valid and close.
  logic        valid_d [3];
  logic        close_d [3];
  logic [63:0] weights_d [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        valid_d[i] <= 1'b0;
        close_d[i] <= 1'b0;
      end
      weights_d[0] <= '0;
      weights_d[1] <= '0;
    end else begin
      valid_d[0]   <= read_valid;
      close_d[0]   <= read_close;
      weights_d[0] <= read_weights;
      weights_d[1] <= weights_d[0];
      for (int i = 1; i < 3; i++) begin
        valid_d[i] <= valid_d[i-1];
        close_d[i] <= close_d[i-1];
      end
    end
  end

  // ==========================================================================
  // Products, sum and accumulation
  // ==========================================================================

  // Weights are zero in cycles without a read, so no product needs gating.

  // Partial products, weight split in bytes
  logic        p1_valid;
  logic        p1_close;
  logic [23:0] p1_low [4];
  logic [23:0] p1_high [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_close <= 1'b0;
      for (int v = 0; v < 4; v++) begin
        p1_low[v]  <= '0;
        p1_high[v] <= '0;
      end
    end else begin
      p1_valid <= word_valid;
      p1_close <= close_d[2];
      for (int v = 0; v < 4; v++) begin
        p1_low[v]  <= word[16*v +: 16] * weights_d[1][16*v +: 8];
        p1_high[v] <= word[16*v +: 16] * weights_d[1][16*v+8 +: 8];
      end
    end
  end

  // Sum of the four products
  logic        p2_valid;
  logic        p2_close;
  logic [33:0] p2_sum;
  logic [33:0] sum;

  always_comb begin
    sum = '0;
    for (int v = 0; v < 4; v++) begin
      sum = sum + {10'd0, p1_low[v]} + {2'd0, p1_high[v], 8'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_close <= 1'b0;
      p2_sum   <= '0;
    end else begin
      p2_valid <= p1_valid;
      p2_close <= p1_close;
      p2_sum   <= sum;
    end
  end

  // Segment accumulator
  logic [35:0] accumulator_q;
  logic [35:0] total;

  // The sum is masked when no word was read, so that a segment without
  // reads counts 0 even while the unread capture registers are unknown.
  assign total = accumulator_q + (p2_valid ? {2'd0, p2_sum} : 36'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (p2_close) begin
      accumulator_q <= '0;
    end else if (p2_valid) begin
      accumulator_q <= total;
    end
  end

  // ==========================================================================
  // Count queue and port
  // ==========================================================================

  localparam int SLOT_WIDTH = $clog2(COUNT_SLOTS + 1);

  logic [31:0]           counts_q [COUNT_SLOTS];
  logic [SLOT_WIDTH-1:0] stored_q;
  logic [SLOT_WIDTH-1:0] stored;
  logic [SLOT_WIDTH-1:0] push_index;
  logic                  offered_q;
  logic                  cnt_valid_q;
  logic                  taken;

  // Offer every other cycle
  // cnt_ready reaches the lane through its port register, so whether an
  // offer was taken is known only in the cycle after it. Valid is therefore
  // high for one cycle at a time and the count is offered again two cycles
  // later if it was not taken. The head of the queue drives cnt_data, so
  // data stays stable until it is taken.
  assign taken      = offered_q & cnt_ready_seen;
  assign stored     = stored_q + SLOT_WIDTH'(p2_close) - SLOT_WIDTH'(taken);
  assign push_index = taken ? stored_q - 1'b1 : stored_q;

  for (genvar i = 0; i < COUNT_SLOTS; i++) begin : g_slot
    logic [31:0] above;

    if (i < COUNT_SLOTS - 1) begin : g_above
      assign above = counts_q[i+1];
    end else begin : g_top
      assign above = counts_q[i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counts_q[i] <= '0;
      end else if (p2_close && push_index == SLOT_WIDTH'(i)) begin
        counts_q[i] <= total[35:4];
      end else if (taken) begin
        counts_q[i] <= above;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_q    <= '0;
      offered_q   <= 1'b0;
      cnt_valid_q <= 1'b0;
    end else begin
      stored_q    <= stored;
      offered_q   <= cnt_valid_q;
      cnt_valid_q <= !cnt_valid_q && stored != '0;
    end
  end

  assign cnt_valid      = cnt_valid_q;
  assign cnt_data       = counts_q[0];
  assign count_returned = taken;

  assign busy = valid_d[0] | valid_d[1] | valid_d[2] | close_d[0] | close_d[1] | close_d[2]
              | p1_valid | p1_close | p2_valid | p2_close | stored_q != '0;

  // verilator lint_off SYNCASYNCNET
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    p2_close |-> stored_q != SLOT_WIDTH'(COUNT_SLOTS) || taken);
  // verilator lint_on SYNCASYNCNET

endmodule
