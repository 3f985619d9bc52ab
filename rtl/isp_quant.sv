// Flat-scaling quantizer, 16 coefficients a cycle. The coefficients are taken into an input
// register already recoded into radix-4 digits, so that the first stage only selects multiples of
// the scale, negates them for a negative coefficient and adds them with the rounding offset of
// 171/512. The second stage shifts by qbits and restores the sign. A third stage multiplies the
// level by the level scale and adds the rounding of the dequantizer's right shift.

module isp_quant import isp_pkg::*; import isp_tables_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [3:0] qp_per,
  input  logic [2:0] qp_rem,
  input  logic [3:0] log2_area,           // log2 Ws + log2 Hs
  input  logic [15:0] coefficient_load,   // lanes of the input register to load
  input  logic [255:0] coefficient,
  input  logic coefficient_valid,         // the input register holds a whole beat
  input  logic [1:0] coefficient_beat,
  output logic level_valid,
  output logic [1:0] level_beat,
  output logic [255:0] level,
  output logic scaled_valid,              // a cycle after the level
  output logic [1:0] scaled_beat,
  output logic [351:0] scaled_level,      // 22 bits a lane: level * ls + rounding
  output logic [3:0] left_shift,          // dequantizer shifts of the strip
  output logic [1:0] right_shift
);

  localparam int PRODUCT_BITS = 31;
  localparam int DIGITS = 8;

  // Sign constant of the first stage's rows, -2^(16 + 2d) for each row that can be negative
  function automatic logic [PRODUCT_BITS-1:0] row_signs();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS - 1; d++) begin
      total = total - (PRODUCT_BITS'(1) << (16 + 2 * d));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] ROW_SIGNS = row_signs();

  // Settings of the strip, in two register steps: the shape and QP are steady from c0, long
  // before the first coefficient arrives
  logic [3:0] per_q;
  logic [2:0] remainder_q;
  logic [3:0] area_q;
  logic [14:0] scale;
  logic [11:0] qbits;                     // one-hot, 18 to 29
  logic [PRODUCT_BITS-1:0] offset;
  logic [6:0] level_scale;
  logic [1:0] rounding;
  logic [4:0] depth;

  assign depth = 5'd5 + 5'(area_q[0]) + 5'(area_q[3:1]);

  always_ff @(posedge clk) begin
    per_q <= qp_per;
    remainder_q <= qp_rem;
    area_q <= log2_area;

    for (int r = 0; r < 6; r++) begin
      if (remainder_q == 3'(r)) begin
        scale <= area_q[0] ? QUANT_SCALE_ODD[r] : QUANT_SCALE_EVEN[r];
        level_scale <= area_q[0] ? LEVEL_SCALE_ODD[r] : LEVEL_SCALE_EVEN[r];
      end
    end

    qbits <= 12'd1 << (5'd1 + 5'(per_q) - 5'((area_q + 4'd1) >> 1));
    offset <= (PRODUCT_BITS'(171) << (5'd10 + 5'(per_q) - 5'((area_q + 4'd1) >> 1))) + ROW_SIGNS;

    // dequantization shift, 4 + per - bd
    if (depth <= 5'd4 + 5'(per_q)) begin
      left_shift <= 4'(5'd4 + 5'(per_q) - depth);
      right_shift <= 2'd0;
      rounding <= 2'd0;
    end else if (depth == 5'd5 + 5'(per_q)) begin
      left_shift <= 4'd0;
      right_shift <= 2'd1;
      rounding <= 2'd1;
    end else begin
      left_shift <= 4'd0;
      right_shift <= 2'd2;
      rounding <= 2'd2;
    end
  end

  // Input register: sign, and radix-4 digits of the coefficient itself, so that the recoding
  // does not wait for the sign. The top digit of a magnitude is never negative, so it keeps no
  // sign bit.
  logic [15:0] negative_q;
  logic [DIGITS-2:0] digit_negative [16];
  logic [DIGITS-1:0] digit_one [16];
  logic [DIGITS-1:0] digit_two [16];

  for (genvar i = 0; i < 16; i++) begin : g_digit
    logic [16:0] extended;

    assign extended = {coefficient[16*i +: 16], 1'b0};

    always_ff @(posedge clk) begin
      if (coefficient_load[i]) begin
        negative_q[i] <= coefficient[16*i+15];
        for (int d = 0; d < DIGITS; d++) begin
          digit_one[i][d] <= extended[2*d+1] ^ extended[2*d];
          digit_two[i][d] <= extended[2*d+2] ? !extended[2*d+1] && !extended[2*d] : extended[2*d+1] && extended[2*d];
        end
        for (int d = 0; d < DIGITS - 1; d++) begin
          digit_negative[i][d] <= extended[2*d+2] && !(extended[2*d+1] && extended[2*d]);
        end
      end
    end
  end

  // Stage one: |c| times the scale plus the offset. Every digit of a negative coefficient is
  // negated, and a negated row is its complement plus one. Each row holds its sign as an inverted
  // top bit, and the -2^(16 + 2d) that this needs sits in the offset register.
  logic [PRODUCT_BITS-1:0] product_q [16];
  logic [15:0] sign_q;
  logic stage_valid;
  logic [1:0] stage_beat;

  for (genvar i = 0; i < 16; i++) begin : g_product
    logic [15:0] multiple [DIGITS];
    logic [DIGITS-2:0] negate;
    logic [PRODUCT_BITS-1:0] product;

    always_comb begin
      for (int d = 0; d < DIGITS; d++) begin
        multiple[d] = digit_two[i][d] ? {scale, 1'b0} : (digit_one[i][d] ? {1'b0, scale} : '0);
      end
      negate = digit_negative[i] ^ {(DIGITS - 1){negative_q[i]}};
    end

    always_comb begin
      product = offset + (PRODUCT_BITS'(multiple[DIGITS-1]) << (2 * (DIGITS - 1)));
      for (int d = 0; d < DIGITS - 1; d++) begin
        product = product + (PRODUCT_BITS'({!negate[d], multiple[d] ^ {16{negate[d]}}}) << (2 * d))
                          + (PRODUCT_BITS'(negate[d]) << (2 * d));
      end
    end

    always_ff @(posedge clk) begin
      product_q[i] <= product;
      sign_q[i] <= negative_q[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= coefficient_valid;
    end
    stage_beat <= coefficient_beat;
  end

  // Stage two: shift and sign. Levels stay below 4096 in magnitude, so no clipping is needed.
  for (genvar i = 0; i < 16; i++) begin : g_level
    logic [11:0] magnitude;

    always_comb begin
      magnitude = '0;
      for (int q = 0; q < 12; q++) begin
        magnitude = magnitude | (12'(product_q[i] >> (18 + q)) & {12{qbits[q]}});
      end
    end

    always_ff @(posedge clk) begin
      level[16*i +: 16] <= sign_q[i] ? -16'(magnitude) : 16'(magnitude);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      level_valid <= stage_valid;
      scaled_valid <= level_valid;
    end
    level_beat <= stage_beat;
    scaled_beat <= level_beat;
  end

  // Stage three: level times level scale
  for (genvar i = 0; i < 16; i++) begin : g_scaled
    logic signed [21:0] product;

    assign product = 22'(signed'(level[16*i +: 13])) * signed'(22'(level_scale));

    always_ff @(posedge clk) begin
      scaled_level[22*i +: 22] <= product + 22'(rounding);
    end
  end

endmodule
