// ----------------------------------------------------------------------------
// mac.sv : four-voxel multiply-accumulate and segment count port
// ----------------------------------------------------------------------------
module mac #(
  parameter int COUNT_SLOTS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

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

  logic        close_d [3];
  logic [63:0] weights_d [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        close_d[i]   <= 1'b0;
        weights_d[i] <= '0;
      end
    end else begin
      close_d[0]   <= read_close;
      weights_d[0] <= read_weights;
      for (int i = 1; i < 3; i++) begin
        close_d[i]   <= close_d[i-1];
        weights_d[i] <= weights_d[i-1];
      end
    end
  end

  // ==========================================================================
  // Products, sum and accumulation
  // ==========================================================================

  // Weights are zero in cycles without a read, so no product needs gating.
  // The four products and their sum form one tree of partial products, which
  // closes in one cycle at the slow corner, with registers on both sides.
  logic        p_valid;
  logic        p_close;
  logic [33:0] p_sum;
  logic [33:0] sum;

  always_comb begin
    sum = '0;
    for (int v = 0; v < 4; v++) begin
      sum = sum + word[16*v +: 16] * weights_d[2][16*v +: 16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_close <= 1'b0;
      p_sum   <= '0;
    end else begin
      p_valid <= word_valid;
      p_close <= close_d[2];
      p_sum   <= sum;
    end
  end

  // Segment accumulator
  logic [35:0] accumulator_q;
  logic [35:0] total;

  // The sum is masked when no word was read, so that a segment without
  // reads counts 0 even while the unread capture registers are unknown.
  assign total = accumulator_q + (p_valid ? {2'd0, p_sum} : 36'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_q <= '0;
    end else if (p_close) begin
      accumulator_q <= '0;
    end else if (p_valid) begin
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
  assign stored     = stored_q + SLOT_WIDTH'(p_close) - SLOT_WIDTH'(taken);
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
      end else if (p_close && push_index == SLOT_WIDTH'(i)) begin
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

  assign busy = close_d[0] | close_d[1] | close_d[2] | p_valid | p_close | stored_q != '0;

  // verilator lint_off SYNCASYNCNET
  queue_room : assert property (@(posedge clk) disable iff (!rst_n)
    p_close |-> stored_q != SLOT_WIDTH'(COUNT_SLOTS) || taken);
  // verilator lint_on SYNCASYNCNET

endmodule
