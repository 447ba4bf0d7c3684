// ----------------------------------------------------------------------------
// subray_gen.sv : sample points and weight product per sub-ray
// ----------------------------------------------------------------------------
module subray_gen
  import kfp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic [56:0]      sample_crystal1,
  input  logic [56:0]      sample_crystal2,
  input  logic [31:0]      sample_entry_a,
  input  logic [31:0]      sample_entry_b,
  input  logic [2:0]       sample_index,
  input  logic [11:0]      sample_sector,
  input  logic [LANES-1:0] sample_lanes,
  input  logic             sample_last,

  output logic             ray_point_valid,
  input  logic             ray_point_ready,
  output logic [53:0]      ray_point_a,
  output logic [53:0]      ray_point_b,
  output logic [15:0]      ray_point_weight,
  output logic [LANES-1:0] ray_point_lanes,
  output logic             ray_point_last,

  output logic             error_sample_inside,
  output logic             busy
);

  // Sample point relative to the sector, {z, y, x}
  function automatic logic [53:0] sample_point(
    input logic [56:0] crystal,
    input logic [23:0] entry,
    input logic [11:0] sector
  );
    logic [1:0]         axis;
    logic signed [9:0]  face;
    logic signed [9:0]  along_u;
    logic signed [9:0]  along_v;
    logic signed [9:0]  offset [3];
    logic [53:0]        point;

    // Face axis 3 reads as z
    axis    = (crystal[55:54] == 2'd3) ? 2'd2 : crystal[55:54];
    face    = crystal[56] ? -$signed({1'b0, entry[7:0], 1'b0}) : $signed({1'b0, entry[7:0], 1'b0});
    along_u = 10'($signed(entry[15:8]));
    along_v = 10'($signed(entry[23:16]));

    // u and v are the other two axes in x, y, z order
    offset[0] = (axis == 2'd0) ? face : along_u;
    offset[1] = (axis == 2'd1) ? face : ((axis == 2'd0) ? along_u : along_v);
    offset[2] = (axis == 2'd2) ? face : along_v;

    for (int i = 0; i < 3; i++) begin
      point[18*i +: 18] = 18'($signed(crystal[16*i +: 16])) + 18'(offset[i]) - {5'b0, sector[4*i +: 4], 9'b0};
    end
    return point;
  endfunction

  // A point lies inside the sector when each coordinate is 0 to 511
  function automatic logic point_inside(input logic [53:0] point);
    return (point[17:9] == 9'd0) & (point[35:27] == 9'd0) & (point[53:45] == 9'd0);
  endfunction

  logic advance;
  logic unused_fields;

  assign advance       = ~ray_point_valid | ray_point_ready;
  assign sample_ready  = advance;
  assign unused_fields = ^{sample_index, sample_crystal1[53:48], sample_crystal2[53:48]};

  // Output stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_point_valid <= 1'b0;
    end else if (advance) begin
      ray_point_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ray_point_a      <= '0;
      ray_point_b      <= '0;
      ray_point_weight <= '0;
      ray_point_lanes  <= '0;
      ray_point_last   <= 1'b0;
    end else if (advance && sample_valid) begin
      ray_point_a      <= sample_point(sample_crystal1, sample_entry_a[23:0], sample_sector);
      ray_point_b      <= sample_point(sample_crystal2, sample_entry_b[23:0], sample_sector);
      ray_point_weight <= sample_entry_a[31:24] * sample_entry_b[31:24];
      ray_point_lanes  <= sample_lanes;
      ray_point_last   <= sample_last;
    end
  end

  // Sample point inside the sector, flagged as the sub-ray is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_sample_inside <= 1'b0;
    end else begin
      error_sample_inside <= ray_point_valid & ray_point_ready
                           & (point_inside(ray_point_a) | point_inside(ray_point_b));
    end
  end

  assign busy = ray_point_valid;

endmodule
