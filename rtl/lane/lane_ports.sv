// ----------------------------------------------------------------------------
// lane_ports.sv : lane clock gate and input port registers
// ----------------------------------------------------------------------------
module lane_ports
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    busy,
  output logic                    gated_clk,

  input  logic                    ray_valid,
  input  logic [RECORD_WIDTH-1:0] ray_data,
  input  logic                    ray_ready,
  output logic                    ray_take,
  output logic [RECORD_WIDTH-1:0] ray_record,

  input  logic                    img_valid,
  input  logic                    img_first,
  input  logic [63:0]             img_data,
  input  logic                    img_ready,
  output logic                    img_take,
  output logic                    img_take_first,
  output logic [63:0]             img_word,

  input  logic                    cnt_ready,
  output logic                    cnt_ready_seen
);

  logic                    ray_valid_q;
  logic                    ray_ready_q;
  logic [RECORD_WIDTH-1:0] ray_data_q;
  logic                    img_valid_q;
  logic                    img_ready_q;
  logic                    img_first_q;
  logic [63:0]             img_data_q;
  logic                    cnt_ready_q;

  // Lane clock gate
  // The raw valids open the gate, so a beat that arrives while the clock is
  // stopped still gets the edge that takes it.
  kfp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ray_valid | img_valid | busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Port registers
  // Each ready is sampled with its valid, so a transfer is known one cycle
  // after it took place at the port.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_valid_q <= 1'b0;
      ray_ready_q <= 1'b0;
      ray_data_q  <= '0;
      img_valid_q <= 1'b0;
      img_ready_q <= 1'b0;
      img_first_q <= 1'b0;
      img_data_q  <= '0;
      cnt_ready_q <= 1'b0;
    end else begin
      ray_valid_q <= ray_valid;
      ray_ready_q <= ray_ready;
      ray_data_q  <= ray_data;
      img_valid_q <= img_valid;
      img_ready_q <= img_ready;
      img_first_q <= img_first;
      img_data_q  <= img_data;
      cnt_ready_q <= cnt_ready;
    end
  end

  assign ray_take       = ray_valid_q & ray_ready_q;
  assign ray_record     = ray_data_q;
  assign img_take       = img_valid_q & img_ready_q;
  assign img_take_first = img_first_q;
  assign img_word       = img_data_q;
  assign cnt_ready_seen = cnt_ready_q;

endmodule
