// ----------------------------------------------------------------------------
// setup_fmul.sv : float product M(a, b) of the setup arithmetic
// ----------------------------------------------------------------------------
module setup_fmul #(
  parameter int EW = 10
) (
  input  logic [15:0]          a_mant,
  input  logic signed [EW-1:0] a_exp,
  input  logic [15:0]          b_mant,
  input  logic signed [EW-1:0] b_exp,
  output logic [15:0]          mant,
  output logic signed [EW-1:0] exp
);

  logic [16:0]          product;
  logic                 zero;
  logic signed [EW-1:0] exp_sum;

  // Mantissas are 0 or normalized, so bit 15 alone tells zero
  assign product = 17'((32'(a_mant) * 32'(b_mant)) >> 15);
  assign zero    = ~(a_mant[15] & b_mant[15]);
  assign exp_sum = a_exp + b_exp + EW'(15);

  // Normalize by one bit at most
  assign mant = product[16] ? product[16:1] : product[15:0];
  assign exp  = zero ? '0 : exp_sum + EW'(product[16]);

endmodule
