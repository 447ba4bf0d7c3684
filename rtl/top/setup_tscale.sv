// ----------------------------------------------------------------------------
// setup_tscale.sv : tracer scaling T(v) with clamp to 20 bits
// ----------------------------------------------------------------------------
module setup_tscale #(
  parameter int VW = 55
) (
  input  logic signed [VW-1:0] value,
  input  logic [7:0]           amount,
  input  logic                 saturate,
  output logic [19:0]          scaled
);

  localparam logic [19:0] LIMIT = 20'hFFFFF;

  logic [VW-2:0]  magnitude;
  logic [VW+18:0] widened;
  logic [19:0]    shifted;
  logic           overflow;

  // amount is sh + 20, so the right shift of the value times 2^20 gives T(v)
  assign magnitude = value[VW-2:0];
  assign widened   = {magnitude, 20'b0};
  assign shifted   = 20'(widened >> amount);

  // Any set bit at or above amount reaches 2^20 after the shift
  always_comb begin
    overflow = 1'b0;
    for (int i = 0; i < VW - 1; i++) begin
      if (8'(i) >= amount) begin
        overflow = overflow | magnitude[i];
      end
    end
  end

  // saturate marks sh below -20, where every positive value clamps
  always_comb begin
    if (value[VW-1]) begin
      scaled = '0;
    end else if (saturate) begin
      scaled = (magnitude != '0) ? LIMIT : '0;
    end else if (overflow) begin
      scaled = LIMIT;
    end else begin
      scaled = shifted;
    end
  end

endmodule
