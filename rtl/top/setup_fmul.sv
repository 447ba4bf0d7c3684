// ----------------------------------------------------------------------------
// setup_fmul.sv : float product M(a, b) from its mantissa product
// ----------------------------------------------------------------------------
module setup_fmul #(
  parameter int EW = 9
) (
  input  logic [16:0]          top,
  input  logic signed [EW-1:0] exp_sum,
  input  logic                 zero,
  output logic [15:0]          mant,
  output logic signed [EW-1:0] exp
);

  // top holds product bits 31:15. Mantissas are 0 or normalized, so the
  // product needs one bit of shift at most.
  assign mant = top[16] ? top[16:1] : top[15:0];
  assign exp  = zero ? '0 : exp_sum + EW'(15) + EW'(top[16]);

endmodule
