// ----------------------------------------------------------------------------
// kfp_reset_sync.sv : reset synchroniser with scan bypass
// ----------------------------------------------------------------------------
module kfp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan test the raw pin drives the domain, so shifting a 0 through
  // the synchroniser cannot reset the chains.
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
