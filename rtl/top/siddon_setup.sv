// ----------------------------------------------------------------------------
// siddon_setup.sv : sub-ray to tracer record, one per cycle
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

  localparam int          EW    = 10;
  localparam int          DEPTH = 17;
  localparam logic [19:0] LIMIT = 20'hFFFFF;
  localparam int          OUT_W = RECORD_WIDTH + LANES + 1;

  typedef struct packed {
    logic [2:0]       mirror;
    logic [2:0]       active;
    logic             empty;
    logic [LANES-1:0] lanes;
    logic             last;
  } tag_t;

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Every stage holds on the output queue's registered full flag
  logic           advance;
  logic [DEPTH:1] valid;
  logic [DEPTH:1] load;
  logic           fifo_full;
  logic           fifo_busy;

  assign advance         = ~fifo_full;
  assign ray_point_ready = advance;

  always_comb begin
    load[1] = ray_point_valid & advance;
    for (int k = 2; k <= DEPTH; k++) begin
      load[k] = advance & valid[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[DEPTH-1:1], ray_point_valid};
    end
  end

  assign busy = (|valid) | fifo_busy;

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  tag_t                 tag_q       [1:DEPTH];
  logic signed [17:0]   start_q     [1:16][3];
  logic [16:0]          extent_q    [1:14][3];
  logic [15:0]          weight_q    [1:12];
  logic [33:0]          incr_x_q;
  logic [35:0]          length_sq_q;
  logic [15:0]          fdx_mant_q;
  logic signed [EW-1:0] fdx_exp_q;
  logic [15:0]          fex_mant_q;
  logic signed [EW-1:0] fex_exp_q;
  logic [15:0]          fl2_mant_q  [3:11];
  logic signed [EW-1:0] fl2_exp_q   [3:11];
  logic [15:0]          p_mant_q    [4:13];
  logic signed [EW-1:0] p_exp_q     [4:13];
  logic [15:0]          pp_mant_q;
  logic signed [EW-1:0] pp_exp_q;
  logic [7:0]           index_q;
  logic [16:0]          f_q         [6:9];
  logic signed [EW-1:0] half_q      [6:10];
  logic [15:0]          seed_q      [9:10];
  logic [15:0]          q_q;
  logic [17:0]          t_q;
  logic [15:0]          r_mant_q    [11:12];
  logic signed [EW-1:0] r_exp_q     [11:12];
  logic signed [17:0]   origin_q    [3];
  logic [33:0]          incr_q      [11:DEPTH][3];
  logic [15:0]          lp_mant_q;
  logic signed [EW-1:0] lp_exp_q;
  logic signed [52:0]   cross_q     [12:13][3];
  logic [15:0]          lr_mant_q;
  logic signed [EW-1:0] lr_exp_q;
  logic [15:0]          wf_q        [13:DEPTH];
  logic [7:0]           amount_q    [13:DEPTH];
  logic                 saturate_q  [13:DEPTH];
  logic signed [52:0]   entry_q;
  logic signed [52:0]   exit_q;
  logic [15:0]          ip_mant_q;
  logic signed [EW-1:0] ip_exp_q;
  logic [15:0]          fsin_mant_q;
  logic signed [EW-1:0] fsin_exp_q;
  logic                 negative_q  [14:16];
  logic signed [53:0]   offset_q    [14:16][3];
  logic signed [53:0]   span_q;
  logic [15:0]          ti_mant_q;
  logic signed [EW-1:0] ti_exp_q;
  logic [15:0]          fe_mant_q   [3];
  logic signed [EW-1:0] fe_exp_q    [3];
  logic [19:0]          tout_q      [15:DEPTH];
  logic [19:0]          u_magnitude_q [3];
  logic signed [54:0]   v0_q        [3];
  logic [3:0]           rough_q     [3];

  // Stage results, named after the register they load
  tag_t                 tag_d;
  logic signed [17:0]   start_d     [3];
  logic [16:0]          extent_d    [3];
  logic [33:0]          incr_x_d;
  logic [35:0]          length_sq_d;
  logic [15:0]          fdx_mant_d;
  logic signed [EW-1:0] fdx_exp_d;
  logic [15:0]          fex_mant_d;
  logic signed [EW-1:0] fex_exp_d;
  logic [15:0]          fl2_mant_d;
  logic signed [EW-1:0] fl2_exp_d;
  logic [15:0]          p_mant_d;
  logic signed [EW-1:0] p_exp_d;
  logic [15:0]          pp_mant_d;
  logic signed [EW-1:0] pp_exp_d;
  logic [7:0]           index_d;
  logic [16:0]          f_d;
  logic signed [EW-1:0] half_d;
  logic [15:0]          seed_d;
  logic [15:0]          q_d;
  logic [17:0]          t_d;
  logic [15:0]          r_mant_d;
  logic signed [EW-1:0] r_exp_d;
  logic signed [17:0]   origin_d    [3];
  logic [33:0]          incr_d      [3];
  logic [15:0]          lp_mant_d;
  logic signed [EW-1:0] lp_exp_d;
  logic signed [52:0]   cross_d     [3];
  logic [15:0]          lr_mant_d;
  logic signed [EW-1:0] lr_exp_d;
  logic [15:0]          wf_d;
  logic [7:0]           amount_d;
  logic                 saturate_d;
  logic signed [52:0]   entry_d;
  logic signed [52:0]   exit_d;
  logic [15:0]          ip_mant_d;
  logic signed [EW-1:0] ip_exp_d;
  logic [15:0]          fsin_mant_d;
  logic signed [EW-1:0] fsin_exp_d;
  logic                 negative_d;
  logic signed [53:0]   offset_d    [3];
  logic signed [53:0]   span_d;
  logic                 empty_d;
  logic [15:0]          ti_mant_d;
  logic signed [EW-1:0] ti_exp_d;
  logic [15:0]          fe_mant_d   [3];
  logic signed [EW-1:0] fe_exp_d    [3];
  logic [19:0]          tout_d;
  logic [19:0]          u_magnitude_d [3];
  logic signed [54:0]   v0_d        [3];
  logic [3:0]           rough_d     [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        tag_q[k] <= '0;
      end
      for (int k = 1; k <= 16; k++) begin
        for (int i = 0; i < 3; i++) begin
          start_q[k][i] <= '0;
        end
      end
      for (int k = 1; k <= 14; k++) begin
        for (int i = 0; i < 3; i++) begin
          extent_q[k][i] <= '0;
        end
      end
      for (int k = 1; k <= 12; k++) begin
        weight_q[k] <= '0;
      end
      incr_x_q    <= '0;
      length_sq_q <= '0;
      fdx_mant_q  <= '0;
      fdx_exp_q   <= '0;
      fex_mant_q  <= '0;
      fex_exp_q   <= '0;
      for (int k = 3; k <= 11; k++) begin
        fl2_mant_q[k] <= '0;
        fl2_exp_q[k]  <= '0;
      end
      for (int k = 4; k <= 13; k++) begin
        p_mant_q[k] <= '0;
        p_exp_q[k]  <= '0;
      end
      pp_mant_q <= '0;
      pp_exp_q  <= '0;
      index_q   <= '0;
      for (int k = 6; k <= 9; k++) begin
        f_q[k] <= '0;
      end
      for (int k = 6; k <= 10; k++) begin
        half_q[k] <= '0;
      end
      seed_q[9]  <= '0;
      seed_q[10] <= '0;
      q_q        <= '0;
      t_q        <= '0;
      for (int k = 11; k <= 12; k++) begin
        r_mant_q[k] <= '0;
        r_exp_q[k]  <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        origin_q[i] <= '0;
      end
      for (int k = 11; k <= DEPTH; k++) begin
        for (int i = 0; i < 3; i++) begin
          incr_q[k][i] <= '0;
        end
      end
      lp_mant_q <= '0;
      lp_exp_q  <= '0;
      for (int k = 12; k <= 13; k++) begin
        for (int i = 0; i < 3; i++) begin
          cross_q[k][i] <= '0;
        end
      end
      lr_mant_q <= '0;
      lr_exp_q  <= '0;
      for (int k = 13; k <= DEPTH; k++) begin
        wf_q[k]       <= '0;
        amount_q[k]   <= '0;
        saturate_q[k] <= 1'b0;
      end
      entry_q     <= '0;
      exit_q      <= '0;
      ip_mant_q   <= '0;
      ip_exp_q    <= '0;
      fsin_mant_q <= '0;
      fsin_exp_q  <= '0;
      for (int k = 14; k <= 16; k++) begin
        negative_q[k] <= 1'b0;
      end
      for (int k = 14; k <= 16; k++) begin
        for (int i = 0; i < 3; i++) begin
          offset_q[k][i] <= '0;
        end
      end
      span_q    <= '0;
      ti_mant_q <= '0;
      ti_exp_q  <= '0;
      for (int k = 15; k <= DEPTH; k++) begin
        tout_q[k] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        fe_mant_q[i] <= '0;
        fe_exp_q[i]  <= '0;
        u_magnitude_q[i] <= '0;
        v0_q[i]      <= '0;
        rough_q[i]   <= '0;
      end
    end else begin
      // Stage 1: mirror and extents
      if (load[1]) begin
        tag_q[1]    <= tag_d;
        weight_q[1] <= ray_point_weight;
        for (int i = 0; i < 3; i++) begin
          start_q[1][i]  <= start_d[i];
          extent_q[1][i] <= extent_d[i];
        end
      end

      // Stage 2: first increment and squared length
      if (load[2]) begin
        incr_x_q    <= incr_x_d;
        length_sq_q <= length_sq_d;
      end

      // Stage 3: floats of the increment, extent and length
      if (load[3]) begin
        fdx_mant_q    <= fdx_mant_d;
        fdx_exp_q     <= fdx_exp_d;
        fex_mant_q    <= fex_mant_d;
        fex_exp_q     <= fex_exp_d;
        fl2_mant_q[3] <= fl2_mant_d;
        fl2_exp_q[3]  <= fl2_exp_d;
      end

      // Stage 4 to 6: P, P squared, X and the seed index
      if (load[4]) begin
        p_mant_q[4] <= p_mant_d;
        p_exp_q[4]  <= p_exp_d;
      end
      if (load[5]) begin
        pp_mant_q <= pp_mant_d;
        pp_exp_q  <= pp_exp_d;
      end
      if (load[6]) begin
        index_q   <= index_d;
        f_q[6]    <= f_d;
        half_q[6] <= half_d;
      end

      // Stage 9 to 11: Newton-Raphson step and R
      if (load[9]) begin
        seed_q[9] <= seed_d;
        q_q       <= q_d;
      end
      if (load[10]) begin
        t_q <= t_d;
      end
      if (load[11]) begin
        r_mant_q[11] <= r_mant_d;
        r_exp_q[11]  <= r_exp_d;
        for (int i = 0; i < 3; i++) begin
          origin_q[i]  <= origin_d[i];
          incr_q[11][i] <= incr_d[i];
        end
      end

      // Stage 12 and 13: LP, plane crossings, entry and exit
      if (load[12]) begin
        lp_mant_q <= lp_mant_d;
        lp_exp_q  <= lp_exp_d;
        for (int i = 0; i < 3; i++) begin
          cross_q[12][i] <= cross_d[i];
        end
      end
      if (load[13]) begin
        lr_mant_q     <= lr_mant_d;
        lr_exp_q      <= lr_exp_d;
        wf_q[13]      <= wf_d;
        amount_q[13]  <= amount_d;
        saturate_q[13] <= saturate_d;
        entry_q       <= entry_d;
        exit_q        <= exit_d;
      end

      // Stage 14 to 16: 1/P, rough entry value and per-axis offsets
      if (load[14]) begin
        ip_mant_q      <= ip_mant_d;
        ip_exp_q       <= ip_exp_d;
        fsin_mant_q    <= fsin_mant_d;
        fsin_exp_q     <= fsin_exp_d;
        negative_q[14] <= negative_d;
        span_q         <= span_d;
        for (int i = 0; i < 3; i++) begin
          offset_q[14][i] <= offset_d[i];
        end
      end
      if (load[15]) begin
        ti_mant_q  <= ti_mant_d;
        ti_exp_q   <= ti_exp_d;
        tout_q[15] <= tout_d;
        for (int i = 0; i < 3; i++) begin
          fe_mant_q[i] <= fe_mant_d[i];
          fe_exp_q[i]  <= fe_exp_d[i];
        end
      end
      if (load[16]) begin
        for (int i = 0; i < 3; i++) begin
          u_magnitude_q[i] <= u_magnitude_d[i];
        end
      end

      // Stage 17: rough entry voxel and its first plane
      if (load[17]) begin
        for (int i = 0; i < 3; i++) begin
          v0_q[i]    <= v0_d[i];
          rough_q[i] <= rough_d[i];
        end
      end

      // Delay lines
      for (int k = 2; k <= DEPTH; k++) begin
        if (load[k]) begin
          tag_q[k] <= tag_q[k-1];
        end
      end
      for (int k = 2; k <= 16; k++) begin
        if (load[k]) begin
          for (int i = 0; i < 3; i++) begin
            start_q[k][i] <= start_q[k-1][i];
          end
        end
      end
      if (load[14]) begin
        tag_q[14].empty <= empty_d;
      end
      for (int k = 2; k <= 14; k++) begin
        if (load[k]) begin
          for (int i = 0; i < 3; i++) begin
            extent_q[k][i] <= extent_q[k-1][i];
          end
        end
      end
      for (int k = 2; k <= 12; k++) begin
        if (load[k]) begin
          weight_q[k] <= weight_q[k-1];
        end
      end
      for (int k = 4; k <= 11; k++) begin
        if (load[k]) begin
          fl2_mant_q[k] <= fl2_mant_q[k-1];
          fl2_exp_q[k]  <= fl2_exp_q[k-1];
        end
      end
      for (int k = 5; k <= 13; k++) begin
        if (load[k]) begin
          p_mant_q[k] <= p_mant_q[k-1];
          p_exp_q[k]  <= p_exp_q[k-1];
        end
      end
      for (int k = 7; k <= 9; k++) begin
        if (load[k]) begin
          f_q[k] <= f_q[k-1];
        end
      end
      for (int k = 7; k <= 10; k++) begin
        if (load[k]) begin
          half_q[k] <= half_q[k-1];
        end
      end
      if (load[10]) begin
        seed_q[10] <= seed_q[9];
      end
      if (load[12]) begin
        r_mant_q[12] <= r_mant_q[11];
        r_exp_q[12]  <= r_exp_q[11];
      end
      for (int k = 12; k <= DEPTH; k++) begin
        if (load[k]) begin
          for (int i = 0; i < 3; i++) begin
            incr_q[k][i] <= incr_q[k-1][i];
          end
        end
      end
      if (load[13]) begin
        for (int i = 0; i < 3; i++) begin
          cross_q[13][i] <= cross_q[12][i];
        end
      end
      for (int k = 14; k <= DEPTH; k++) begin
        if (load[k]) begin
          wf_q[k]       <= wf_q[k-1];
          amount_q[k]   <= amount_q[k-1];
          saturate_q[k] <= saturate_q[k-1];
        end
      end
      for (int k = 15; k <= 16; k++) begin
        if (load[k]) begin
          negative_q[k] <= negative_q[k-1];
        end
      end
      for (int k = 15; k <= 16; k++) begin
        if (load[k]) begin
          for (int i = 0; i < 3; i++) begin
            offset_q[k][i] <= offset_q[k-1][i];
          end
        end
      end
      for (int k = 16; k <= DEPTH; k++) begin
        if (load[k]) begin
          tout_q[k] <= tout_q[k-1];
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1: differences, mirror and extents
  // ==========================================================================

  logic signed [17:0] point_a  [3];
  logic signed [17:0] point_b  [3];
  logic signed [17:0] forward  [3];
  logic signed [17:0] backward [3];
  logic [2:0]         outside;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      point_a[i]  = ray_point_a[18*i +: 18];
      point_b[i]  = ray_point_b[18*i +: 18];
      forward[i]  = point_b[i] - point_a[i];
      backward[i] = point_a[i] - point_b[i];

      tag_d.mirror[i] = forward[i][17];
      tag_d.active[i] = |forward[i];
      extent_d[i]     = tag_d.mirror[i] ? backward[i][16:0] : forward[i][16:0];
      start_d[i]      = tag_d.mirror[i] ? (18'sd512 - point_a[i]) : point_a[i];

      // An inactive axis must lie inside [0, 512)
      outside[i] = ~tag_d.active[i] & (point_a[i][17] | (|point_a[i][16:9]));
    end
    tag_d.empty = (|outside) | ~(|tag_d.active);
    tag_d.lanes = ray_point_lanes;
    tag_d.last  = ray_point_last;
  end

  // ==========================================================================
  // Stage 2: increment of x and squared length
  // ==========================================================================

  // An inactive extent counts as 1 in the increments
  function automatic logic [16:0] unit_extent(input logic [16:0] extent, input logic active);
    return extent | {16'b0, ~active};
  endfunction

  assign incr_x_d    = unit_extent(extent_q[1][1], tag_q[1].active[1]) * unit_extent(extent_q[1][2], tag_q[1].active[2]);
  assign length_sq_d = 36'(extent_q[1][0] * extent_q[1][0]) + 36'(extent_q[1][1] * extent_q[1][1]) + 36'(extent_q[1][2] * extent_q[1][2]);

  // ==========================================================================
  // Stage 3: floats
  // ==========================================================================

  setup_fnorm #(.W(34), .EW(EW)) u_norm_dx (
    .value (incr_x_q),
    .mant  (fdx_mant_d),
    .exp   (fdx_exp_d)
  );

  setup_fnorm #(.W(17), .EW(EW)) u_norm_ex (
    .value (unit_extent(extent_q[2][0], tag_q[2].active[0])),
    .mant  (fex_mant_d),
    .exp   (fex_exp_d)
  );

  setup_fnorm #(.W(36), .EW(EW)) u_norm_l2 (
    .value (length_sq_q),
    .mant  (fl2_mant_d),
    .exp   (fl2_exp_d)
  );

  // ==========================================================================
  // Stage 4 to 6: P, P squared, X and the seed index
  // ==========================================================================

  logic [15:0]          x_mant;
  logic signed [EW-1:0] x_exp;
  logic signed [EW-1:0] x_scale;

  setup_fmul #(.EW(EW)) u_mul_p (
    .a_mant (fdx_mant_q),
    .a_exp  (fdx_exp_q),
    .b_mant (fex_mant_q),
    .b_exp  (fex_exp_q),
    .mant   (p_mant_d),
    .exp    (p_exp_d)
  );

  setup_fmul #(.EW(EW)) u_mul_pp (
    .a_mant (p_mant_q[4]),
    .a_exp  (p_exp_q[4]),
    .b_mant (p_mant_q[4]),
    .b_exp  (p_exp_q[4]),
    .mant   (pp_mant_d),
    .exp    (pp_exp_d)
  );

  setup_fmul #(.EW(EW)) u_mul_x (
    .a_mant (pp_mant_q),
    .a_exp  (pp_exp_q),
    .b_mant (fl2_mant_q[5]),
    .b_exp  (fl2_exp_q[5]),
    .mant   (x_mant),
    .exp    (x_exp)
  );

  // X = (f / 2^15) * 2^(2H) with E = e + 15
  assign x_scale = x_exp + EW'(15);
  assign half_d  = x_scale >>> 1;
  assign f_d     = x_scale[0] ? {x_mant, 1'b0} : {1'b0, x_mant};
  assign index_d = {x_scale[0], x_mant[14:8]};

  // ==========================================================================
  // Stage 7 and 8: reciprocal table read
  // ==========================================================================

  // The capture register loads every cycle with no logic in front, and the
  // table holds its output until the next read. A read starts only when the
  // pipeline advances, so while it holds, the shadow keeps stage 8's seed.
  logic [15:0] table_dout;
  logic [15:0] capture_q;
  logic [15:0] shadow_q;
  logic        fresh_q;

  kfp_sram_256x16 u_rsqrt (
    .clk    (clk),
    .enable (table_enable | load[7]),
    .write  (table_enable & table_write),
    .addr   (table_enable ? table_addr : index_q),
    .wdata  (table_wdata),
    .rdata  (table_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= '0;
      shadow_q  <= '0;
      fresh_q   <= 1'b0;
    end else begin
      capture_q <= table_dout;
      fresh_q   <= advance;
      if (fresh_q) begin
        shadow_q <= capture_q;
      end
    end
  end

  assign seed_d      = fresh_q ? capture_q : shadow_q;
  assign table_rdata = capture_q;

  // ==========================================================================
  // Stage 9 to 11: Newton-Raphson step
  // ==========================================================================

  logic [17:0]          fq;
  logic [16:0]          y1;
  logic [15:0]          y1_mant;
  logic signed [EW-1:0] y1_exp;

  assign q_d = 16'((32'(seed_d) * 32'(seed_d)) >> 16);

  assign fq  = 18'((33'(f_q[9]) * 33'(q_q)) >> 15);
  assign t_d = (fq >= 18'h30000) ? 18'd0 : 18'h30000 - fq;

  assign y1  = 17'((34'(seed_q[10]) * 34'(t_q)) >> 17);

  setup_fnorm #(.W(17), .EW(EW)) u_norm_y1 (
    .value (y1),
    .mant  (y1_mant),
    .exp   (y1_exp)
  );

  assign r_mant_d = y1_mant;
  assign r_exp_d  = y1_exp - EW'(16) - half_q[10];

  // Increments, formed late so that only the extents travel
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      origin_d[i] = -start_q[10][i];
    end
    incr_d[0] = unit_extent(extent_q[10][1], tag_q[10].active[1]) * unit_extent(extent_q[10][2], tag_q[10].active[2]);
    incr_d[1] = unit_extent(extent_q[10][0], tag_q[10].active[0]) * unit_extent(extent_q[10][2], tag_q[10].active[2]);
    incr_d[2] = unit_extent(extent_q[10][0], tag_q[10].active[0]) * unit_extent(extent_q[10][1], tag_q[10].active[1]);
  end

  // ==========================================================================
  // Stage 12 and 13: LP, plane crossings, entry and exit
  // ==========================================================================

  setup_fmul #(.EW(EW)) u_mul_lp (
    .a_mant (r_mant_q[11]),
    .a_exp  (r_exp_q[11]),
    .b_mant (fl2_mant_q[11]),
    .b_exp  (fl2_exp_q[11]),
    .mant   (lp_mant_d),
    .exp    (lp_exp_d)
  );

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      cross_d[i] = 53'(origin_q[i] * $signed({1'b0, incr_q[11][i]}));
    end
  end

  setup_fmul #(.EW(EW)) u_mul_lr (
    .a_mant (lp_mant_q),
    .a_exp  (lp_exp_q),
    .b_mant (r_mant_q[12]),
    .b_exp  (r_exp_q[12]),
    .mant   (lr_mant_d),
    .exp    (lr_exp_d)
  );

  assign wf_d = 16'((32'(lp_mant_q) * 32'(weight_q[12])) >> 16);

  // Tracer scale as sh + 20, with every shift below -20 saturating
  logic signed [EW-1:0] scale_amount;

  assign scale_amount = -lp_exp_q - EW'(4);
  assign saturate_d   = scale_amount[EW-1];
  assign amount_d     = scale_amount[7:0];

  // Largest first crossing and smallest last crossing over active axes
  localparam logic signed [52:0] LOWEST  = {1'b1, 52'b0};
  localparam logic signed [52:0] HIGHEST = {1'b0, {52{1'b1}}};

  logic signed [52:0] entry_candidate [3];
  logic signed [52:0] exit_candidate  [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_candidate[i] = tag_q[12].active[i] ? cross_q[12][i] : LOWEST;
      exit_candidate[i]  = tag_q[12].active[i] ? (cross_q[12][i] + $signed({10'b0, incr_q[12][i], 9'b0})) : HIGHEST;
    end

    if ((entry_candidate[0] >= entry_candidate[1]) && (entry_candidate[0] >= entry_candidate[2])) begin
      entry_d = entry_candidate[0];
    end else if (entry_candidate[1] >= entry_candidate[2]) begin
      entry_d = entry_candidate[1];
    end else begin
      entry_d = entry_candidate[2];
    end

    if ((exit_candidate[0] <= exit_candidate[1]) && (exit_candidate[0] <= exit_candidate[2])) begin
      exit_d = exit_candidate[0];
    end else if (exit_candidate[1] <= exit_candidate[2]) begin
      exit_d = exit_candidate[1];
    end else begin
      exit_d = exit_candidate[2];
    end
  end

  // ==========================================================================
  // Stage 14: 1/P, entry magnitude, offsets and span
  // ==========================================================================

  logic [52:0] entry_magnitude;

  setup_fmul #(.EW(EW)) u_mul_ip (
    .a_mant (lr_mant_q),
    .a_exp  (lr_exp_q),
    .b_mant (p_mant_q[13]),
    .b_exp  (p_exp_q[13]),
    .mant   (ip_mant_d),
    .exp    (ip_exp_d)
  );

  assign negative_d      = entry_q[52];
  assign entry_magnitude = negative_d ? 53'(-entry_q) : 53'(entry_q);

  setup_fnorm #(.W(53), .EW(EW)) u_norm_sin (
    .value (entry_magnitude),
    .mant  (fsin_mant_d),
    .exp   (fsin_exp_d)
  );

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      offset_d[i] = 54'(cross_q[13][i]) - 54'(entry_q);
    end
  end

  assign span_d  = 54'(exit_q) - 54'(entry_q);
  assign empty_d = tag_q[13].empty | span_d[53] | (span_d == '0);

  // ==========================================================================
  // Stage 15 and 16: rough entry value along each axis
  // ==========================================================================

  setup_fmul #(.EW(EW)) u_mul_ti (
    .a_mant (fsin_mant_q),
    .a_exp  (fsin_exp_q),
    .b_mant (ip_mant_q),
    .b_exp  (ip_exp_q),
    .mant   (ti_mant_d),
    .exp    (ti_exp_d)
  );

  setup_tscale #(.VW(54)) u_scale_tout (
    .value    (span_q),
    .amount   (amount_q[14]),
    .saturate (saturate_q[14]),
    .scaled   (tout_d)
  );

  for (genvar i = 0; i < 3; i++) begin : g_axis
    setup_fnorm #(.W(17), .EW(EW)) u_norm_e (
      .value (extent_q[14][i]),
      .mant  (fe_mant_d[i]),
      .exp   (fe_exp_d[i])
    );
  end

  // U = M(TI, F(e)) as an integer. The product's top 17 bits with the last
  // bit dropped when the product reaches 2^31 give the mantissa times 2^(e+1),
  // so the shift depends only on the exponents and starts before the product.
  logic [16:0]          u_top   [3];
  logic [16:0]          u_bits  [3];
  logic signed [EW-1:0] u_shift [3];
  logic [20:0]          u_wide  [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      u_top[i]   = 17'((32'(ti_mant_q) * 32'(fe_mant_q[i])) >> 15);
      u_bits[i]  = {u_top[i][16:1], u_top[i][0] & ~u_top[i][16]};
      u_shift[i] = EW'(4) - ti_exp_q - fe_exp_q[i] - EW'(15);
      u_wide[i]  = 21'({u_bits[i], 4'b0} >> u_shift[i][4:0]);

      // Clamp to 2^20 - 1
      if (!(ti_mant_q[15] && fe_mant_q[i][15])) begin
        u_magnitude_d[i] = '0;
      end else if (u_shift[i][EW-1]) begin
        u_magnitude_d[i] = LIMIT;
      end else if (u_shift[i] > EW'(20)) begin
        u_magnitude_d[i] = '0;
      end else if (u_wide[i][20]) begin
        u_magnitude_d[i] = LIMIT;
      end else begin
        u_magnitude_d[i] = u_wide[i][19:0];
      end
    end
  end

  // ==========================================================================
  // Stage 17: rough entry voxel and its first plane
  // ==========================================================================

  logic signed [21:0] rough_sum   [3];
  logic signed [16:0] rough_voxel [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (negative_q[16]) begin
        rough_sum[i] = 22'(start_q[16][i]) - 22'(u_magnitude_q[i]);
      end else begin
        rough_sum[i] = 22'(start_q[16][i]) + 22'(u_magnitude_q[i]);
      end
      rough_voxel[i] = 17'(rough_sum[i] >>> 5);

      if (!tag_q[16].active[i]) begin
        rough_d[i] = start_q[16][i][8:5];
      end else if (rough_voxel[i] < 0) begin
        rough_d[i] = 4'd0;
      end else if (rough_voxel[i] > 15) begin
        rough_d[i] = 4'd15;
      end else begin
        rough_d[i] = rough_voxel[i][3:0];
      end

      v0_d[i] = 55'(offset_q[16][i]) + $signed({12'b0, 38'(rough_d[i] * incr_q[16][i]), 5'b0});
    end
  end

  // ==========================================================================
  // Stage 18: exact correction, tracer scaling and record
  // ==========================================================================

  logic signed [54:0]      v1          [3];
  logic signed [54:0]      v2          [3];
  logic signed [54:0]      next_offset [3];
  logic [3:0]              voxel       [3];
  logic [19:0]             next_scaled [3];
  logic [19:0]             incr_scaled [3];
  logic [RECORD_WIDTH-1:0] record;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      v1[i] = v0_q[i] + $signed({16'b0, incr_q[DEPTH][i], 5'b0});
      v2[i] = v0_q[i] + $signed({15'b0, incr_q[DEPTH][i], 6'b0});

      // v0 is SA(i) - Sin, v1 is SA(i+1) - Sin and v2 is SA(i+2) - Sin
      if (v0_q[i] > 0) begin
        voxel[i]       = (rough_q[i] == 4'd0) ? 4'd0 : rough_q[i] - 4'd1;
        next_offset[i] = (rough_q[i] == 4'd0) ? v1[i] : v0_q[i];
      end else if (v1[i] <= 0) begin
        voxel[i]       = (rough_q[i] == 4'd15) ? 4'd15 : rough_q[i] + 4'd1;
        next_offset[i] = (rough_q[i] == 4'd15) ? v1[i] : v2[i];
      end else begin
        voxel[i]       = rough_q[i];
        next_offset[i] = v1[i];
      end
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_scale
    setup_tscale #(.VW(55)) u_scale_next (
      .value    (next_offset[i]),
      .amount   (amount_q[DEPTH]),
      .saturate (saturate_q[DEPTH]),
      .scaled   (next_scaled[i])
    );

    setup_tscale #(.VW(40)) u_scale_incr (
      .value    ({1'b0, incr_q[DEPTH][i], 5'b0}),
      .amount   (amount_q[DEPTH]),
      .saturate (saturate_q[DEPTH]),
      .scaled   (incr_scaled[i])
    );
  end

  always_comb begin
    record = '0;
    if (tag_q[DEPTH].empty) begin
      record[REC_EMPTY] = 1'b1;
    end else begin
      record[REC_IX +: 4]             = tag_q[DEPTH].active[0] ? voxel[0] : rough_q[0];
      record[REC_IY +: 4]             = tag_q[DEPTH].active[1] ? voxel[1] : rough_q[1];
      record[REC_IZ +: 4]             = tag_q[DEPTH].active[2] ? voxel[2] : rough_q[2];
      record[REC_MX]                  = tag_q[DEPTH].mirror[0];
      record[REC_MY]                  = tag_q[DEPTH].mirror[1];
      record[REC_MZ]                  = tag_q[DEPTH].mirror[2];
      record[REC_NX +: TRACE_WIDTH]   = tag_q[DEPTH].active[0] ? next_scaled[0] : LIMIT;
      record[REC_NY +: TRACE_WIDTH]   = tag_q[DEPTH].active[1] ? next_scaled[1] : LIMIT;
      record[REC_NZ +: TRACE_WIDTH]   = tag_q[DEPTH].active[2] ? next_scaled[2] : LIMIT;
      record[REC_DX +: TRACE_WIDTH]   = tag_q[DEPTH].active[0] ? incr_scaled[0] : LIMIT;
      record[REC_DY +: TRACE_WIDTH]   = tag_q[DEPTH].active[1] ? incr_scaled[1] : LIMIT;
      record[REC_DZ +: TRACE_WIDTH]   = tag_q[DEPTH].active[2] ? incr_scaled[2] : LIMIT;
      record[REC_TOUT +: TRACE_WIDTH] = tout_q[DEPTH];
      record[REC_WF +: WF_WIDTH]      = wf_q[DEPTH];
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [OUT_W-1:0] out_data;

  setup_fifo #(.W(OUT_W)) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (advance & valid[DEPTH]),
    .push_data ({tag_q[DEPTH].last, tag_q[DEPTH].lanes, record}),
    .full      (fifo_full),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (out_data),
    .busy      (fifo_busy)
  );

  assign record_data  = out_data[RECORD_WIDTH-1:0];
  assign record_lanes = out_data[RECORD_WIDTH +: LANES];
  assign record_last  = out_data[OUT_W-1];

endmodule
