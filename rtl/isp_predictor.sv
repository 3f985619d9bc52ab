// Intra prediction of one strip, 16 samples a beat, with the first beat leaving in c4. The mode and
// strip geometry are decoded in c-2, when the references are registered too; in c-1 a set-up stage
// arranges the main reference, paired with its differences, and the side reference, and the lane
// controls of the first beat are prepared. Per beat, stage A picks each lane's taps, stage B1 reduces
// the filter or planar sum to three rows, B2 adds and clips them, and C applies PDPC.

module isp_predictor import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic strip_go,
  input  logic strip_odd,
  input  logic [6:0] strip_mode,
  input  logic strip_split,
  input  logic [329:0] ref_main,
  input  logic [319:0] ref_side,
  output logic beat_read,
  output logic [1:0] beat_index,
  output logic pred_valid,
  output logic [1:0] pred_beat,
  output logic [159:0] pred_sample
);

  // Extension reach by input mode less one, entry 16 mode + m - 1 = min((m * |invAngle| + 256) >> 9, 16)
  // - 1 for the negative angles (modes 19 to 49, which no wide-angle mapping touches) and m - 1 elsewhere
  typedef logic [3:0] reach_table_t [2048];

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
        table_value[e] = 4'(((reach > 16) ? 16 : reach) - 1);
      end else begin
        table_value[e] = 4'(e % 16);
      end
    end
    return table_value;
  endfunction

  localparam reach_table_t NEGATIVE_REACH = build_reach();

  // Mode table over 3 block shapes by 128 modes, after the wide-angle mapping of the whole block:
  // {3 angle modulo 1024, angle, PDPC reach min(((n + 1) invAngle + 256) >> 9, 31) of lines n = 5 down
  // to 0, vertical, pure direction, angular PDPC}
  typedef logic [50:0] mode_table_t [512];

  function automatic mode_table_t build_mode_table();
    mode_table_t table_value;
    for (int e = 0; e < 512; e++) begin
      int shape;
      int mode;
      int mapped;
      int inverse;
      logic signed [7:0] angle_value;
      logic vertical_mode;
      logic pure_mode;
      logic pdpc_mode;
      logic [29:0] reaches;
      shape = e / 128;
      mode = e % 128;
      mapped = mode;
      if (mode >= 2 && shape == 1 && mode < 8) mapped = mode + 65;
      if (mode >= 2 && shape == 2 && mode > 60) mapped = mode - 67;
      if (mode < 2 || mode > 66) begin
        angle_value = 8'sd0;
        vertical_mode = 1'b1;
      end else begin
        angle_value = 8'(isp_tables_pkg::INTRA_PRED_ANGLE[mapped + 14]);
        vertical_mode = mapped >= 34;
      end
      pure_mode = mode >= 2 && mode <= 66 && (mapped == 18 || mapped == 50);
      pdpc_mode = mode >= 2 && mode <= 66 && !pure_mode && (mapped < 18 || mapped > 50);
      reaches = '0;
      if (pdpc_mode) begin
        inverse = (2 * 16384 / ((angle_value < 0) ? -int'(angle_value) : int'(angle_value)) + 1) / 2;
        for (int n = 0; n < 6; n++) begin
          int reach;
          reach = ((n + 1) * inverse + 256) >> 9;
          reaches[5*n +: 5] = 5'((reach > 31) ? 31 : reach);
        end
      end
      table_value[e] = {10'(3 * int'(angle_value)), angle_value, reaches, vertical_mode, pure_mode, pdpc_mode};
    end
    return table_value;
  endfunction

  localparam mode_table_t MODE_TABLE = build_mode_table();

  // floor(log2(3 invAngle - 2)) by angle magnitude, for the PDPC scale of the angular modes
  typedef logic [3:0] spread_table_t [128];

  function automatic spread_table_t build_spread();
    spread_table_t table_value;
    for (int magnitude = 0; magnitude < 128; magnitude++) begin
      int inverse;
      int spread;
      spread = 0;
      if (magnitude > 0) begin
        inverse = 3 * ((2 * 16384 / magnitude + 1) / 2) - 2;
        while (inverse > 1) begin
          inverse = inverse / 2;
          spread++;
        end
      end
      table_value[magnitude] = 4'(spread);
    end
    return table_value;
  endfunction

  localparam spread_table_t SPREAD = build_spread();

  // Filter coefficients by phase: {c2 - c0, the sum of the next three; c2 + c3, which folds in
  // 64 - c1 - c0 - c3; -c0; -c3}
  typedef logic [21:0] coefficient_table_t [32];

  function automatic coefficient_table_t build_coefficients();
    coefficient_table_t table_value;
    for (int f = 0; f < 32; f++) begin
      int first;
      int second;
      int third;
      first = int'(isp_tables_pkg::FILTER_FC[f][2]) + int'(isp_tables_pkg::FILTER_FC[f][3]);
      second = -int'(isp_tables_pkg::FILTER_FC[f][0]);
      third = -int'(isp_tables_pkg::FILTER_FC[f][3]);
      table_value[f] = {7'(first + second + third), 6'(first), 6'(second), 3'(third)};
    end
    return table_value;
  endfunction

  localparam coefficient_table_t COEFFICIENTS = build_coefficients();

  // Direction after the wide-angle mapping, decoded straight from the ports
  function automatic logic mode_is_vertical(logic [6:0] mode, logic [1:0] shape);
    if (mode < 7'd2) begin
      return 1'b1;
    end else if (shape == 2'd1 && mode < 7'd8) begin
      return 1'b1;
    end else if (shape == 2'd2 && mode > 7'd60) begin
      return 1'b0;
    end else begin
      return mode >= 7'd34;
    end
  endfunction

  // Line and place of lane j within a beat, for the strip width
  function automatic logic [3:0] lane_line(int j, logic [2:0] log2_width);
    case (log2_width)
      3'd1: return 4'(j / 2);
      3'd2: return 4'(j / 4);
      3'd3: return 4'(j / 8);
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] lane_place(int j, logic [2:0] log2_width);
    case (log2_width)
      3'd1: return 4'(j % 2);
      3'd2: return 4'(j % 4);
      3'd3: return 4'(j % 8);
      default: return 4'(j);
    endcase
  endfunction

  // (t + 1) * angle modulo 1024, as one sum of shifted copies of the angle and of three times the angle
  function automatic logic [9:0] line_product(int factor, logic [9:0] angle, logic [9:0] triple);
    case (factor)
      1: return angle;
      2: return angle << 1;
      3: return triple;
      4: return angle << 2;
      5: return (angle << 2) + angle;
      6: return triple << 1;
      7: return (angle << 2) + triple;
      8: return angle << 3;
      9: return (angle << 3) + angle;
      10: return (angle << 3) + (angle << 1);
      11: return (angle << 3) + triple;
      12: return triple << 2;
      13: return (angle << 4) - triple;
      14: return (angle << 4) - (angle << 1);
      15: return (angle << 4) - angle;
      default: return angle << 4;
    endcase
  endfunction

  // PDPC weight as the shift of 32, with 6 standing for a weight of 0
  function automatic logic [2:0] weight_shift(logic [4:0] position, logic [1:0] scale, logic enable);
    logic [5:0] shift;
    shift = 6'({position, 1'b0}) >> scale;
    return (!enable || shift > 6'd5) ? 3'd6 : 3'(shift);
  endfunction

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

  // Strip decode from the ports, which hold from c-2
  logic [2:0] log2_strip_width;
  logic [2:0] log2_strip_height;
  logic narrow;
  logic [2:0] log2_pred_width;
  logic [2:0] log2_pred_height;
  logic [1:0] column;
  logic [50:0] mode_info;

  assign log2_strip_width = strip_split ? block_log2_width - log2_strips : block_log2_width;
  assign log2_strip_height = strip_split ? block_log2_height : block_log2_height - log2_strips;
  assign narrow = log2_strip_width == 3'd1;
  assign log2_pred_width = narrow ? 3'd2 : log2_strip_width;
  assign log2_pred_height = log2_strip_height;
  assign column = (narrow && strip_odd) ? 2'd2 : 2'd0;
  assign mode_info = MODE_TABLE[{block_shape, strip_mode}];

  // Strip configuration, valid from c-1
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
  logic signed [7:0] config_angle;
  logic [9:0] config_angle_triple;
  logic [4:0] config_projection [6];
  logic [3:0] config_base_line;
  logic [3:0] config_base_column;
  logic [15:0] config_top_mask;
  logic [15:0] config_left_mask;
  logic [4:0] config_dc_round;
  logic [2:0] config_dc_shift;

  always_ff @(posedge clk) begin
    config_log2_strip_width <= log2_strip_width;
    config_log2_rows <= 3'd4 - log2_strip_width;
    config_log2_pred_width <= log2_pred_width;
    config_log2_pred_height <= log2_pred_height;
    config_column <= column;
    config_last_beat <= 2'((3'd1 << (log2_strip_width + log2_strip_height - 3'd4)) - 3'd1);
    config_dc <= strip_mode == 7'd1;
    config_special <= strip_mode < 7'd2;
    config_vertical <= mode_info[2];
    config_pure <= mode_info[1];
    config_angular_pdpc <= mode_info[0];
    config_angle <= signed'(mode_info[40:33]);
    config_angle_triple <= mode_info[50:41];
    for (int n = 0; n < 6; n++) begin
      config_projection[n] <= mode_info[3 + 5*n +: 5];
    end

    // Line and column of a beat's smallest tap: its last ones for a negative angle (modes 19 to 49)
    if (strip_mode >= 7'd19 && strip_mode <= 7'd49) begin
      config_base_line <= 4'((5'd1 << (3'd4 - log2_strip_width)) - 5'd1);
      config_base_column <= 4'((5'd1 << log2_strip_width) - 5'd1) + 4'(column);
    end else begin
      config_base_line <= 4'd0;
      config_base_column <= 4'(column);
    end

    // DC takes the longer side only, or both of a square
    for (int i = 0; i < 16; i++) begin
      config_top_mask[i] <= 5'(i) < (5'd1 << log2_pred_width) && log2_pred_width >= log2_pred_height;
      config_left_mask[i] <= 5'(i) < (5'd1 << log2_pred_height) && log2_pred_height >= log2_pred_width;
    end
    if (log2_pred_width == log2_pred_height) begin
      config_dc_round <= 5'd1 << log2_pred_width;
      config_dc_shift <= log2_pred_width + 3'd1;
    end else if (log2_pred_width > log2_pred_height) begin
      config_dc_round <= 5'd1 << (log2_pred_width - 3'd1);
      config_dc_shift <= log2_pred_width;
    end else begin
      config_dc_round <= 5'd1 << (log2_pred_height - 3'd1);
      config_dc_shift <= log2_pred_height;
    end
  end

  // Extension sources of the main reference, clamped to the side it is projected from
  logic [3:0] config_extension [17];

  always_ff @(posedge clk) begin
    logic [2:0] log2_side;
    log2_side = (strip_mode >= 7'd34) ? log2_pred_height : log2_pred_width;
    config_extension[0] <= 4'd0;
    for (int m = 1; m <= 16; m++) begin
      logic [3:0] reach;
      reach = NEGATIVE_REACH[{strip_mode, 4'(m - 1)}];
      config_extension[m] <= ((reach >> log2_side) != 4'd0) ? 4'((5'd1 << log2_side) - 5'd1) : reach;
    end
  end

  // The main reference ends at refW or refH, and the two entries past its end repeat its last one
  logic config_clamp_one [27];
  logic config_clamp_two [27];

  always_ff @(posedge clk) begin
    logic [5:0] main_length;
    if (mode_is_vertical(strip_mode, block_shape)) begin
      main_length = (6'd1 << block_log2_width) + (6'd1 << log2_pred_width);
    end else begin
      main_length = (6'd1 << block_log2_height) + (6'd1 << log2_pred_height);
    end
    for (int n = 0; n <= 26; n++) begin
      config_clamp_one[n] <= 6'(n) == main_length + 6'd1;
      config_clamp_two[n] <= 6'(n) > main_length + 6'd1;
    end
  end

  // References as the mode reads them: the main array along its direction with the corner at index 0,
  // and the side array across it. The samples that planar and the pure directions take from fixed
  // places are picked out here too.
  logic [9:0] reference_main [33];
  logic [9:0] reference_side [32];
  logic [9:0] top_right;
  logic [9:0] bottom_left;
  logic [9:0] side_constant;

  always_ff @(posedge clk) begin
    logic [9:0] main_input [33];
    logic [9:0] side_input [32];
    logic [9:0] top_right_input;
    for (int n = 0; n < 33; n++) begin
      main_input[n] = ref_main[10*n +: 10];
    end
    for (int j = 0; j < 32; j++) begin
      side_input[j] = ref_side[10*j +: 10];
    end
    case (log2_pred_width)
      3'd2: top_right_input = main_input[5];
      3'd3: top_right_input = main_input[9];
      default: top_right_input = main_input[17];
    endcase
    reference_main <= main_input;
    reference_side <= side_input;
    top_right <= top_right_input;
    bottom_left <= side_input[5'd1 << log2_pred_height];
    side_constant <= (strip_mode == 7'd18 || strip_mode == 7'd50) ? main_input[0] : top_right_input;
  end

  // PDPC scale, from floor(log2(3 invAngle - 2)) for the angular modes, valid from c0
  logic config_pdpc;
  logic [1:0] config_scale;

  always_ff @(posedge clk) begin
    logic signed [4:0] scale;
    logic [7:0] magnitude;
    magnitude = (config_angle < 8'sd0) ? 8'(-config_angle) : 8'(config_angle);
    if (config_angular_pdpc) begin
      scale = signed'(5'(config_vertical ? config_log2_pred_height : config_log2_pred_width)) + 5'sd8
              - signed'(5'(SPREAD[magnitude[6:0]]));
      if (scale > 5'sd2) begin
        scale = 5'sd2;
      end
    end else begin
      scale = signed'(5'((4'(config_log2_pred_width) + 4'(config_log2_pred_height) - 4'd2) >> 2));
    end
    config_scale <= 2'(scale);
    config_pdpc <= config_log2_pred_height >= 3'd2
                   && (config_special || config_pure || (config_angular_pdpc && scale >= 5'sd0));
  end

  // Set-up stage: main reference ref[n], n = -16..26 at index n + 16
  logic [9:0] main_next [43];

  always_comb begin
    for (int m = 1; m <= 16; m++) begin
      main_next[16 - m] = reference_side[5'(config_extension[m])];
    end
    main_next[16] = reference_main[0];
    main_next[17] = reference_main[1];
    for (int n = 2; n <= 26; n++) begin
      if (config_clamp_two[n]) begin
        main_next[16 + n] = reference_main[n - 2];
      end else if (config_clamp_one[n]) begin
        main_next[16 + n] = reference_main[n - 1];
      end else begin
        main_next[16 + n] = reference_main[n];
      end
    end
  end

  // Each main sample is paired with its difference to the one before; planar pairs it with its
  // distance to the bottom-left sample instead. The side reference is kept as its distance from a
  // constant (the corner for the pure directions, the top-right sample otherwise). The constant of
  // the sums in stage B1 holds the rounding, 1024 for the bias row and, for planar, 32 (TR - BL).
  logic [20:0] main_pair [42];
  logic signed [10:0] side_distance [32];
  logic [18:0] base_constant;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 42; e++) begin
      main_pair[e][20:11] <= main_next[e + 1];
      main_pair[e][10:0] <= signed'({1'b0, config_special ? bottom_left : main_next[e + 1]})
                            - signed'({1'b0, main_next[e]});
    end
    for (int j = 0; j < 32; j++) begin
      side_distance[j] <= signed'({1'b0, reference_side[j]}) - signed'({1'b0, side_constant});
    end
    if (config_special) begin
      base_constant <= 19'd1056 + 19'(({9'd0, top_right} - {9'd0, bottom_left}) << 5);
    end else begin
      base_constant <= 19'd1056;
    end
  end

  // DC sums in quarters in c-1, per side in c0, and the rounded total shifted down in c1, ready for
  // stage B2 of the first beat
  logic [11:0] dc_part_top [4];
  logic [11:0] dc_part_left [4];
  logic [13:0] dc_sum_top;
  logic [13:0] dc_sum_left;
  logic [9:0] dc_value;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [11:0] sum_top;
      logic [11:0] sum_left;
      sum_top = '0;
      sum_left = '0;
      for (int i = 4 * q; i < 4 * q + 4; i++) begin
        if (config_top_mask[i]) begin
          sum_top = sum_top + 12'(reference_main[i + 1]);
        end
        if (config_left_mask[i]) begin
          sum_left = sum_left + 12'(reference_side[i]);
        end
      end
      dc_part_top[q] <= sum_top;
      dc_part_left[q] <= sum_left;
    end
  end

  always_ff @(posedge clk) begin
    dc_sum_top <= 14'(dc_part_top[0]) + 14'(dc_part_top[1]) + 14'(dc_part_top[2]) + 14'(dc_part_top[3]);
    dc_sum_left <= 14'(dc_part_left[0]) + 14'(dc_part_left[1]) + 14'(dc_part_left[2]) + 14'(dc_part_left[3])
                   + 14'(config_dc_round);
  end

  always_ff @(posedge clk) begin
    logic [14:0] total;
    total = 15'(dc_sum_top) + 15'(dc_sum_left);
    dc_value <= 10'(total >> config_dc_shift);
  end

  // Beat sequencing: the control registers hold the beat that stage A works on. Every control is
  // prepared for both possible next beats, so strip_go only chooses between them at the end.
  logic [1:0] control_beat;
  logic stage_a_valid;
  logic advance;

  assign stage_a_valid = strip_go || control_beat != 2'd0;
  assign advance = stage_a_valid && control_beat != config_last_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      control_beat <= 2'd0;
    end else if (advance) begin
      control_beat <= control_beat + 2'd1;
    end else begin
      control_beat <= 2'd0;
    end
  end

  // Per line t: (t + 1) * angle, whose bits [9:5] are the line's shift modulo 32 and bits [4:0] its
  // phase, and the PDPC reach of the line on the side reference. Lines move with the beat: a vertical
  // mode takes its shift and phase from the line (row) and a horizontal one its side reach. Columns
  // stay put for every beat and give the other.
  logic [9:0] line_entry [16];
  logic [9:0] column_entry [16];

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      logic [9:0] product;
      logic [9:0] reach;
      product = line_product(t + 1, 10'(config_angle), config_angle_triple);
      reach = (t < 6) ? 10'(config_projection[t]) : 10'd0;
      line_entry[t] = config_vertical ? product : reach;
      column_entry[t] = config_vertical ? reach : product;
    end
  end

  // Line table aligned to the next beat's first row, and that row. The table and the row that follow
  // the current beat are kept ready, so that advancing only chooses.
  logic [9:0] line_ahead [16];
  logic [9:0] line_next [16];
  logic [4:0] control_row;
  logic [4:0] row_ahead;
  logic [4:0] row_next;
  logic [4:0] rows_per_beat;

  assign rows_per_beat = 5'd1 << config_log2_rows;
  assign row_next = advance ? row_ahead : 5'd0;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      line_next[t] = advance ? line_ahead[t] : line_entry[t];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 16; t++) begin
      case (config_log2_rows)
        3'd0: line_ahead[t] <= line_next[(t + 1) % 16];
        3'd1: line_ahead[t] <= line_next[(t + 2) % 16];
        3'd2: line_ahead[t] <= line_next[(t + 4) % 16];
        default: line_ahead[t] <= line_next[(t + 8) % 16];
      endcase
    end
    control_row <= row_next;
    row_ahead <= row_next + rows_per_beat;
  end

  // Lane controls of the next beat: where each lane's taps and side sample lie from the beat's
  // smallest index. Lanes are in raster order; u runs along the main reference and v across it, so a
  // vertical mode has u = x and a horizontal one u = y.
  logic [4:0] control_window_base;
  logic [4:0] control_side_base;
  logic [3:0] control_offset [16];
  logic [3:0] control_side_offset [16];
  logic [4:0] control_phase [16];

  always_ff @(posedge clk) begin
    logic [4:0] base_shift;
    logic [4:0] side_reach;

    // Smallest tap index of the beat, from its first or last line
    if (config_vertical) begin
      base_shift = line_next[config_base_line][9:5];
      control_window_base <= 5'(config_column) + base_shift + 5'd16;
    end else begin
      base_shift = column_entry[config_base_column][9:5];
      control_window_base <= row_next + base_shift + 5'd16;
    end

    // Smallest side index, from the first line and the first column that PDPC reaches
    if (config_vertical) begin
      side_reach = config_projection[3'(config_column)];
      control_side_base <= row_next + side_reach;
    end else begin
      if (!advance) begin
        side_reach = config_projection[0];
      end else if (row_ahead > 5'd5) begin
        side_reach = config_projection[5];
      end else begin
        side_reach = config_projection[3'(row_ahead)];
      end
      control_side_base <= 5'(config_column) + side_reach;
    end

    for (int j = 0; j < 16; j++) begin
      logic [3:0] place;
      logic [3:0] line;
      logic [9:0] line_value;
      logic [9:0] column_value;
      place = lane_place(j, config_log2_strip_width);
      line = lane_line(j, config_log2_strip_width);
      line_value = line_next[line];
      column_value = column_entry[place + 4'(config_column)];
      if (config_vertical) begin
        control_offset[j] <= place + line_value[8:5] - base_shift[3:0];
        control_phase[j] <= line_value[4:0];
        control_side_offset[j] <= line + column_value[3:0] - side_reach[3:0];
      end else begin
        control_offset[j] <= line + column_value[8:5] - base_shift[3:0];
        control_phase[j] <= column_value[4:0];
        control_side_offset[j] <= place + line_value[3:0] - side_reach[3:0];
      end
    end
  end

  // Lane positions within the strip, and the planar terms across the columns, valid from c0
  logic [4:0] lane_x [16];
  logic [4:0] lane_row [16];
  logic [4:0] lane_row_next [16];
  logic [6:0] lane_planar_total [16];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      logic [4:0] x;
      x = 5'(lane_place(j, config_log2_strip_width)) + 5'(config_column);
      lane_x[j] <= x;
      lane_row[j] <= 5'(lane_line(j, config_log2_strip_width));
      lane_row_next[j] <= 5'(lane_line(j, config_log2_strip_width)) + 5'd1;
      lane_planar_total[j] <= 7'd64 - 7'((7'(x) + 7'd1) << (3'd5 - config_log2_pred_width));
    end
  end

  // Weights of the beat in stage A, from its phases and sample positions, and the bias row of its
  // sums (see stage B1)
  logic [6:0] weight_first [16];
  logic [5:0] weight_second [16];
  logic [2:0] weight_third [16];
  logic [18:0] weight_bias [16];
  logic [15:0] weight_use_side;
  logic [2:0] weight_shift_side [16];
  logic [2:0] weight_shift_top [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [4:0] x;
      logic [4:0] y;
      logic [4:0] y_next;
      logic [4:0] u;
      logic [4:0] v;
      logic [6:0] planar_first;
      logic [6:0] total;
      x = lane_x[j];
      y = control_row + lane_row[j];
      y_next = control_row + lane_row_next[j];
      u = config_vertical ? x : y;
      v = config_vertical ? y : x;
      planar_first = 7'(7'(y_next) << (3'd5 - config_log2_pred_height));
      weight_shift_side[j] = weight_shift(u, config_scale, config_pdpc && !config_pure);
      weight_shift_top[j] = weight_shift(v, config_scale, config_pdpc && config_special);
      if (config_special) begin
        weight_first[j] = planar_first + 7'd32;
        weight_second[j] = 6'(lane_planar_total[j] - 7'd32);
        weight_third[j] = 3'd0;
        total = planar_first + lane_planar_total[j];
      end else if (config_pure) begin
        weight_first[j] = 7'd0;
        weight_second[j] = (config_pdpc && weight_shift(u, config_scale, 1'b1) != 3'd6)
                           ? 6'(6'd32 >> weight_shift(u, config_scale, 1'b1)) : 6'd0;
        weight_third[j] = 3'd0;
        total = 7'(weight_second[j]);
      end else begin
        weight_first[j] = 7'(COEFFICIENTS[control_phase[j]][14:9]);
        weight_second[j] = COEFFICIENTS[control_phase[j]][8:3];
        weight_third[j] = COEFFICIENTS[control_phase[j]][2:0];
        total = COEFFICIENTS[control_phase[j]][21:15];
      end
      weight_bias[j] = {~{2'b00, total}, 7'd0, weight_third[j]};
      // A lane takes its side distance as the second operand only where that weight is non-zero,
      // so every lane has its own select.
      weight_use_side[j] = (config_special || config_pure) && weight_second[j] != 6'd0;
    end
  end

  // Stage A: beat window of the main reference pairs and of the side distances
  logic [20:0] window [18];
  logic signed [10:0] side_window [16];

  always_comb begin
    logic [20:0] stage [6][42];
    stage[0] = main_pair;
    for (int b = 4; b >= 0; b--) begin
      for (int e = 0; e < 42; e++) begin
        if (control_window_base[b] && e + (1 << b) < 42) begin
          stage[5-b][e] = stage[4-b][e + (1 << b)];
        end else begin
          stage[5-b][e] = stage[4-b][e];
        end
      end
    end
    for (int k = 0; k < 18; k++) begin
      window[k] = stage[5][k];
    end
  end

  always_comb begin
    logic signed [10:0] stage [6][32];
    stage[0] = side_distance;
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

  // Stage A: lane taps as the centre sample and three differences, and the side distance
  logic [9:0] lane_centre [16];
  logic signed [10:0] lane_before [16];
  logic signed [10:0] lane_middle [16];
  logic signed [10:0] lane_after [16];
  logic signed [10:0] lane_side [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [20:0] stage [5][18];
      logic signed [10:0] side_stage [5][16];
      stage[0] = window;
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
  logic [9:0] b_centre [16];
  logic signed [10:0] b_first [16];
  logic signed [10:0] b_second [16];
  logic signed [10:0] b_third [16];
  logic signed [10:0] b_side [16];
  logic [6:0] b_coefficient_first [16];
  logic [5:0] b_coefficient_second [16];
  logic [2:0] b_coefficient_third [16];
  logic [18:0] b_bias [16];
  // The side selects are packed, so that bit j is lane j for every reader. Flattened to bits, an
  // unpacked array of single bits puts lane 15 at bit 0, under the name of lane 0's register.
  logic [15:0] b_use_side;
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
    b_centre <= lane_centre;
    b_first <= lane_middle;
    b_second <= lane_before;
    b_third <= lane_after;
    b_side <= lane_side;
    b_coefficient_first <= weight_first;
    b_coefficient_second <= weight_second;
    b_coefficient_third <= weight_third;
    b_bias <= weight_bias;
    b_use_side <= weight_use_side;
    b_shift_side <= weight_shift_side;
    b_shift_top <= weight_shift_top;
  end

  // Stage B1: the filter as 64 r1 + a (r2 - r1) + b (r1 - r0) - c (r3 - r2), the pure directions as
  // 64 r1 + w (L - corner), and planar as 64 T + 32 (TR - BL) + (p + 32) (BL - T) + (32 - q) (L - TR),
  // each with 32 for rounding. The differences enter offset by 1024 (their top bit inverted, and
  // the subtracted one complemented), so that no row needs a sign extension. The bias row takes the
  // offsets back, -1024 (a + b + c) + c, as the complement of a + b + c with 1024 more in the
  // constant row. The rows are only reduced to three here, to keep the carries out of this stage.
  typedef logic [18:0] row_t;

  function automatic logic [56:0] carry_save(row_t terms [19]);
    row_t level [19];
    int count;
    level = terms;
    count = 19;
    for (int step = 0; step < 5; step++) begin
      row_t next [19];
      int next_count;
      next = '{default: '0};
      next_count = 0;
      for (int i = 0; i < 19; i += 3) begin
        if (i + 2 < count) begin
          next[next_count] = level[i] ^ level[i + 1] ^ level[i + 2];
          next[next_count + 1] = ((level[i] & level[i + 1]) | (level[i] & level[i + 2])
                                  | (level[i + 1] & level[i + 2])) << 1;
          next_count += 2;
        end else begin
          for (int k = 0; k < 2; k++) begin
            if (i + k < count) begin
              next[next_count] = level[i + k];
              next_count += 1;
            end
          end
        end
      end
      level = next;
      count = next_count;
    end
    return {level[2], level[1], level[0]};
  endfunction

  logic [56:0] partial_sums [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row_t terms [19];
      row_t first;
      row_t second;
      row_t third;
      first = row_t'({~b_first[j][10], b_first[j][9:0]});
      if (b_use_side[j]) begin
        second = row_t'({~b_side[j][10], b_side[j][9:0]});
      end else begin
        second = row_t'({~b_second[j][10], b_second[j][9:0]});
      end
      third = row_t'({b_third[j][10], ~b_third[j][9:0]});
      terms[0] = row_t'({b_centre[j], 6'd0});
      terms[1] = b_bias[j];
      terms[2] = base_constant;
      for (int i = 0; i < 7; i++) begin
        terms[3 + i] = b_coefficient_first[j][i] ? first << i : '0;
      end
      for (int i = 0; i < 6; i++) begin
        terms[10 + i] = b_coefficient_second[j][i] ? second << i : '0;
      end
      for (int i = 0; i < 3; i++) begin
        terms[16 + i] = b_coefficient_third[j][i] ? third << i : '0;
      end
      partial_sums[j] = carry_save(terms);
    end
  end

  // Stage B1 registers; the side sample comes back from its distance
  logic stage_b2_valid;
  logic [1:0] stage_b2_beat;
  logic [18:0] b2_partial [16][3];
  logic [9:0] b2_side [16];
  logic [9:0] b2_top [16];
  logic [2:0] b2_shift_side [16];
  logic [2:0] b2_shift_top [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_b2_valid <= 1'b0;
    end else begin
      stage_b2_valid <= stage_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_b2_beat <= stage_b_beat;
    for (int j = 0; j < 16; j++) begin
      for (int r = 0; r < 3; r++) begin
        b2_partial[j][r] <= partial_sums[j][19*r +: 19];
      end
      b2_side[j] <= 10'(signed'({1'b0, side_constant}) + b_side[j]);
    end
    b2_top <= b_centre;
    b2_shift_side <= b_shift_side;
    b2_shift_top <= b_shift_top;
  end

  // Stage B2: sum, scale and clip
  logic [9:0] filtered [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic signed [18:0] sum;
      sum = signed'(b2_partial[j][0] + b2_partial[j][1] + b2_partial[j][2]) >>> 6;
      if (config_dc) begin
        filtered[j] = dc_value;
      end else if (sum < 19'sd0) begin
        filtered[j] = 10'd0;
      end else if (sum > 19'sd1023) begin
        filtered[j] = 10'd1023;
      end else begin
        filtered[j] = 10'(sum);
      end
    end
  end

  // Stage B2: PDPC terms of the references, wL L + wT T + 32
  logic [16:0] reference_terms [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [16:0] side_term;
      logic [16:0] top_term;
      side_term = (b2_shift_side[j] == 3'd6) ? 17'd0 : 17'(b2_side[j]) << (3'd5 - b2_shift_side[j]);
      top_term = (b2_shift_top[j] == 3'd6) ? 17'd0 : 17'(b2_top[j]) << (3'd5 - b2_shift_top[j]);
      reference_terms[j] = side_term + top_term + 17'd32;
    end
  end

  // Stage B2 registers. The PDPC weights go to stage C as their one-hot values, 32 >> shift, so
  // that its products of the filtered sample are a single AND-OR.
  logic stage_c_valid;
  logic [1:0] stage_c_beat;
  logic [9:0] c_filtered [16];
  logic [16:0] c_reference_terms [16];
  logic [5:0] c_weight_side [16];
  logic [5:0] c_weight_top [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_c_valid <= 1'b0;
    end else begin
      stage_c_valid <= stage_b2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_c_beat <= stage_b2_beat;
    c_filtered <= filtered;
    c_reference_terms <= reference_terms;
    for (int j = 0; j < 16; j++) begin
      c_weight_side[j] <= (b2_shift_side[j] == 3'd6) ? 6'd0 : 6'd32 >> b2_shift_side[j];
      c_weight_top[j] <= (b2_shift_top[j] == 3'd6) ? 6'd0 : 6'd32 >> b2_shift_top[j];
    end
  end

  // Stage C: (64 - wL - wT) p + wL L + wT T + 32, shifted down. The weights sum to at most 64, so the
  // result lies between the filtered sample and the references and needs no clip.
  logic [9:0] refined [16];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [16:0] side_part;
      logic [16:0] top_part;
      logic [16:0] sum;
      side_part = '0;
      top_part = '0;
      for (int k = 0; k < 6; k++) begin
        side_part = side_part | (c_weight_side[j][k] ? 17'(c_filtered[j]) << k : 17'd0);
        top_part = top_part | (c_weight_top[j][k] ? 17'(c_filtered[j]) << k : 17'd0);
      end
      sum = {1'b0, c_filtered[j], 6'd0} - side_part - top_part + c_reference_terms[j];
      refined[j] = sum[15:6];
    end
  end

  // Output; the strip buffer reads the original samples of the same beat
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
