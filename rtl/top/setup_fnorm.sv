// ----------------------------------------------------------------------------
// setup_fnorm.sv : integer to float F(n) by leading-zero shift
// ----------------------------------------------------------------------------
module setup_fnorm #(
  parameter int W  = 34,
  parameter int EW = 9
) (
  input  logic [W-1:0]         value,
  output logic [15:0]          mant,
  output logic signed [EW-1:0] exp
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0]      level [LEVELS+1];
  logic [LEVELS-1:0] lead;

  // Logarithmic normalizer, widest step first
  assign level[0] = value;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int STEP = 1 << (LEVELS - 1 - k);

    assign lead[LEVELS-1-k] = ~|level[k][W-1 -: STEP];
    assign level[k+1]       = lead[LEVELS-1-k] ? (level[k] << STEP) : level[k];
  end

  assign mant = level[LEVELS][W-1 -: 16];
  assign exp  = (value == '0) ? '0 : EW'(W - 16) - EW'(lead);

endmodule
