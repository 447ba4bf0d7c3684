// ----------------------------------------------------------------------------
// siddon_setup.sv : sub-ray to tracer record, one every two cycles
// ----------------------------------------------------------------------------
module siddon_setup
  import kfp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    ray_point_valid,
  output logic                    ray_point_ready,
  input  logic [53:0]             ray_point_a,
  input  logic [53:0]             ray_point_b,
  input  logic [15:0]             ray_point_weight,
  input  logic [LANES-1:0]        ray_point_lanes,
  input  logic                    ray_point_last,

  output logic                    record_valid,
  input  logic                    record_ready,
  output logic [RECORD_WIDTH-1:0] record_data,
  output logic [LANES-1:0]        record_lanes,
  output logic                    record_last,

  input  logic                    table_enable,
  input  logic                    table_write,
  input  logic [7:0]              table_addr,
  input  logic [15:0]             table_wdata,
  output logic [15:0]             table_rdata,

  output logic                    busy
);

  // Sample points lie in [-40958, 33277] on every axis, the range that
  // subray_gen forms from 16-bit positions. The widths below follow from it:
  // |a'| < 2^16, e < 2^17, D < 2^33, |a' D| < 2^49 and a span below 2^42.
  // Float exponents of a sub-ray that is not empty lie in -97 .. 118, and
  // X.e + 15 reaches 133, so that sum alone takes nine bits.
  localparam int          EW     = 8;
  localparam int          STAGES = 5;
  localparam int          OUT_W  = RECORD_WIDTH + LANES + 1;
  localparam logic [19:0] LIMIT  = 20'hFFFFF;

  typedef logic signed [EW-1:0] exp_t;

  typedef struct packed {
    logic [15:0] mant;
    exp_t        exp;
  } float_t;

  // Sub-ray fields that ride along the float chain
  typedef struct packed {
    logic [2:0][16:0] start;
    logic [2:0][32:0] incr;
    logic [2:0]       active;
    logic [2:0]       mirror;
    logic             miss;
    logic [15:0]      weight;
    logic [LANES-1:0] lanes;
    logic             last;
  } carry_t;

  typedef struct packed {
    carry_t      carry;
    float_t      incr_x;
    logic [16:0] factor_x;
    logic [17:0] extent_sum;
  } stage1_t;

  typedef struct packed {
    carry_t carry;
    float_t square;
    float_t length;
  } stage2_t;

  typedef struct packed {
    carry_t      carry;
    logic [15:0] x_mant;
    logic        odd;
    exp_t        half;
    float_t      length;
  } stage3_t;

  typedef struct packed {
    logic [1:0][16:0] start;
    logic [3:0]       plane_z;
    logic [49:0]      crossing_z;
    logic [2:0][32:0] incr;
    logic [2:0]       active;
    logic [2:0]       mirror;
    logic             miss;
    logic [15:0]      weight;
    logic [LANES-1:0] lanes;
    logic             last;
    logic [17:0]      newton;
    logic [15:0]      seed;
    exp_t             half;
    float_t           length;
  } stage4_t;

  // The entry axis and the other two, in x, y, z order, as first and second
  typedef struct packed {
    logic [1:0][41:0] span;
    logic [32:0]      incr_entry;
    logic [1:0][32:0] incr;
    logic [2:0]       entry;
    logic [1:0]       other_active;
    logic [2:0][3:0]  plane;
    logic [2:0]       active;
    logic [2:0]       mirror;
    logic             empty;
    logic [15:0]      weight;
    logic [LANES-1:0] lanes;
    logic             last;
    float_t           lp;
  } stage5_t;

  // ==========================================================================
  // Step control
  // ==========================================================================

  // A step takes two cycles, phase 0 then phase 1, and every stage register
  // loads at the end of phase 1. Phase-0 results wait in registers that load
  // every cycle, so a held step simply computes them again. Copies of the
  // phase drive the operand selects of the shared multipliers, to keep their
  // fan-out off the product paths.
  //
  // Stage 0 reads the points in both phases, so a sub-ray is taken only if
  // valid was already high in phase 0, because the source then holds it
  // through phase 1. Ready is high whenever valid is low. When a sub-ray was
  // taken and the next is missing in phase 0, phase 0 lasts one more cycle,
  // so that a late sub-ray costs one cycle, not a step.
  logic            phase;
  logic            phase_next;
  logic            extend;
  logic            extended;
  logic [6:0]      select;
  logic            go;
  logic [STAGES:1] valid;
  logic            fresh;
  logic            seen;
  logic            accept;
  logic            out_valid;
  logic            push;

  assign go              = phase & ~(out_valid & valid[STAGES]);
  assign accept          = ray_point_valid & seen;
  assign push            = go & valid[STAGES];
  assign extend          = ~phase & ~extended & valid[1] & ~ray_point_valid;
  assign phase_next      = ~phase & ~extend;
  assign ray_point_ready = phase ? (go & (seen | ~ray_point_valid)) : ~ray_point_valid;
  assign busy            = (|valid) | out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase    <= 1'b0;
      extended <= 1'b0;
      select   <= '0;
      valid    <= '0;
      fresh    <= 1'b0;
      seen     <= 1'b0;
    end else begin
      phase    <= phase_next;
      extended <= extend;
      select   <= {7{phase_next}};
      fresh    <= go;
      seen     <= ray_point_valid;
      if (go) begin
        valid <= {valid[STAGES-1:1], accept};
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Stage registers hold one sub-ray each and load only at a step
  stage1_t s1_q;
  stage2_t s2_q;
  stage3_t s3_q;
  stage4_t s4_q;
  stage5_t s5_q;
  stage1_t s1_d;
  stage2_t s2_d;
  stage3_t s3_d;
  stage4_t s4_d;
  stage5_t s5_d;

  always_ff @(posedge clk) begin
    if (go) begin
      s1_q <= s1_d;
      s2_q <= s2_d;
      s3_q <= s3_d;
      s4_q <= s4_d;
      s5_q <= s5_d;
    end
  end

  // Phase-0 results, read in phase 1
  logic [2:0][16:0] factor_q;
  logic [2:0]       active_q;
  logic [17:0]      extent_sum_q;
  float_t           p_q;
  logic [33:0]      length_sq_q;
  logic [15:0]      x_mant_q;
  logic             odd_q;
  exp_t             half_q;
  logic [15:0]      q_q;
  logic [16:0]      y1_q;
  logic [1:0][49:0] crossing_q;
  logic [2:0][19:0] step_q;
  logic [1:0][39:0] rest_q;
  logic [1:0][1:0]  quot_q;

  logic [2:0][16:0] factor_d;
  logic [2:0]       active_d;
  logic [17:0]      extent_sum_d;
  float_t           p_d;
  logic [33:0]      length_sq_d;
  logic [15:0]      x_mant_d;
  logic             odd_d;
  exp_t             half_d;
  logic [15:0]      q_d;
  logic [16:0]      y1_d;
  logic [1:0][49:0] crossing_d;
  logic [2:0][19:0] step_d;
  logic [1:0][39:0] rest_d;
  logic [1:0][1:0]  quot_d;

  always_ff @(posedge clk) begin
    factor_q     <= factor_d;
    active_q     <= active_d;
    extent_sum_q <= extent_sum_d;
    p_q          <= p_d;
    length_sq_q  <= length_sq_d;
    x_mant_q     <= x_mant_d;
    odd_q        <= odd_d;
    half_q       <= half_d;
    q_q          <= q_d;
    y1_q         <= y1_d;
    crossing_q   <= crossing_d;
    step_q       <= step_d;
    rest_q       <= rest_d;
    quot_q       <= quot_d;
  end

  // ==========================================================================
  // Shared multipliers
  // ==========================================================================

  // Five 18x17 products. In phase 0 four form the plane crossings a' D of x
  // and y in halves of D, and one the square of ex + ey + ez; in phase 1
  // three form the increments and two the crossing of z.
  logic signed [17:0] half_a [5];
  logic [16:0]        half_b [5];
  logic signed [34:0] half_p [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      half_p[i] = half_a[i] * $signed({1'b0, half_b[i]});
    end
  end

  // Float chain: P and the Newton product fq, X and LP, y1 and the weight
  // factor, and one squarer for q and P squared
  logic [15:0] pf_a;
  logic [15:0] pf_b;
  logic [31:0] pf_p;
  logic [15:0] xl_a;
  logic [15:0] xl_b;
  logic [31:0] xl_p;
  logic [15:0] yw_a;
  logic [17:0] yw_b;
  logic [33:0] yw_p;
  logic [15:0] square_a;
  logic [31:0] square_p;
  logic        unused_bits;

  assign pf_p     = pf_a * pf_b;
  assign xl_p     = xl_a * xl_b;
  assign yw_p     = yw_a * yw_b;
  assign square_p = square_a * square_a;

  // ==========================================================================
  // Stage 0: factors, start points and the three increments
  // ==========================================================================

  logic signed [17:0] point_a  [3];
  logic signed [17:0] point_b  [3];
  logic signed [18:0] delta    [3];
  logic [16:0]        extent   [3];
  logic signed [17:0] start_0  [3];
  logic [2:0]         mirror;
  logic [2:0]         in_range;
  logic [32:0]        incr_0   [3];
  float_t             incr_x_f;

  // Phase 0: extents, factors (an inactive axis counts as 1) and their sum
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      point_a[i]  = ray_point_a[18*i +: 18];
      point_b[i]  = ray_point_b[18*i +: 18];
      delta[i]    = 19'(point_b[i]) - 19'(point_a[i]);
      mirror[i]   = delta[i][18];
      extent[i]   = mirror[i] ? 17'(-delta[i]) : delta[i][16:0];
      active_d[i] = |extent[i];
      factor_d[i] = active_d[i] ? extent[i] : 17'd1;
      start_0[i]  = mirror[i] ? (18'sd512 - point_a[i]) : point_a[i];
      in_range[i] = ~point_a[i][17] & ~(|point_a[i][16:9]);
    end
  end

  assign extent_sum_d = 18'(extent[0]) + 18'(extent[1]) + 18'(extent[2]);

  // Phase 1: Dx = fy fz, Dy = fx fz, Dz = fx fy
  assign incr_0[0] = half_p[0][32:0];
  assign incr_0[1] = half_p[1][32:0];
  assign incr_0[2] = half_p[2][32:0];

  always_comb begin
    s1_d.incr_x     = incr_x_f;
    s1_d.factor_x   = factor_q[0];
    s1_d.extent_sum = extent_sum_q;
    for (int i = 0; i < 3; i++) begin
      s1_d.carry.start[i] = start_0[i][16:0];
      s1_d.carry.incr[i]  = incr_0[i];
    end
    s1_d.carry.active = active_q;
    s1_d.carry.mirror = mirror;
    s1_d.carry.miss   = (|(~active_q & ~in_range)) | ~(|active_q);
    s1_d.carry.weight = ray_point_weight;
    s1_d.carry.lanes  = ray_point_lanes;
    s1_d.carry.last   = ray_point_last;
  end

  setup_fnorm #(.W(33), .EW(EW)) u_norm_incr_x (
    .value (incr_0[0]),
    .mant  (incr_x_f.mant),
    .exp   (incr_x_f.exp)
  );

  // ==========================================================================
  // Stage 1: P, then P squared, and the squared length
  // ==========================================================================

  float_t factor_x_f;
  float_t square_f;
  float_t length_f;

  setup_fnorm #(.W(17), .EW(EW)) u_norm_factor_x (
    .value (s1_q.factor_x),
    .mant  (factor_x_f.mant),
    .exp   (factor_x_f.exp)
  );

  setup_fmul #(.EW(EW)) u_fmul_p (
    .top     (pf_p[31:15]),
    .exp_sum (s1_q.incr_x.exp + factor_x_f.exp),
    .zero    (1'b0),
    .mant    (p_d.mant),
    .exp     (p_d.exp)
  );

  setup_fmul #(.EW(EW)) u_fmul_square (
    .top     (square_p[31:15]),
    .exp_sum (p_q.exp + p_q.exp),
    .zero    (1'b0),
    .mant    (square_f.mant),
    .exp     (square_f.exp)
  );

  // L2 = (ex + ey + ez)^2 - 2 (ex ey + ex ez + ey ez), where a pair product
  // is the increment of the third axis when both are active. The 18-bit
  // square is split at bit 17 to fit a 17-bit product.
  logic [17:0] sum_1;
  logic [35:0] sum_square;
  logic [35:0] pairs;
  logic [35:0] length_sq;
  logic [2:0]  both;

  always_comb begin
    sum_1      = s1_q.extent_sum;
    sum_square = 36'(half_p[4][33:0]) + (sum_1[17] ? ({1'b0, sum_1[16:0], 18'b0} + 36'h4_0000_0000) : 36'd0);
    both[0]    = s1_q.carry.active[1] & s1_q.carry.active[2];
    both[1]    = s1_q.carry.active[0] & s1_q.carry.active[2];
    both[2]    = s1_q.carry.active[0] & s1_q.carry.active[1];
    pairs      = 36'(both[0] ? s1_q.carry.incr[0] : 33'd0) + 36'(both[1] ? s1_q.carry.incr[1] : 33'd0)
               + 36'(both[2] ? s1_q.carry.incr[2] : 33'd0);
    length_sq  = sum_square - {pairs[34:0], 1'b0};
  end

  assign length_sq_d = length_sq[33:0];

  setup_fnorm #(.W(34), .EW(EW)) u_norm_length (
    .value (length_sq_q),
    .mant  (length_f.mant),
    .exp   (length_f.exp)
  );

  always_comb begin
    s2_d.carry  = s1_q.carry;
    s2_d.square = square_f;
    s2_d.length = length_f;
  end

  // ==========================================================================
  // Stage 2: X and the seed index, read of the reciprocal table
  // ==========================================================================

  float_t             x_f;
  logic signed [EW:0] x_scale;

  setup_fmul #(.EW(EW)) u_fmul_x (
    .top     (xl_p[31:15]),
    .exp_sum (s2_q.square.exp + s2_q.length.exp),
    .zero    (~s2_q.length.mant[15]),
    .mant    (x_f.mant),
    .exp     (x_f.exp)
  );

  // X = (f / 2^15) * 2^(2H) with E = e + 15
  assign x_scale  = (EW + 1)'(x_f.exp) + (EW + 1)'(15);
  assign x_mant_d = x_f.mant;
  assign odd_d    = x_scale[0];
  assign half_d   = EW'(x_scale >>> 1);

  always_comb begin
    s3_d.carry  = s2_q.carry;
    s3_d.x_mant = x_mant_q;
    s3_d.odd    = odd_q;
    s3_d.half   = half_q;
    s3_d.length = s2_q.length;
  end

  // The table is read at the end of phase 0 of stage 2, and a held step
  // reads it again. The capture register takes the macro output with no
  // logic in front; stage 3 reads it in its first cycle and keeps a copy for
  // the rest of the step, because a held stage 2 may read the next seed.
  logic [15:0] table_dout;
  logic [15:0] capture_q;
  logic [15:0] keep_q;
  logic [15:0] seed;

  kfp_sram_256x16 u_rsqrt (
    .clk    (clk),
    .enable (table_enable | (~phase & valid[2])),
    .write  (table_enable & table_write),
    .addr   (table_enable ? table_addr : {x_scale[0], x_f.mant[14:8]}),
    .wdata  (table_wdata),
    .rdata  (table_dout)
  );

  always_ff @(posedge clk) begin
    capture_q <= table_dout;
    if (fresh) begin
      keep_q <= capture_q;
    end
  end

  assign seed        = fresh ? capture_q : keep_q;
  assign table_rdata = capture_q;

  // ==========================================================================
  // Stage 3: Newton-Raphson product, crossing of z
  // ==========================================================================

  logic [17:0] fq;

  assign q_d = square_p[31:16];
  assign fq  = s3_q.odd ? pf_p[31:14] : 18'(pf_p[31:15]);

  // The crossing of z, a'z Dz
  assign s4_d.crossing_z = 50'(half_p[3]) + (50'(half_p[4]) <<< 17);

  always_comb begin
    s4_d.start[0] = s3_q.carry.start[0];
    s4_d.start[1] = s3_q.carry.start[1];
    s4_d.plane_z  = s3_q.carry.start[2][8:5];
    s4_d.incr     = s3_q.carry.incr;
    s4_d.active   = s3_q.carry.active;
    s4_d.mirror   = s3_q.carry.mirror;
    s4_d.miss     = s3_q.carry.miss;
    s4_d.weight   = s3_q.carry.weight;
    s4_d.lanes    = s3_q.carry.lanes;
    s4_d.last     = s3_q.carry.last;
    s4_d.newton   = (fq >= 18'h30000) ? 18'd0 : 18'h30000 - fq;
    s4_d.seed     = seed;
    s4_d.half     = s3_q.half;
    s4_d.length   = s3_q.length;
  end

  // ==========================================================================
  // Stage 4: y1, plane crossings, R and LP, entry and spans
  // ==========================================================================

  assign y1_d = yw_p[33:17];

  // The products a' D of x and y, which are -S0
  assign crossing_d[0] = 50'(half_p[0]) + (50'(half_p[1]) <<< 17);
  assign crossing_d[1] = 50'(half_p[2]) + (50'(half_p[3]) <<< 17);

  float_t y1_f;
  float_t r_f;
  float_t lp_f;

  setup_fnorm #(.W(17), .EW(EW)) u_norm_y1 (
    .value (y1_q),
    .mant  (y1_f.mant),
    .exp   (y1_f.exp)
  );

  assign r_f.mant = y1_f.mant;
  assign r_f.exp  = (y1_q == '0) ? '0 : y1_f.exp - EW'(16) - s4_q.half;

  setup_fmul #(.EW(EW)) u_fmul_lp (
    .top     (xl_p[31:15]),
    .exp_sum (r_f.exp + s4_q.length.exp),
    .zero    (~(r_f.mant[15] & s4_q.length.mant[15])),
    .mant    (lp_f.mant),
    .exp     (lp_f.exp)
  );

  // Entry value Sin: the largest first crossing over active axes, so the
  // smallest a' D. The span of an axis is its last crossing less Sin,
  // S16 - Sin = 512 D - a' D + a'w Dw.
  logic signed [49:0] crossing [3];
  logic [2:0]         pick;
  logic signed [49:0] entry;
  logic signed [49:0] crossing_other [2];
  logic [32:0]        incr_other     [2];
  logic               active_other   [2];
  logic signed [51:0] span           [2];
  logic [1:0]         closed;

  always_comb begin
    crossing[0] = crossing_q[0];
    crossing[1] = crossing_q[1];
    crossing[2] = s4_q.crossing_z;

    pick[0] = s4_q.active[0] & (~s4_q.active[1] | (crossing[0] <= crossing[1]))
                             & (~s4_q.active[2] | (crossing[0] <= crossing[2]));
    pick[1] = s4_q.active[1] & ~pick[0] & (~s4_q.active[2] | (crossing[1] <= crossing[2]));
    pick[2] = ~pick[0] & ~pick[1];

    // The other axes: y and z after an entry on x, else x, then z or y
    entry = pick[0] ? crossing[0] : (pick[1] ? crossing[1] : crossing[2]);

    crossing_other[0] = pick[0] ? crossing[1] : crossing[0];
    crossing_other[1] = pick[2] ? crossing[1] : crossing[2];
    incr_other[0]     = pick[0] ? s4_q.incr[1] : s4_q.incr[0];
    incr_other[1]     = pick[2] ? s4_q.incr[1] : s4_q.incr[2];
    active_other[0]   = pick[0] ? s4_q.active[1] : s4_q.active[0];
    active_other[1]   = pick[2] ? s4_q.active[1] : s4_q.active[2];

    for (int k = 0; k < 2; k++) begin
      span[k]   = 52'({incr_other[k], 9'b0}) - 52'(crossing_other[k]) + 52'(entry);
      closed[k] = active_other[k] & (span[k][51] | (span[k] == '0));
    end

    s5_d.span[0]    = span[0][41:0];
    s5_d.span[1]    = span[1][41:0];
    s5_d.incr[0]    = incr_other[0];
    s5_d.incr[1]    = incr_other[1];
    s5_d.incr_entry = pick[0] ? s4_q.incr[0] : (pick[1] ? s4_q.incr[1] : s4_q.incr[2]);
    s5_d.entry      = pick;
    s5_d.other_active[0] = active_other[0];
    s5_d.other_active[1] = active_other[1];
    s5_d.plane[0] = s4_q.start[0][8:5];
    s5_d.plane[1] = s4_q.start[1][8:5];
    s5_d.plane[2] = s4_q.plane_z;
    s5_d.active = s4_q.active;
    s5_d.mirror = s4_q.mirror;
    s5_d.empty  = s4_q.miss | (|closed);
    s5_d.weight = s4_q.weight;
    s5_d.lanes  = s4_q.lanes;
    s5_d.last   = s4_q.last;
    s5_d.lp     = lp_f;
  end

  // ==========================================================================
  // Stage 5: tracer scaling, entry voxels and next crossings, record
  // ==========================================================================

  // Tracer scale sh = -LP.e - 24
  exp_t shift;

  assign shift = -s5_q.lp.exp - EW'(24);

  // The span of an active axis is 32 D (15 - i) + n with 0 < n <= 32 D, so
  // four steps of division with strict compares give 15 - i and the next
  // crossing n. Two steps run in each phase.
  logic [41:0] part      [2];
  logic [42:0] diff      [2];
  logic [1:0]  take      [2];
  logic [39:0] last_part [2];
  logic [40:0] last_diff [2];
  logic [1:0]  last_take [2];
  logic [37:0] next_span [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      part[k] = s5_q.span[k];
      for (int j = 3; j >= 2; j--) begin
        diff[k]      = {1'b0, part[k]} - (43'({s5_q.incr[k], 5'b0}) << j);
        take[k][j-2] = ~diff[k][42] & (diff[k] != '0);
        if (take[k][j-2]) begin
          part[k] = diff[k][41:0];
        end
      end
      rest_d[k] = part[k][39:0];
      quot_d[k] = take[k];

      last_part[k] = rest_q[k];
      for (int j = 1; j >= 0; j--) begin
        last_diff[k]      = {1'b0, last_part[k]} - (41'({s5_q.incr[k], 5'b0}) << j);
        last_take[k][j]   = ~last_diff[k][40] & (last_diff[k] != '0);
        if (last_take[k][j]) begin
          last_part[k] = last_diff[k][39:0];
        end
      end
      next_span[k] = last_part[k][37:0];
    end
  end

  // Exit: the smallest span over active axes, 512 D on the entry axis
  logic [41:0] exit_span;

  always_comb begin
    exit_span = {s5_q.incr_entry, 9'b0};
    if (s5_q.other_active[0] && (s5_q.span[0] < exit_span)) begin
      exit_span = s5_q.span[0];
    end
    if (s5_q.other_active[1] && (s5_q.span[1] < exit_span)) begin
      exit_span = s5_q.span[1];
    end
  end

  // Three scalers serve the increments in phase 0, and the exit and the next
  // crossings in phase 1
  logic [41:0] scale_entry;
  logic [37:0] scale_in  [2];
  logic [19:0] scale_out [3];

  assign scale_entry = phase ? exit_span : {4'b0, s5_q.incr_entry, 5'b0};
  assign scale_in[0] = phase ? next_span[0] : {s5_q.incr[0], 5'b0};
  assign scale_in[1] = phase ? next_span[1] : {s5_q.incr[1], 5'b0};

  setup_tscale #(.VW(42), .EW(EW)) u_scale_entry (
    .value  (scale_entry),
    .shift  (shift),
    .scaled (scale_out[0])
  );

  for (genvar k = 0; k < 2; k++) begin : g_scale
    setup_tscale #(.VW(38), .EW(EW)) u_scale (
      .value  (scale_in[k]),
      .shift  (shift),
      .scaled (scale_out[k+1])
    );
  end

  assign step_d[0] = scale_out[0];
  assign step_d[1] = scale_out[1];
  assign step_d[2] = scale_out[2];

  // Record, with the roles put back on the axes
  logic [2:0]              first_of;
  logic [15:0]             weight_factor;
  logic [3:0]              voxel     [3];
  logic [19:0]             next      [3];
  logic [19:0]             step      [3];
  logic [RECORD_WIDTH-1:0] record;

  assign first_of      = s5_q.entry[0] ? 3'b010 : 3'b001;
  assign weight_factor = yw_p[31:16];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (!s5_q.active[i]) begin
        voxel[i] = s5_q.plane[i];
        next[i]  = LIMIT;
        step[i]  = LIMIT;
      end else if (s5_q.entry[i]) begin
        voxel[i] = 4'd0;
        next[i]  = step_q[0];
        step[i]  = step_q[0];
      end else if (first_of[i]) begin
        voxel[i] = ~{quot_q[0], last_take[0]};
        next[i]  = scale_out[1];
        step[i]  = step_q[1];
      end else begin
        voxel[i] = ~{quot_q[1], last_take[1]};
        next[i]  = scale_out[2];
        step[i]  = step_q[2];
      end
    end

    record = '0;
    if (s5_q.empty) begin
      record[REC_EMPTY] = 1'b1;
    end else begin
      record[REC_IX +: 4]             = voxel[0];
      record[REC_IY +: 4]             = voxel[1];
      record[REC_IZ +: 4]             = voxel[2];
      record[REC_MX]                  = s5_q.mirror[0];
      record[REC_MY]                  = s5_q.mirror[1];
      record[REC_MZ]                  = s5_q.mirror[2];
      record[REC_NX +: TRACE_WIDTH]   = next[0];
      record[REC_NY +: TRACE_WIDTH]   = next[1];
      record[REC_NZ +: TRACE_WIDTH]   = next[2];
      record[REC_DX +: TRACE_WIDTH]   = step[0];
      record[REC_DY +: TRACE_WIDTH]   = step[1];
      record[REC_DZ +: TRACE_WIDTH]   = step[2];
      record[REC_TOUT +: TRACE_WIDTH] = scale_out[0];
      record[REC_WF +: WF_WIDTH]      = weight_factor;
    end
  end

  // ==========================================================================
  // Operands of the shared multipliers
  // ==========================================================================

  always_comb begin
    // Crossings of x and y in phase 0, the increments of stage 0 in phase 1
    half_a[0] = select[0] ? 18'(factor_q[1]) : 18'(signed'(s4_q.start[0]));
    half_b[0] = select[0] ? factor_q[2] : s4_q.incr[0][16:0];
    half_a[1] = select[1] ? 18'(factor_q[0]) : 18'(signed'(s4_q.start[0]));
    half_b[1] = select[1] ? factor_q[2] : {1'b0, s4_q.incr[0][32:17]};
    half_a[2] = select[2] ? 18'(factor_q[0]) : 18'(signed'(s4_q.start[1]));
    half_b[2] = select[2] ? factor_q[1] : s4_q.incr[1][16:0];

    // Crossing of y and the square of the extent sum of stage 1 in phase 0,
    // the crossing of z of stage 3 in phase 1
    half_a[3] = select[3] ? 18'(signed'(s3_q.carry.start[2])) : 18'(signed'(s4_q.start[1]));
    half_b[3] = select[3] ? s3_q.carry.incr[2][16:0] : {1'b0, s4_q.incr[1][32:17]};
    half_a[4] = select[4] ? 18'(signed'(s3_q.carry.start[2])) : 18'(s1_q.extent_sum[16:0]);
    half_b[4] = select[4] ? {1'b0, s3_q.carry.incr[2][32:17]} : s1_q.extent_sum[16:0];

    // P, X, y1 and q in phase 0; fq, LP, the weight factor and P squared in
    // phase 1
    pf_a     = select[5] ? s3_q.x_mant : s1_q.incr_x.mant;
    pf_b     = select[5] ? q_q : factor_x_f.mant;
    xl_a     = select[6] ? r_f.mant : s2_q.square.mant;
    xl_b     = select[6] ? s4_q.length.mant : s2_q.length.mant;
    yw_a     = select[5] ? s5_q.lp.mant : s4_q.seed;
    yw_b     = select[5] ? 18'(s5_q.weight) : s4_q.newton;
    square_a = select[6] ? p_q.mant : seed;
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [OUT_W-1:0] out_data;

  setup_fifo #(.W(OUT_W)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data ({s5_q.last, s5_q.lanes, record}),
    .out_valid (out_valid),
    .out_ready (record_ready),
    .out_data  (out_data)
  );

  assign record_valid = out_valid;
  assign record_data  = out_data[RECORD_WIDTH-1:0];
  assign record_lanes = out_data[RECORD_WIDTH +: LANES];
  assign record_last  = out_data[OUT_W-1];

  // Product bits below the kept mantissas and above the reachable ranges
  assign unused_bits = ^{pf_p[13:0], xl_p[14:0], yw_p[15:0], square_p[14:0], length_sq[35:34], pairs[35],
                        half_p[0][34:33], half_p[1][34:33], half_p[2][34:33], half_p[4][34]};

  // ==========================================================================
  // Input range
  // ==========================================================================

  logic points_in_range;

  always_comb begin
    points_in_range = 1'b1;
    for (int i = 0; i < 3; i++) begin
      if ((point_a[i] < -18'sd40958) || (point_a[i] > 18'sd33277) ||
          (point_b[i] < -18'sd40958) || (point_b[i] > 18'sd33277)) begin
        points_in_range = 1'b0;
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  point_range : assert property (@(posedge clk) disable iff (!rst_n)
    ray_point_valid |-> points_in_range);
  // verilator lint_on SYNCASYNCNET

endmodule
