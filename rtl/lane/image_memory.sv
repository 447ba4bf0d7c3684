// ----------------------------------------------------------------------------
// image_memory.sv : two 512x64 image banks with three-cycle read
// ----------------------------------------------------------------------------
module image_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        segment_work,
  output logic        img_ready,
  input  logic        img_take,
  input  logic        img_take_first,
  input  logic [63:0] img_word,

  input  logic        read_valid,
  input  logic [1:0]  read_enable,
  input  logic [9:0]  read_address,
  output logic        memory_free,

  output logic        word_valid,
  output logic [63:0] word,

  output logic        busy
);

  logic        img_ready_q;
  logic [9:0]  load_address_q;
  logic [9:0]  write_address;
  logic [8:0]  bank_row;
  logic [1:0]  bank_enable;
  logic [63:0] bank_data [2];
  logic [63:0] capture_q [2];
  logic        valid_d1;
  logic        valid_d2;
  logic        bank_d1;
  logic        bank_d2;
  logic        word_valid_q;
  logic [63:0] word_q;

  // Image load
  // Loading and tracing never overlap. Ready drops while any segment work
  // is in the lane, and the merge reads only while ready is low, so a write
  // never meets a read even if a load arrives early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_ready_q <= 1'b0;
    end else begin
      img_ready_q <= !segment_work;
    end
  end

  assign write_address = img_take_first ? 10'd0 : load_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_address_q <= '0;
    end else if (img_take) begin
      load_address_q <= write_address + 10'd1;
    end
  end

  assign img_ready   = img_ready_q;
  assign memory_free = !img_ready_q;

  // Banks, split on word address bit 9
  assign bank_row       = img_take ? write_address[8:0] : read_address[8:0];
  assign bank_enable[0] = img_take ? !write_address[9] : read_enable[0];
  assign bank_enable[1] = img_take ? write_address[9] : read_enable[1];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    kfp_sram_512x64 u_bank (
      .clk   (clk),
      .enable(bank_enable[b]),
      .write (img_take),
      .addr  (bank_row),
      .wdata (img_word),
      .rdata (bank_data[b])
    );

    // Read capture, nothing in front of the register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q[b] <= '0;
      end else begin
        capture_q[b] <= bank_data[b];
      end
    end
  end

  // Bank select follows the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1     <= 1'b0;
      valid_d2     <= 1'b0;
      bank_d1      <= 1'b0;
      bank_d2      <= 1'b0;
      word_valid_q <= 1'b0;
      word_q       <= '0;
    end else begin
      valid_d1     <= read_valid;
      valid_d2     <= valid_d1;
      bank_d1      <= read_address[9];
      bank_d2      <= bank_d1;
      word_valid_q <= valid_d2;
      word_q       <= bank_d2 ? capture_q[1] : capture_q[0];
    end
  end

  assign word_valid = word_valid_q;
  assign word       = word_q;
  assign busy       = img_take | valid_d1 | valid_d2 | word_valid_q | !img_ready_q;

  // verilator lint_off SYNCASYNCNET
  bank_exclusive : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_valid && img_take) && !(&bank_enable));
  // verilator lint_on SYNCASYNCNET

endmodule
