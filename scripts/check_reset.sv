// ----------------------------------------------------------------------------
// check_reset.sv : four-state reset harness of kfp_top
// ----------------------------------------------------------------------------
module check_reset;

  // Core period off the 8.0 ns grid, so that its phase drifts against hclk
  localparam realtime CLK_PERIOD  = 7.96;
  localparam realtime HCLK_PERIOD = 20.0;
  localparam realtime RESET_START = 60.0;
  localparam realtime RESET_NS    = 80.0;
  localparam realtime RUN_NS      = 3000.0;

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        lor_ready;
  logic        img_ready;
  logic        cnt_valid;
  logic [31:0] cnt_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [4:0]  scan_out;

  // Every stream idle. The count sink stays not ready, so that a count
  // register without reset keeps its unknown start value.
  kfp_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .lor_valid (1'b0),
    .lor_ready (lor_ready),
    .lor_data  (64'd0),
    .img_valid (1'b0),
    .img_ready (img_ready),
    .img_first (1'b0),
    .img_data  (64'd0),
    .cnt_valid (cnt_valid),
    .cnt_ready (1'b0),
    .cnt_data  (cnt_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (5'd0),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Both resets start unknown, as the state does, and are asserted together
  // for exactly their minimum length. Assertions of the design wait for the
  // release, because they would judge the unknown state before it.
  bit    released;
  int    samples;
  int    unknown;
  string reported [string];

  initial begin
    $assertoff;
    released = 1'b0;
    rst_n    = 1'bx;
    hresetn  = 1'bx;
    #(RESET_START);
    rst_n   = 1'b0;
    hresetn = 1'b0;
    $display("RESET ASSERT %0.1f", $realtime);
    #(RESET_NS);
    rst_n   = 1'b1;
    hresetn = 1'b1;
    released = 1'b1;
    $asserton;
    $display("RESET RELEASE %0.1f", $realtime);
    #(RUN_NS);
    $display("RESET END %0.1f samples %0d unknown %0d", $realtime, samples, unknown);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Outputs watched after the release
  // --------------------------------------------------------------------------
  task automatic watch(input string name, input logic [63:0] value);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = name;
      unknown++;
      $display("RESET UNKNOWN %0.1f %s %b", $realtime, name, value);
    end
  endtask

  task automatic sample();
    samples++;
    watch("lor_ready", 64'(lor_ready));
    watch("img_ready", 64'(img_ready));
    watch("cnt_valid", 64'(cnt_valid));
    watch("hreadyout", 64'(hreadyout));
    watch("hresp", 64'(hresp));
    watch("scan_out", 64'(scan_out));
    watch("u_lane0.ray_ready", 64'(dut.u_lane0.ray_ready));
    watch("u_lane0.img_ready", 64'(dut.u_lane0.img_ready));
    watch("u_lane0.cnt_valid", 64'(dut.u_lane0.cnt_valid));
    watch("u_lane0.cnt_data", 64'(dut.u_lane0.cnt_data));
    watch("u_lane0.scan_out", 64'(dut.u_lane0.scan_out));
    watch("u_lane1.ray_ready", 64'(dut.u_lane1.ray_ready));
    watch("u_lane1.img_ready", 64'(dut.u_lane1.img_ready));
    watch("u_lane1.cnt_valid", 64'(dut.u_lane1.cnt_valid));
    watch("u_lane1.cnt_data", 64'(dut.u_lane1.cnt_data));
    watch("u_lane1.scan_out", 64'(dut.u_lane1.scan_out));
    watch("u_lane2.ray_ready", 64'(dut.u_lane2.ray_ready));
    watch("u_lane2.img_ready", 64'(dut.u_lane2.img_ready));
    watch("u_lane2.cnt_valid", 64'(dut.u_lane2.cnt_valid));
    watch("u_lane2.cnt_data", 64'(dut.u_lane2.cnt_data));
    watch("u_lane2.scan_out", 64'(dut.u_lane2.scan_out));
    watch("u_lane3.ray_ready", 64'(dut.u_lane3.ray_ready));
    watch("u_lane3.img_ready", 64'(dut.u_lane3.img_ready));
    watch("u_lane3.cnt_valid", 64'(dut.u_lane3.cnt_valid));
    watch("u_lane3.cnt_data", 64'(dut.u_lane3.cnt_data));
    watch("u_lane3.scan_out", 64'(dut.u_lane3.scan_out));
  endtask

  always @(negedge clk) begin
    if (released) begin
      sample();
    end
  end

  always @(negedge hclk) begin
    if (released) begin
      sample();
    end
  end

endmodule
