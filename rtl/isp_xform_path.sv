// Transform path of a lane: residual, forward DST-VII or DCT-II by rows and columns,
// quantization, dequantization and the inverse by columns and rows, on one long engine (8 and
// 16 points), one short engine (2 and 4 points) and one transposition array shared by both
// directions. The residual of each prediction beat is registered first, and isp_xform_ctrl
// starts the passes from it without backpressure. The last inverse residual beat leaves at most
// 33 cycles after the first prediction beat.

module isp_xform_path import isp_pkg::*; (
  input  logic clk,                       // compute-gated
  input  logic rst,
  input  logic [2:0] strip_log2_width,    // Ws, stable from c0 to the end of the strip
  input  logic [2:0] strip_log2_height,   // Hs
  input  logic [3:0] qp_per,              // (QpY + 12) / 6
  input  logic [2:0] qp_rem,              // (QpY + 12) % 6
  input  logic pred_valid,
  input  logic [1:0] pred_beat,
  input  logic [159:0] pred_sample,
  input  logic [159:0] orig_sample,
  output logic lvl_valid,                 // column-major beats
  output logic [1:0] lvl_beat,
  output logic [255:0] lvl_value,
  output logic inv_valid,                 // raster beats
  output logic [1:0] inv_beat,
  output logic [255:0] inv_residual
);

  // Inverse transform order of 2k + 1 folded into 1 .. N, less one
  function automatic int order(int points, int k);
    int odd;
    odd = 2 * k + 1;
    return (odd <= points ? odd : 2 * points + 1 - odd) - 1;
  endfunction

  function automatic int order_inverse(int points, int n);
    for (int k = 0; k < points; k++) begin
      if (order(points, k) == n) begin
        return k;
      end
    end
    return 0;
  endfunction

  // Strip shape for the static lane orders, registered ahead of the first result
  logic [3:0] log2_area;
  logic four_wide;
  logic eight_wide;
  logic sixteen_wide;
  logic four_tall;

  assign log2_area = 4'(strip_log2_width) + 4'(strip_log2_height);

  always_ff @(posedge clk) begin
    four_wide <= strip_log2_width == 3'd2;
    eight_wide <= strip_log2_width == 3'd3;
    sixteen_wide <= strip_log2_width == 3'd4;
    four_tall <= strip_log2_height == 3'd2;
  end

  // Residual beats, registered in the buffer a cycle after the prediction beat
  logic residual_valid;
  logic [1:0] residual_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else begin
      residual_valid <= pred_valid;
    end
    residual_beat <= pred_beat;
  end

  // Sequencer
  logic long_array;
  logic [3:0] residual_low;
  logic [3:0] residual_high;
  logic long_sixteen;
  logic long_half;
  logic [3:0] long_shift;
  logic short_residual;
  logic short_four;
  logic [3:0] short_shift;
  logic read_short_forward;
  logic read_short_inverse;
  logic read_short_raster;
  logic read_long_forward;
  logic read_long_inverse;
  logic read_long_row;
  logic [1:0] read_item;
  logic write_long_row;
  logic write_long_column;
  logic write_short_raster;
  logic write_short_column;
  logic [1:0] write_item;
  logic write_half;
  logic coefficient_load_short;
  logic coefficient_load_low;
  logic coefficient_load_high;
  logic coefficient_valid;
  logic [1:0] coefficient_beat;
  logic inverse_load_short;
  logic inverse_load_long;
  logic inverse_load_part;

  isp_xform_ctrl u_ctrl (
    .clk(clk),
    .rst(rst),
    .strip_log2_width(strip_log2_width),
    .strip_log2_height(strip_log2_height),
    .residual_valid(residual_valid),
    .residual_beat(residual_beat),
    .long_array(long_array),
    .residual_low(residual_low),
    .residual_high(residual_high),
    .long_sixteen(long_sixteen),
    .long_half(long_half),
    .long_shift(long_shift),
    .short_residual(short_residual),
    .short_four(short_four),
    .short_shift(short_shift),
    .read_short_forward(read_short_forward),
    .read_short_inverse(read_short_inverse),
    .read_short_raster(read_short_raster),
    .read_long_forward(read_long_forward),
    .read_long_inverse(read_long_inverse),
    .read_long_row(read_long_row),
    .read_item(read_item),
    .write_long_row(write_long_row),
    .write_long_column(write_long_column),
    .write_short_raster(write_short_raster),
    .write_short_column(write_short_column),
    .write_item(write_item),
    .write_half(write_half),
    .coefficient_load_short(coefficient_load_short),
    .coefficient_load_low(coefficient_load_low),
    .coefficient_load_high(coefficient_load_high),
    .coefficient_valid(coefficient_valid),
    .coefficient_beat(coefficient_beat),
    .inverse_load_short(inverse_load_short),
    .inverse_load_long(inverse_load_long),
    .inverse_load_part(inverse_load_part),
    .inverse_valid(inv_valid),
    .inverse_beat(inv_beat)
  );

  // Residual of the arriving beat, by a parallel-prefix difference because the prediction
  // register may be placed far from the buffer
  function automatic logic [10:0] difference(logic [9:0] minuend, logic [9:0] subtrahend);
    logic [10:0] a;
    logic [10:0] b;
    logic [10:0] carry_generate;
    logic [10:0] carry_propagate;
    logic [10:0] next_generate;
    logic [10:0] next_propagate;
    a = {1'b0, minuend};
    b = ~{1'b0, subtrahend};
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | carry_propagate[0];
    for (int distance = 1; distance < 11; distance = 2 * distance) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = distance; i < 11; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    return a ^ b ^ {carry_generate[9:0], 1'b1};
  endfunction

  // Residual buffer, by beat. Strips of width 2 and 4 use a beat only in the cycle after it
  // arrives, so each of their beats goes to word 0.
  logic signed [10:0] live [16];
  logic signed [10:0] residual_q [4][16];
  logic [1:0] residual_word;

  for (genvar j = 0; j < 16; j++) begin : g_residual
    assign live[j] = signed'(difference(orig_sample[10*j +: 10], pred_sample[10*j +: 10]));
  end

  assign residual_word = eight_wide || sixteen_wide ? pred_beat : 2'd0;

  always_ff @(posedge clk) begin
    if (pred_valid) begin
      residual_q[residual_word] <= live;
    end
  end

  // Engine operands: a residual beat (for 8-point rows, lanes 0 to 7 may take the second row of
  // the beat) or the array. The choices are registered, so each lane is a single AND-OR of its
  // candidates.
  logic [255:0] read_data;
  logic [255:0] long_operand;
  logic [255:0] short_operand;

  for (genvar lane = 0; lane < 16; lane++) begin : g_operand
    localparam int UPPER = lane < 8 ? lane + 8 : lane;

    always_comb begin
      long_operand[16*lane +: 16] = read_data[16*lane +: 16] & {16{long_array}};
      for (int b = 0; b < 4; b++) begin
        long_operand[16*lane +: 16] |= 16'(residual_q[b][lane]) & {16{residual_low[b]}};
        long_operand[16*lane +: 16] |= 16'(residual_q[b][UPPER]) & {16{residual_high[b]}};
      end
    end

    // raster lane 4r + k (2r + k) feeds element k of vector r: lane 4k + r (8k + r)
    localparam int FOUR_SOURCE = 4 * (lane % 4) + lane / 4;
    localparam int TWO_SOURCE = 2 * (lane % 8) + lane / 8;

    always_comb begin
      if (!short_residual) begin
        short_operand[16*lane +: 16] = read_data[16*lane +: 16];
      end else if (short_four) begin
        short_operand[16*lane +: 16] = 16'(residual_q[0][FOUR_SOURCE]);
      end else begin
        short_operand[16*lane +: 16] = 16'(residual_q[0][TWO_SOURCE]);
      end
    end
  end

  // Engines
  logic [127:0] long_result;
  logic [255:0] short_result;

  isp_xform_long u_long (
    .clk(clk),
    .sixteen_point(long_sixteen),
    .half(long_half),
    .shift(long_shift),
    .operand(long_operand),
    .result(long_result)
  );

  isp_xform_short u_short (
    .clk(clk),
    .four_point(short_four),
    .shift(short_shift),
    .operand(short_operand),
    .result(short_result)
  );

  // Transposition array and dequantizer
  logic scaled_valid;
  logic [1:0] scaled_beat;
  logic [351:0] scaled_level;
  logic [3:0] left_shift;
  logic [1:0] right_shift;
  logic [255:0] dequantized;

  isp_transpose u_transpose (
    .clk(clk),
    .log2_width(strip_log2_width),
    .log2_height(strip_log2_height),
    .write_long_row(write_long_row),
    .write_long_column(write_long_column),
    .write_short_raster(write_short_raster),
    .write_short_column(write_short_column),
    .write_item(write_item),
    .write_half(write_half),
    .long_result(long_result),
    .short_result(short_result),
    .dequant_valid(scaled_valid),
    .dequant_beat(scaled_beat),
    .dequant_value(dequantized),
    .read_short_forward(read_short_forward),
    .read_short_inverse(read_short_inverse),
    .read_short_raster(read_short_raster),
    .read_long_forward(read_long_forward),
    .read_long_inverse(read_long_inverse),
    .read_long_row(read_long_row),
    .read_item(read_item),
    .read_data(read_data)
  );

  isp_dequant u_dequant (
    .left_shift(left_shift),
    .right_shift(right_shift),
    .level(scaled_level),
    .coefficient(dequantized)
  );

  // Coefficient beats in column-major order: the short engine returns row k of column c of
  // the beat on lane 4k + c (8k + c), the long engine a column half or an 8-point column
  logic [15:0] coefficient_load;
  logic [255:0] coefficient;

  for (genvar lane = 0; lane < 16; lane++) begin : g_coefficient
    localparam int FOUR_SOURCE = 4 * (lane % 4) + lane / 4;
    localparam int TWO_SOURCE = 8 * (lane % 2) + lane / 2;

    always_comb begin
      if (coefficient_load_short && four_tall) begin
        coefficient[16*lane +: 16] = short_result[16*FOUR_SOURCE +: 16];
      end else if (coefficient_load_short) begin
        coefficient[16*lane +: 16] = short_result[16*TWO_SOURCE +: 16];
      end else begin
        coefficient[16*lane +: 16] = long_result[16*(lane%8) +: 16];
      end
    end

    assign coefficient_load[lane] = coefficient_load_short || (lane < 8 ? coefficient_load_low : coefficient_load_high);
  end

  isp_quant u_quant (
    .clk(clk),
    .rst(rst),
    .qp_per(qp_per),
    .qp_rem(qp_rem),
    .log2_area(log2_area),
    .coefficient_load(coefficient_load),
    .coefficient(coefficient),
    .coefficient_valid(coefficient_valid),
    .coefficient_beat(coefficient_beat),
    .level_valid(lvl_valid),
    .level_beat(lvl_beat),
    .level(lvl_value),
    .scaled_valid(scaled_valid),
    .scaled_beat(scaled_beat),
    .scaled_level(scaled_level),
    .left_shift(left_shift),
    .right_shift(right_shift)
  );

  // Inverse residual beats in raster order: output k of the engine is sample P(k) of its row.
  // The lanes of the last long half come straight from the engine's result register.
  logic [15:0] inverse_q [16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_inverse
    localparam int FOUR_SOURCE = 4 * order_inverse(4, lane % 4) + lane / 4;
    localparam int TWO_SOURCE = 8 * (lane % 2) + lane / 2;
    localparam int SIXTEEN_OUTPUT = order_inverse(16, lane);
    localparam int EIGHT_OUTPUT = order_inverse(8, lane % 8);

    always_ff @(posedge clk) begin
      if (inverse_load_short) begin
        if (four_wide) begin
          inverse_q[lane] <= short_result[16*FOUR_SOURCE +: 16];
        end else begin
          inverse_q[lane] <= short_result[16*TWO_SOURCE +: 16];
        end
      end else if (inverse_load_long) begin
        if (sixteen_wide) begin
          if ((SIXTEEN_OUTPUT >= 8) == inverse_load_part) begin
            inverse_q[lane] <= long_result[16*(SIXTEEN_OUTPUT%8) +: 16];
          end
        end else if ((lane >= 8) == inverse_load_part) begin
          inverse_q[lane] <= long_result[16*EIGHT_OUTPUT +: 16];
        end
      end
    end

    always_comb begin
      if (sixteen_wide && SIXTEEN_OUTPUT >= 8) begin
        inv_residual[16*lane +: 16] = long_result[16*(SIXTEEN_OUTPUT%8) +: 16];
      end else if (eight_wide && lane >= 8) begin
        inv_residual[16*lane +: 16] = long_result[16*EIGHT_OUTPUT +: 16];
      end else begin
        inv_residual[16*lane +: 16] = inverse_q[lane];
      end
    end
  end

endmodule
