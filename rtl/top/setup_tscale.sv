// ----------------------------------------------------------------------------
// setup_tscale.sv : tracer scaling T(v) with clamp to 20 bits
// ----------------------------------------------------------------------------
module setup_tscale #(
  parameter int VW = 43,
  parameter int EW = 9
) (
  input  logic [VW-1:0]        value,
  input  logic signed [EW-1:0] shift,
  output logic [19:0]          scaled
);

  localparam int          AW    = $clog2(VW + 21);
  localparam logic [19:0] LIMIT = 20'hFFFFF;

  logic signed [EW:0] offset;
  logic [AW-1:0]      amount;
  logic [AW-1:0]      length;
  logic [19:0]        shifted;

  // amount = shift + 20, clamped to 0 .. VW + 20
  assign offset = (EW + 1)'(shift) + (EW + 1)'(20);

  always_comb begin
    if (offset < 0) begin
      amount = '0;
    end else if (offset > (EW + 1)'(VW + 20)) begin
      amount = AW'(VW + 20);
    end else begin
      amount = AW'(offset);
    end
  end

  // Bit length of the value
  always_comb begin
    length = '0;
    for (int i = 0; i < VW; i++) begin
      if (value[i]) begin
        length = AW'(i + 1);
      end
    end
  end

  // A value of 2^amount or more reaches 2^20 after the shift
  assign shifted = 20'({value, 20'b0} >> amount);
  assign scaled  = (length > amount) ? LIMIT : shifted[19:0];

endmodule
