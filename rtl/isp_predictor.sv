// Intra prediction of one strip, 16 samples a beat, with beats leaving from c3 on. The mode, the
// strip geometry and every lane's offsets, phases and weights are decoded into registers before
// the strip starts, and a set-up register stage arranges the main reference (with its extension)
// and the side reference for the mode. Per beat, stage A cuts each lane's window of the main
// reference and its side sample, stage B runs the cubic filter, planar or DC on one multiply-add
// per lane, and stage C adds the PDPC terms that depend on the filtered value (DC skips stage B).

module isp_predictor import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic strip_go,
  input  logic strip_odd,
  input  logic [6:0] strip_mode,
  input  logic strip_split,
  input  logic [329:0] ref_top,
  input  logic [319:0] ref_left,
  output logic beat_read,
  output logic [1:0] beat_index,
  output logic pred_valid,
  output logic [1:0] pred_beat,
  output logic [159:0] pred_sample
);

  // Projection table, entry 16 a + n = min(((n + 1) * invAngle + 256) >> 9, 31) for magnitude index a
  localparam int ANGLE_MAGNITUDE [23] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32,
                                          35, 39, 45, 51, 57, 64};

  typedef logic [4:0] projection_table_t [512];

  function automatic projection_table_t build_projection();
    projection_table_t table_value;
    for (int e = 0; e < 512; e++) begin
      int inverse;
      int reach;
      inverse = (e / 16 == 0 || e / 16 > 22) ? 0 : (2 * 16384 / ANGLE_MAGNITUDE[e / 16] + 1) / 2;
      reach = ((e % 16 + 1) * inverse + 256) >> 9;
      table_value[e] = 5'((reach > 31) ? 31 : reach);
    end
    return table_value;
  endfunction

  localparam projection_table_t PROJECTION = build_projection();

  // Extension reach by input mode, entry 16 mode + m - 1 = min((m * |invAngle| + 256) >> 9, 31) for
  // the negative angles (modes 19 to 49, which no wide-angle mapping touches) and m elsewhere
  typedef logic [4:0] reach_table_t [2048];

  function automatic reach_table_t build_reach();
    reach_table_t table_value;
    for (int e = 0; e < 2048; e++) begin
      int mode;
      int magnitude;
      int inverse;
      int reach;
      mode = e / 16;
      if (mode >= 19 && mode <= 49) begin
        magnitude = -int'(isp_tables_pkg::INTRA_PRED_ANGLE[mode + 14]);
        inverse = (2 * 16384 / magnitude + 1) / 2;
        reach = ((e % 16 + 1) * inverse + 256) >> 9;
        table_value[e] = 5'((reach > 31) ? 31 : reach);
      end else begin
        table_value[e] = 5'(e % 16 + 1);
      end
    end
    return table_value;
  endfunction

  localparam reach_table_t NEGATIVE_REACH = build_reach();

  // Mode table over 3 block shapes by 128 modes, after the wide-angle mapping of the whole block:
  // {floor(log2(3 invAngle - 2)), angle, magnitude index, vertical, pure direction, angular PDPC}
  typedef logic [19:0] mode_table_t [512];

  function automatic mode_table_t build_mode_table();
    mode_table_t table_value;
    for (int e = 0; e < 512; e++) begin
      int shape;
      int mode;
      int mapped;
      int offset;
      logic signed [7:0] angle_value;
      logic vertical_mode;
      logic pure_mode;
      logic pdpc_mode;
      int spread;
      int inverse;
      shape = e / 128;
      mode = e % 128;
      mapped = mode;
      if (mode >= 2 && shape == 1 && mode < 8) mapped = mode + 65;
      if (mode >= 2 && shape == 2 && mode > 60) mapped = mode - 67;
      if (mode < 2 || mode > 66) begin
        offset = 0;
        angle_value = 8'sd0;
        vertical_mode = 1'b1;
      end else begin
        if (mapped >= 34) offset = mapped - 50;
        else if (mapped > 0) offset = 18 - mapped;
        else offset = 16 - mapped;
        angle_value = 8'(isp_tables_pkg::INTRA_PRED_ANGLE[mapped + 14]);
        vertical_mode = mapped >= 34;
      end
      pure_mode = mode >= 2 && mode <= 66 && (mapped == 18 || mapped == 50);
      pdpc_mode = mode >= 2 && mode <= 66 && !pure_mode && (mapped < 18 || mapped > 50);
      spread = 0;
      if (pdpc_mode) begin
        inverse = (2 * 16384 / ((angle_value < 0) ? -int'(angle_value) : int'(angle_value)) + 1) / 2;
        inverse = 3 * inverse - 2;
        while (inverse > 1) begin
          inverse = inverse / 2;
          spread++;
        end
      end
      table_value[e] = {4'(spread), angle_value, 5'((offset < 0) ? -offset : offset), vertical_mode, pure_mode,
                        pdpc_mode};
    end
    return table_value;
  endfunction

  localparam mode_table_t MODE_TABLE = build_mode_table();

  // Filter coefficients by phase: {64 - c1 - c0 - c3 folded as c2 + c3, -c0, -c3}
  typedef logic [14:0] coefficient_table_t [32];

  function automatic coefficient_table_t build_coefficients();
    coefficient_table_t table_value;
    for (int f = 0; f < 32; f++) begin
      int first;
      int second;
      int third;
      first = int'(isp_tables_pkg::FILTER_FC[f][2]) + int'(isp_tables_pkg::FILTER_FC[f][3]);
      second = -int'(isp_tables_pkg::FILTER_FC[f][0]);
      third = -int'(isp_tables_pkg::FILTER_FC[f][3]);
      table_value[f] = {6'(first), 6'(second), 3'(third)};
    end
    return table_value;
  endfunction

  localparam coefficient_table_t COEFFICIENTS = build_coefficients();

  // Reference arrays, top[-1] at index 0
  logic [9:0] top [33];
  logic [9:0] left [32];

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      top[i] = ref_top[10*i +: 10];
    end
    for (int j = 0; j < 32; j++) begin
      left[j] = ref_left[10*j +: 10];
    end
  end

  // Block geometry, stable for a block long before its first strip
  logic [2:0] block_log2_width;
  logic [2:0] block_log2_height;
  logic [2:0] log2_strips;
  logic [1:0] block_shape;

  always_ff @(posedge clk) begin
    block_log2_width <= blk_log2_width;
    block_log2_height <= blk_log2_height;
    log2_strips <= (blk_log2_width + blk_log2_height == 3'd5) ? 3'd1 : 3'd2;
    if (blk_log2_width > blk_log2_height) begin
      block_shape <= 2'd1;
    end else if (blk_log2_height > blk_log2_width) begin
      block_shape <= 2'd2;
    end else begin
      block_shape <= 2'd0;
    end
  end

  // Strip decode from the ports, which hold from two cycles before strip_go

  logic [2:0] log2_strip_width;
  logic [2:0] log2_strip_height;
  logic narrow;
  logic [2:0] log2_pred_width;
  logic [2:0] log2_pred_height;
  logic [19:0] mode_info;
  logic [4:0] angle_index;
  logic mode_vertical;
  logic mode_planar;
  logic mode_dc;
  logic mode_pure;
  logic mode_angular_pdpc;
  logic signed [7:0] mode_angle;

  assign log2_strip_width = strip_split ? block_log2_width - log2_strips : block_log2_width;
  assign log2_strip_height = strip_split ? block_log2_height : block_log2_height - log2_strips;
  assign narrow = log2_strip_width == 3'd1;
  assign log2_pred_width = narrow ? 3'd2 : log2_strip_width;
  assign log2_pred_height = log2_strip_height;

  assign mode_info = MODE_TABLE[{block_shape, strip_mode}];
  assign mode_angle = signed'(mode_info[15:8]);
  assign angle_index = mode_info[7:3];
  assign mode_vertical = mode_info[2];
  assign mode_pure = mode_info[1];
  assign mode_angular_pdpc = mode_info[0];
  assign mode_planar = strip_mode == 7'd0;
  assign mode_dc = strip_mode == 7'd1;

  // PDPC scale from floor(log2(3 * invAngle - 2)) for the angular modes
  logic [1:0] decode_scale;
  logic decode_pdpc;

  always_comb begin
    logic signed [4:0] scale;
    if (mode_angular_pdpc) begin
      scale = signed'(5'(mode_vertical ? log2_pred_height : log2_pred_width)) + 5'sd8 - signed'(5'(mode_info[19:16]));
      if (scale > 5'sd2) begin
        scale = 5'sd2;
      end
    end else begin
      scale = signed'(5'((4'(log2_pred_width) + 4'(log2_pred_height) - 4'd2) >> 2));
    end
    decode_scale = 2'(scale);
    decode_pdpc = log2_pred_height >= 3'd2
                  && (mode_planar || mode_dc || mode_pure || (mode_angular_pdpc && scale >= 5'sd0));
  end

  // Strip configuration registers, valid from one cycle before strip_go
  logic [2:0] config_log2_strip_width;
  logic [2:0] config_log2_rows;
  logic [2:0] config_log2_pred_width;
  logic [2:0] config_log2_pred_height;
  logic [1:0] config_column;
  logic [1:0] config_last_beat;
  logic config_dc;
  logic config_special;
  logic config_vertical;
  logic config_pure;
  logic config_angular_pdpc;
  logic config_pdpc;
  logic [1:0] config_scale;
  logic signed [7:0] config_angle;
  logic [4:0] config_angle_index;
  logic [5:0] config_ref_width;
  logic [5:0] config_ref_height;
  logic [5:0] config_main_length;
  logic [15:0] config_top_mask;
  logic [15:0] config_left_mask;
  logic [3:0] config_extension [17];

  always_ff @(posedge clk) begin
    config_log2_strip_width <= log2_strip_width;
    config_log2_rows <= 3'd4 - log2_strip_width;
    config_log2_pred_width <= log2_pred_width;
    config_log2_pred_height <= log2_pred_height;
    config_column <= (narrow && strip_odd) ? 2'd2 : 2'd0;
    config_last_beat <= 2'((3'd1 << (log2_strip_width + log2_strip_height - 3'd4)) - 3'd1);
    config_dc <= mode_dc;
    config_special <= mode_planar || mode_dc;
    config_vertical <= mode_vertical;
    config_pure <= mode_pure;
    config_angular_pdpc <= mode_angular_pdpc;
    config_pdpc <= decode_pdpc;
    config_scale <= decode_scale;
    config_angle <= mode_angle;
    config_angle_index <= angle_index;
    config_ref_width <= (6'd1 << block_log2_width) + (6'd1 << log2_pred_width);
    config_ref_height <= (6'd1 << block_log2_height) + (6'd1 << log2_pred_height);
    for (int i = 0; i < 16; i++) begin
      config_top_mask[i] <= 5'(i) < (5'd1 << log2_pred_width);
      config_left_mask[i] <= 5'(i) < (5'd1 << log2_pred_height);
    end
  end

  assign config_main_length = config_vertical ? config_ref_width : config_ref_height;

  // Extension sources of the main reference, clamped to the side it is projected from
  always_ff @(posedge clk) begin
    logic [4:0] side_size;
    side_size = (strip_mode >= 7'd34) ? (5'd1 << log2_pred_height) : (5'd1 << log2_pred_width);
    config_extension[0] <= 4'd0;
    for (int m = 1; m <= 16; m++) begin
      logic [4:0] reach;
      reach = NEGATIVE_REACH[{strip_mode, 4'(m - 1)}];
      config_extension[m] <= 4'(((reach > side_size) ? side_size : reach) - 5'd1);
    end
  end

  // PDPC reach of the first columns
  logic [4:0] config_projection [6];

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      config_projection[u] = config_angular_pdpc ? PROJECTION[{config_angle_index, 4'(u)}] : 5'd0;
    end
  end

  // Set-up stage: main reference ref[n], n = -16..26 at index n + 16, and the side reference
  logic [9:0] side_ref [32];
  logic [9:0] main_ref [43];
  logic [9:0] side [32];
  logic [13:0] dc_sum_top;
  logic [13:0] dc_sum_left;
  logic [9:0] bottom_left;
  logic [9:0] top_right;
  logic [9:0] corner;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      side_ref[j] = config_vertical ? left[j] : top[j + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 1; m <= 16; m++) begin
      main_ref[16 - m] <= side_ref[5'(config_extension[m])];
    end
    main_ref[16] <= top[0];
    for (int n = 1; n <= 26; n++) begin
      logic [5:0] reach;
      reach = (6'(n) > config_main_length) ? config_main_length : 6'(n);
      main_ref[16 + n] <= config_vertical ? top[reach] : left[5'(reach - 6'd1)];
    end
    side <= side_ref;
    bottom_left <= left[5'd1 << config_log2_pred_height];
    top_right <= top[6'd1 + (6'd1 << config_log2_pred_width)];
    corner <= top[0];
  end

  // DC sums over the prediction block's own sides
  always_ff @(posedge clk) begin
    logic [13:0] sum_top;
    logic [13:0] sum_left;
    sum_top = '0;
    sum_left = '0;
    for (int i = 0; i < 16; i++) begin
      if (config_top_mask[i]) begin
        sum_top = sum_top + 14'(top[i + 1]);
      end
      if (config_left_mask[i]) begin
        sum_left = sum_left + 14'(left[i]);
      end
    end
    dc_sum_top <= sum_top;
    dc_sum_left <= sum_left;
  end

  // Beat sequencing: the control registers always hold the beat that stage A works on
  logic [1:0] control_beat;
  logic stage_a_valid;
  logic [1:0] next_beat;

  assign stage_a_valid = strip_go || control_beat != 2'd0;
  assign next_beat = (stage_a_valid && control_beat != config_last_beat) ? control_beat + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_beat <= 2'd0;
    end else begin
      control_beat <= next_beat;
    end
  end

  // Lane controls of the next beat. Lanes are in raster order; u runs along the main reference
  // and v across it, so a vertical mode has u = x and a horizontal one u = y.
  logic [4:0] control_window_base;
  logic [4:0] control_side_base;
  logic [3:0] control_offset [16];
  logic [3:0] control_side_offset [16];
  logic [5:0] control_first [16];
  logic signed [6:0] control_second [16];
  logic [2:0] control_third [16];
  logic [2:0] control_shift_side [16];
  logic [2:0] control_shift_top [16];

  // PDPC weight as the shift of 32, with 6 standing for a weight of 0
  function automatic logic [2:0] weight_shift(logic [4:0] position, logic [1:0] scale, logic enable);
    logic [5:0] shift;
    shift = 6'({position, 1'b0}) >> scale;
    return (!enable || shift > 6'd5) ? 3'd6 : 3'(shift);
  endfunction

  always_ff @(posedge clk) begin
    logic [4:0] beat_row;
    logic [4:0] base_u;
    logic [4:0] base_v;
    logic signed [12:0] base_product;
    logic signed [6:0] base_index;
    logic [4:0] strip_width_mask;
    logic [4:0] side_base;
    beat_row = 5'(next_beat) << config_log2_rows;
    strip_width_mask = (5'd1 << config_log2_strip_width) - 5'd1;

    // Smallest tap index of the beat, from its first or last line
    if (config_vertical) begin
      base_u = 5'(config_column);
      base_v = beat_row + ((config_angle < 8'sd0) ? (5'd1 << config_log2_rows) - 5'd1 : 5'd0);
    end else begin
      base_u = beat_row;
      base_v = 5'(config_column) + ((config_angle < 8'sd0) ? strip_width_mask : 5'd0);
    end
    base_product = signed'(13'(base_v) + 13'd1) * 13'(config_angle);
    base_index = signed'(7'(base_u)) + 7'(base_product >>> 5);
    control_window_base <= 5'(base_index + 7'sd16);

    // Smallest side index, from the first line and the first column that PDPC reaches
    if (config_vertical) begin
      side_base = beat_row + config_projection[3'(config_column)];
    end else begin
      side_base = 5'(config_column) + config_projection[(beat_row > 5'd5) ? 3'd5 : 3'(beat_row)];
    end
    control_side_base <= side_base;

    for (int j = 0; j < 16; j++) begin
      logic [4:0] x;
      logic [4:0] y;
      logic [4:0] u;
      logic [4:0] v;
      logic signed [12:0] product;
      logic signed [6:0] index;
      logic [4:0] phase;
      logic [4:0] side_index;
      x = (5'(j) & strip_width_mask) + 5'(config_column);
      y = beat_row + (5'(j) >> config_log2_strip_width);
      u = config_vertical ? x : y;
      v = config_vertical ? y : x;
      product = signed'(13'(v) + 13'd1) * 13'(config_angle);
      index = signed'(7'(u)) + 7'(product >>> 5);
      phase = product[4:0];
      control_offset[j] <= 4'(index - base_index);
      side_index = v + ((config_angular_pdpc && u < 5'd6) ? config_projection[3'(u)] : 5'd0);
      control_side_offset[j] <= 4'(side_index - side_base);
      control_shift_side[j] <= weight_shift(u, config_scale, config_pdpc && !config_pure);
      control_shift_top[j] <= weight_shift(v, config_scale, config_pdpc && config_special);
      if (config_special) begin
        control_first[j] <= 6'((7'(v) + 7'd1) << (3'd5 - config_log2_pred_height));
        control_second[j] <= 7'((7'(u) + 7'd1) << (3'd5 - config_log2_pred_width));
        control_third[j] <= 3'd0;
      end else if (config_pure) begin
        // w (L - corner) enters as -w (corner - L)
        control_first[j] <= 6'd0;
        control_second[j] <= (config_pdpc && weight_shift(u, config_scale, 1'b1) != 3'd6)
                             ? -signed'(7'(7'd32 >> weight_shift(u, config_scale, 1'b1))) : 7'sd0;
        control_third[j] <= 3'd0;
      end else begin
        control_first[j] <= COEFFICIENTS[phase][14:9];
        control_second[j] <= signed'({1'b0, COEFFICIENTS[phase][8:3]});
        control_third[j] <= COEFFICIENTS[phase][2:0];
      end
    end
  end

  // Stage A: beat window of the main reference and its differences
  logic [9:0] window [19];
  logic signed [10:0] difference [18];
  logic [9:0] side_window [16];
  logic [9:0] dc_value;

  // DC value from the set-up sums
  always_comb begin
    logic [14:0] total;
    if (config_log2_pred_width == config_log2_pred_height) begin
      total = 15'(dc_sum_top) + 15'(dc_sum_left) + (15'd1 << config_log2_pred_width);
      dc_value = 10'(total >> (config_log2_pred_width + 3'd1));
    end else if (config_log2_pred_width > config_log2_pred_height) begin
      total = 15'(dc_sum_top) + (15'd1 << (config_log2_pred_width - 3'd1));
      dc_value = 10'(total >> config_log2_pred_width);
    end else begin
      total = 15'(dc_sum_left) + (15'd1 << (config_log2_pred_height - 3'd1));
      dc_value = 10'(total >> config_log2_pred_height);
    end
  end

  always_comb begin
    logic [9:0] stage [6][43];
    stage[0] = main_ref;
    for (int b = 4; b >= 0; b--) begin
      for (int e = 0; e < 43; e++) begin
        if (control_window_base[b] && e + (1 << b) < 43) begin
          stage[5-b][e] = stage[4-b][e + (1 << b)];
        end else begin
          stage[5-b][e] = stage[4-b][e];
        end
      end
    end
    for (int k = 0; k < 19; k++) begin
      window[k] = stage[5][k];
    end
  end

  // Planar puts the bottom-left sample in place of the next tap
  always_comb begin
    for (int k = 0; k < 18; k++) begin
      difference[k] = signed'({1'b0, config_special ? bottom_left : window[k + 1]})
                      - signed'({1'b0, window[k]});
    end
  end

  always_comb begin
    logic [9:0] stage [6][32];
    stage[0] = side;
    for (int b = 4; b >= 0; b--) begin
      for (int e = 0; e < 32; e++) begin
        if (control_side_base[b] && e + (1 << b) < 32) begin
          stage[5-b][e] = stage[4-b][e + (1 << b)];
        end else begin
          stage[5-b][e] = stage[4-b][e];
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      side_window[k] = stage[5][k];
    end
  end

  // Stage A: lane taps as the centre sample and three differences, and the side sample
  logic [9:0] lane_centre [16];
  logic signed [10:0] lane_before [16];
  logic signed [10:0] lane_middle [16];
  logic signed [10:0] lane_after [16];
  logic [9:0] lane_side [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [20:0] stage [5][18];
      logic [9:0] side_stage [5][16];
      for (int k = 0; k < 18; k++) begin
        stage[0][k] = {window[k + 1], difference[k]};
      end
      for (int b = 3; b >= 0; b--) begin
        for (int k = 0; k < 18; k++) begin
          if (control_offset[j][b] && k + (1 << b) < 18) begin
            stage[4-b][k] = stage[3-b][k + (1 << b)];
          end else begin
            stage[4-b][k] = stage[3-b][k];
          end
        end
      end
      lane_centre[j] = stage[4][0][20:11];
      lane_before[j] = signed'(stage[4][0][10:0]);
      lane_middle[j] = signed'(stage[4][1][10:0]);
      lane_after[j] = signed'(stage[4][2][10:0]);

      side_stage[0] = side_window;
      for (int b = 3; b >= 0; b--) begin
        for (int k = 0; k < 16; k++) begin
          if (control_side_offset[j][b] && k + (1 << b) < 16) begin
            side_stage[4-b][k] = side_stage[3-b][k + (1 << b)];
          end else begin
            side_stage[4-b][k] = side_stage[3-b][k];
          end
        end
      end
      lane_side[j] = side_stage[4][0];
    end
  end

  // Stage A registers
  logic stage_b_valid;
  logic [1:0] stage_b_beat;
  logic [9:0] b_dc_value;
  logic [9:0] b_centre [16];
  logic b_use_side [16];
  logic signed [10:0] b_first [16];
  logic signed [10:0] b_second [16];
  logic signed [10:0] b_third [16];
  logic [9:0] b_side [16];
  logic [5:0] b_coefficient_first [16];
  logic signed [6:0] b_coefficient_second [16];
  logic [2:0] b_coefficient_third [16];
  logic [2:0] b_shift_side [16];
  logic [2:0] b_shift_top [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_b_valid <= 1'b0;
    end else begin
      stage_b_valid <= stage_a_valid;
    end
  end

  // Data registers load every cycle; the valid flags say which contents count.
  always_ff @(posedge clk) begin
    stage_b_beat <= control_beat;
    b_dc_value <= dc_value;
    for (int j = 0; j < 16; j++) begin
      b_centre[j] <= lane_centre[j];
      b_use_side[j] <= config_special;
      b_first[j] <= lane_middle[j];
      if (config_special || config_pure) begin
        b_second[j] <= signed'({1'b0, config_pure ? corner : top_right}) - signed'({1'b0, lane_side[j]});
      end else begin
        b_second[j] <= lane_before[j];
      end
      b_third[j] <= lane_after[j];
      b_side[j] <= lane_side[j];
      b_coefficient_first[j] <= control_first[j];
      b_coefficient_second[j] <= control_second[j];
      b_coefficient_third[j] <= control_third[j];
      b_shift_side[j] <= control_shift_side[j];
      b_shift_top[j] <= control_shift_top[j];
    end
  end

  // Stage B: 64 r1 + a (r2 - r1) + b (r1 - r0) - c (r3 - r2) for the filter, 64 r1 - w (corner - L)
  // for the pure directions, and 32 T + 32 L + p (BL - T) + q (TR - L) for planar; DC takes its value
  // as it is
  logic [9:0] filtered [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [18:0] sum;
      sum = signed'(19'({b_centre[j], 5'd0})) + signed'(19'({b_use_side[j] ? b_side[j] : b_centre[j], 5'd0}))
            + 19'sd32
            + signed'(19'({1'b0, b_coefficient_first[j]})) * 19'(b_first[j])
            + 19'(b_coefficient_second[j]) * 19'(b_second[j])
            - signed'(19'({1'b0, b_coefficient_third[j]})) * 19'(b_third[j]);
      sum = sum >>> 6;
      if (config_dc) begin
        filtered[j] = b_dc_value;
      end else if (sum < 19'sd0) begin
        filtered[j] = 10'd0;
      end else if (sum > 19'sd1023) begin
        filtered[j] = 10'd1023;
      end else begin
        filtered[j] = 10'(sum);
      end
    end
  end

  // Stage B registers
  logic stage_c_valid;
  logic [1:0] stage_c_beat;
  logic [9:0] c_filtered [16];
  logic [9:0] c_side [16];
  logic [9:0] c_top [16];
  logic [2:0] c_shift_side [16];
  logic [2:0] c_shift_top [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_c_valid <= 1'b0;
    end else begin
      stage_c_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_c_beat <= stage_b_beat;
    c_filtered <= filtered;
    c_side <= b_side;
    c_top <= b_centre;
    c_shift_side <= b_shift_side;
    c_shift_top <= b_shift_top;
  end

  // Stage C: 64 p + wL (L - p) + wT (T - p) + 32, shifted down. The weights sum to at most 64, so
  // the result lies between the filtered sample and the references and needs no clip.
  logic [9:0] refined [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [10:0] side_difference;
      logic signed [10:0] top_difference;
      logic signed [17:0] side_weighted;
      logic signed [17:0] top_weighted;
      logic signed [17:0] sum;
      side_difference = signed'({1'b0, c_side[j]}) - signed'({1'b0, c_filtered[j]});
      top_difference = signed'({1'b0, c_top[j]}) - signed'({1'b0, c_filtered[j]});
      side_weighted = (c_shift_side[j] == 3'd6) ? 18'sd0 : 18'(side_difference) <<< (3'd5 - c_shift_side[j]);
      top_weighted = (c_shift_top[j] == 3'd6) ? 18'sd0 : 18'(top_difference) <<< (3'd5 - c_shift_top[j]);
      sum = signed'({2'b0, c_filtered[j], 6'd32}) + side_weighted + top_weighted;
      refined[j] = sum[15:6];
    end
  end

  // Output
  assign beat_read = stage_c_valid;
  assign beat_index = stage_c_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= stage_c_valid;
    end
  end

  always_ff @(posedge clk) begin
    pred_beat <= stage_c_beat;
    for (int j = 0; j < 16; j++) begin
      pred_sample[10*j +: 10] <= refined[j];
    end
  end

endmodule
