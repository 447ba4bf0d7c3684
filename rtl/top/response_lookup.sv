// ----------------------------------------------------------------------------
// response_lookup.sv : crystal response reads, copy A and copy B
// ----------------------------------------------------------------------------
module response_lookup
  import kfp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pair_valid,
  output logic             pair_ready,
  input  logic [56:0]      pair_crystal1,
  input  logic [56:0]      pair_crystal2,
  input  logic [11:0]      pair_sector,
  input  logic [LANES-1:0] pair_lanes,

  output logic             sample_valid,
  input  logic             sample_ready,
  output logic [56:0]      sample_crystal1,
  output logic [56:0]      sample_crystal2,
  output logic [31:0]      sample_entry_a,
  output logic [31:0]      sample_entry_b,
  output logic [2:0]       sample_index,
  output logic [11:0]      sample_sector,
  output logic [LANES-1:0] sample_lanes,
  output logic             sample_last,

  input  logic             table_enable,
  input  logic             table_write,
  input  logic [8:0]       table_addr,
  input  logic [31:0]      table_wdata,
  output logic [31:0]      table_rdata,
  input  logic             table_select_b,

  output logic             busy
);

  typedef struct packed {
    logic [56:0]      crystal1;
    logic [56:0]      crystal2;
    logic [11:0]      sector;
    logic [LANES-1:0] lanes;
    logic [2:0]       index;
    logic             last;
  } sample_t;

  // ==========================================================================
  // Issue, one sub-ray per cycle
  // ==========================================================================

  logic       sample_free;
  logic       read_free;
  logic       read_valid_q;
  logic       issue;
  logic [2:0] subray_q;
  logic       final_subray;
  sample_t    issued;

  // A stage loads when the stage after it is empty or moving on. Empty
  // stages close up, so a pair's sub-rays issue ahead of the setup and the
  // pair register is released early enough for the next pair to reach the
  // setup without a gap.
  assign sample_free  = ~sample_valid | sample_ready;
  assign read_free    = ~read_valid_q | sample_free;
  assign issue        = read_free & pair_valid;
  assign final_subray = subray_q == 3'(NSUB - 1);
  assign pair_ready   = read_free & final_subray;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subray_q <= '0;
    end else if (issue) begin
      subray_q <= final_subray ? 3'd0 : subray_q + 3'd1;
    end
  end

  assign issued.crystal1 = pair_crystal1;
  assign issued.crystal2 = pair_crystal2;
  assign issued.sector   = pair_sector;
  assign issued.lanes    = pair_lanes;
  assign issued.index    = subray_q;
  assign issued.last     = final_subray;

  // ==========================================================================
  // Response copies
  // ==========================================================================

  logic [31:0] dout_a;
  logic [31:0] dout_b;

  kfp_sram_512x32 u_copy_a (
    .clk    (clk),
    .enable (table_enable | issue),
    .write  (table_enable & table_write),
    .addr   (table_enable ? table_addr : {pair_crystal1[53:48], subray_q}),
    .wdata  (table_wdata),
    .rdata  (dout_a)
  );

  kfp_sram_512x32 u_copy_b (
    .clk    (clk),
    .enable (table_enable | issue),
    .write  (table_enable & table_write),
    .addr   (table_enable ? table_addr : {pair_crystal2[53:48], subray_q}),
    .wdata  (table_wdata),
    .rdata  (dout_b)
  );

  // ==========================================================================
  // Read stage and sample stage
  // ==========================================================================

  sample_t read_q;
  sample_t sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      if (read_free) begin
        read_valid_q <= pair_valid;
      end
      if (sample_free) begin
        sample_valid <= read_valid_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= '0;
      sample_q <= '0;
    end else begin
      if (issue) begin
        read_q <= issued;
      end
      if (sample_free && read_valid_q) begin
        sample_q <= read_q;
      end
    end
  end

  // The capture registers load every cycle with no logic in front, and the
  // copies hold their output until the next read. A read starts only when the
  // read stage moves on, so the captured entries belong to a sub-ray in its
  // first cycle in the sample stage, and the shadows keep them while it waits.
  logic [31:0] capture_a_q;
  logic [31:0] capture_b_q;
  logic [31:0] shadow_a_q;
  logic [31:0] shadow_b_q;
  logic        fresh_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_a_q <= '0;
      capture_b_q <= '0;
      shadow_a_q  <= '0;
      shadow_b_q  <= '0;
      fresh_q     <= 1'b0;
    end else begin
      capture_a_q <= dout_a;
      capture_b_q <= dout_b;
      fresh_q     <= sample_free;
      if (fresh_q) begin
        shadow_a_q <= capture_a_q;
        shadow_b_q <= capture_b_q;
      end
    end
  end

  assign sample_entry_a  = fresh_q ? capture_a_q : shadow_a_q;
  assign sample_entry_b  = fresh_q ? capture_b_q : shadow_b_q;
  assign sample_crystal1 = sample_q.crystal1;
  assign sample_crystal2 = sample_q.crystal2;
  assign sample_index    = sample_q.index;
  assign sample_sector   = sample_q.sector;
  assign sample_lanes    = sample_q.lanes;
  assign sample_last     = sample_q.last;

  // Table port reads the copy that CTRL.READ_B selects
  assign table_rdata = table_select_b ? capture_b_q : capture_a_q;

  assign busy = read_valid_q | sample_valid | (subray_q != 3'd0);

endmodule
