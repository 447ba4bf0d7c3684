// ----------------------------------------------------------------------------
// kfp_lane.sv : lane partition, tracers to segment counts
// ----------------------------------------------------------------------------
module kfp_lane
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ray_valid,
  output logic                    ray_ready,
  input  logic [RECORD_WIDTH-1:0] ray_data,

  input  logic                    img_valid,
  output logic                    img_ready,
  input  logic                    img_first,
  input  logic [63:0]             img_data,

  output logic                    cnt_valid,
  input  logic                    cnt_ready,
  output logic [31:0]             cnt_data,

  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  localparam int COUNT_SLOTS = 3;

  logic                    gated_clk;
  logic                    busy;

  logic                    ray_take;
  logic [RECORD_WIDTH-1:0] ray_record;
  logic                    img_take;
  logic                    img_take_first;
  logic [63:0]             img_word;
  logic                    cnt_ready_seen;

  logic [NSUB-1:0]         record_pop;
  logic [NSUB-1:0]         record_valid;
  logic [RECORD_WIDTH-1:0] record_data [NSUB];

  logic [NSUB-1:0]         remove_head;
  logic [NSUB-1:0]         remove_second;
  logic [NSUB-1:0]         clear_head;
  logic [NSUB-1:0]         clear_second;
  logic [NSUB-1:0]         head_valid;
  logic [NSUB-1:0]         head_end;
  logic [NSUB-1:0]         head_word;
  logic [9:0]              head_address [NSUB];
  logic [5:0]              head_key [NSUB];
  logic [55:0]             head_weights [NSUB];
  logic [NSUB-1:0]         second_valid;
  logic [NSUB-1:0]         second_end;
  logic [NSUB-1:0]         second_word;
  logic [9:0]              second_address [NSUB];
  logic [55:0]             second_weights [NSUB];

  logic                    read_valid;
  logic [1:0]              read_enable;
  logic [9:0]              read_address;
  logic [63:0]             read_weights;
  logic                    read_close;
  logic                    memory_free;
  logic                    word_valid;
  logic [63:0]             word;
  logic                    count_returned;

  logic                    queue_busy;
  logic [NSUB-1:0]         tracer_busy;
  logic                    merge_busy;
  logic                    memory_busy;
  logic                    mac_busy;
  logic                    segment_work;

  // Ports and clock gate
  lane_ports u_ports (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .busy           (busy),
    .gated_clk      (gated_clk),
    .ray_valid      (ray_valid),
    .ray_data       (ray_data),
    .ray_ready      (ray_ready),
    .ray_take       (ray_take),
    .ray_record     (ray_record),
    .img_valid      (img_valid),
    .img_first      (img_first),
    .img_data       (img_data),
    .img_ready      (img_ready),
    .img_take       (img_take),
    .img_take_first (img_take_first),
    .img_word       (img_word),
    .cnt_ready      (cnt_ready),
    .cnt_ready_seen (cnt_ready_seen)
  );

  // Record queue
  record_queue u_record_queue (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .ray_take     (ray_take),
    .ray_record   (ray_record),
    .ray_ready    (ray_ready),
    .record_pop   (record_pop),
    .record_valid (record_valid),
    .record_data  (record_data),
    .busy         (queue_busy)
  );

  // Tracers
  for (genvar k = 0; k < NSUB; k++) begin : g_tracer
    tracer u_tracer (
      .clk            (gated_clk),
      .rst_n          (rst_n),
      .record_valid   (record_valid[k]),
      .record_data    (record_data[k]),
      .record_pop     (record_pop[k]),
      .remove_head    (remove_head[k]),
      .remove_second  (remove_second[k]),
      .clear_head     (clear_head[k]),
      .clear_second   (clear_second[k]),
      .head_valid     (head_valid[k]),
      .head_end       (head_end[k]),
      .head_word      (head_word[k]),
      .head_address   (head_address[k]),
      .head_key       (head_key[k]),
      .head_weights   (head_weights[k]),
      .second_valid   (second_valid[k]),
      .second_end     (second_end[k]),
      .second_word    (second_word[k]),
      .second_address (second_address[k]),
      .second_weights (second_weights[k]),
      .busy           (tracer_busy[k])
    );
  end

  // Merge
  merge #(
    .COUNT_SLOTS (COUNT_SLOTS)
  ) u_merge (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_end       (head_end),
    .head_word      (head_word),
    .head_address   (head_address),
    .head_key       (head_key),
    .head_weights   (head_weights),
    .second_valid   (second_valid),
    .second_end     (second_end),
    .second_word    (second_word),
    .second_address (second_address),
    .second_weights (second_weights),
    .remove_head    (remove_head),
    .remove_second  (remove_second),
    .clear_head     (clear_head),
    .clear_second   (clear_second),
    .memory_free    (memory_free),
    .count_returned (count_returned),
    .read_valid     (read_valid),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_weights   (read_weights),
    .read_close     (read_close),
    .busy           (merge_busy)
  );

  // Image memory
  assign segment_work = queue_busy | (|tracer_busy) | merge_busy;

  image_memory u_image_memory (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .segment_work   (segment_work),
    .img_ready      (img_ready),
    .img_take       (img_take),
    .img_take_first (img_take_first),
    .img_word       (img_word),
    .read_valid     (read_valid),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .memory_free    (memory_free),
    .word_valid     (word_valid),
    .word           (word),
    .busy           (memory_busy)
  );

  // MAC and count port
  mac #(
    .COUNT_SLOTS (COUNT_SLOTS)
  ) u_mac (
    .clk            (gated_clk),
    .rst_n          (rst_n),
    .read_weights   (read_weights),
    .read_close     (read_close),
    .word_valid     (word_valid),
    .word           (word),
    .cnt_valid      (cnt_valid),
    .cnt_data       (cnt_data),
    .cnt_ready_seen (cnt_ready_seen),
    .count_returned (count_returned),
    .busy           (mac_busy)
  );

  assign busy = segment_work | memory_busy | mac_busy;

  // Scan chains are stitched after synthesis
  logic unused_test;

  assign unused_test = test_mode ^ (^scan_in);
  assign scan_out    = '0;

  // Merged address to image word in exactly three cycles
  // This is sampled on the free-running clock and judged only when the last
  // three edges were out of reset, so that a read made before a reset is
  // never compared with the word pipeline that the reset cleared, however
  // long the reset and whether or not the lane clock ran through it.
  // verilator lint_off SYNCASYNCNET
  read_latency : assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) & $past(rst_n, 2) & $past(rst_n) |-> word_valid == $past(read_valid, 3));
  // verilator lint_on SYNCASYNCNET

endmodule
