// Transposition array between the passes: 64 coefficients of one strip in 16 banks of four
// words, word w holding level beat w. Each pass writes where the previous one has already read.
// Every access of a strip (a level beat, a raster beat, a row or a column) touches each bank at
// most once, because lane p of an access goes to bank (p + 4 * rotation) mod 16 after a lane
// order of its own. Dequantized beats are written in plain column-major order instead, and the
// inverse vertical pass reads them back in that order.

module isp_transpose import isp_pkg::*; (
  input  logic clk,
  input  logic [2:0] log2_width,
  input  logic [2:0] log2_height,

  // results of the engines, written in the cycle they are valid
  input  logic write_long_row,            // forward horizontal, Ws 8 and 16: row item, half
  input  logic write_long_column,         // inverse vertical, Hs 8 and 16: column item, half
  input  logic write_short_raster,        // forward horizontal, Ws 2 and 4: raster beat item
  input  logic write_short_column,        // inverse vertical, Hs 2 and 4: level beat item
  input  logic [1:0] write_item,
  input  logic write_half,
  input  logic [127:0] long_result,
  input  logic [255:0] short_result,

  // dequantized level beats, column-major; always a later beat than the engines write
  input  logic dequant_valid,
  input  logic [1:0] dequant_beat,
  input  logic [255:0] dequant_value,

  // operands of the engines, in the engine's lane order; the reads are requested a cycle
  // ahead and decoded into registers
  input  logic read_short_forward,        // forward vertical, Hs 2 and 4: level beat item
  input  logic read_short_inverse,        // inverse vertical, Hs 2 and 4: level beat item
  input  logic read_short_raster,         // inverse horizontal, Ws 2 and 4: raster beat item
  input  logic read_long_forward,         // forward vertical, Hs 8 and 16: column item
  input  logic read_long_inverse,         // inverse vertical, Hs 8 and 16: column item
  input  logic read_long_row,             // inverse horizontal, Ws 8 and 16: row item
  input  logic [1:0] read_item,
  output logic [255:0] read_data
);

  // Inverse transform orders: the transposed matrix is the forward one with its rows taken in
  // order P^-1 and its columns in order P, P(k) = (2k + 1 folded into 1 .. N) - 1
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

  // Word of a lane in bank order: a base word plus one of these parts of the lane index
  localparam logic [1:0] PART_NONE = 2'd0;
  localparam logic [1:0] PART_QUARTER = 2'd1;     // lane / 4
  localparam logic [1:0] PART_EIGHTH = 2'd2;      // lane / 8
  localparam logic [1:0] PART_PAIR = 2'd3;        // (lane / 4) mod 2

  function automatic logic [1:0] word_part(logic [1:0] part, int lane);
    case (part)
      PART_QUARTER: return 2'(lane / 4);
      PART_EIGHTH: return 2'(lane / 8);
      PART_PAIR: return 2'((lane / 4) % 2);
      default: return 2'd0;
    endcase
  endfunction

  // Strip classes, registered: the shape is steady well before the first access
  logic long_rows;
  logic long_columns;
  logic narrow;
  logic flat;
  logic tall;
  logic sixteen_wide;

  always_ff @(posedge clk) begin
    long_rows <= log2_width >= 3'd3;
    long_columns <= log2_height >= 3'd3;
    narrow <= log2_width == 3'd1;
    flat <= log2_height == 3'd1;
    tall <= log2_height == 3'd4;
    sixteen_wide <= log2_width == 3'd4;
  end

  // Rotation of a level beat (word) in the Ws 2 and 4 layouts
  function automatic logic [1:0] column_rotation(logic is_narrow, logic [1:0] word);
    return is_narrow ? {word[0], 1'b0} : word;
  endfunction

  // Lane orders of the writes, in bank order before the rotation. The bank of strip position
  // (x, y) in level beat w is then:
  //   Ws 16 and 8:  4 * ((y + w) mod 4) + x mod 4   (Hs 4),  8 * ((y + w) mod 2) + x mod 8   (Hs 2)
  //   4x4:          4 * y + x
  //   Ws 4:         (y + 8 * (x mod 2) + 4 * (x / 2)) mod 16  (Hs 8),  (y + 4 * x) mod 16   (Hs 16)
  //   Ws 2:         (y + 8 * x) mod 16
  localparam logic [2:0] ORDER_STRAIGHT = 3'd0;
  localparam logic [2:0] ORDER_LONG_LOW = 3'd1;   // 16-point inverse, outputs 0 to 7
  localparam logic [2:0] ORDER_LONG_HIGH = 3'd2;  // 16-point inverse, outputs 8 to 15
  localparam logic [2:0] ORDER_LONG_EVEN = 3'd3;  // 8-point inverse, even column
  localparam logic [2:0] ORDER_LONG_ODD = 3'd4;   // 8-point inverse, odd column
  localparam logic [2:0] ORDER_SHORT_INVERSE = 3'd5;
  localparam logic [2:0] ORDER_RASTER_4X8 = 3'd6;
  localparam logic [2:0] ORDER_RASTER_4X4 = 3'd7;

  logic [2:0] write_order;
  logic [1:0] write_rotation;
  logic [1:0] write_base;
  logic [1:0] write_part;
  logic write_from_long;
  logic write_valid;

  assign write_valid = write_long_row || write_long_column || write_short_raster || write_short_column;
  assign write_from_long = write_long_row || write_long_column;

  always_comb begin
    write_order = ORDER_STRAIGHT;
    write_rotation = 2'd0;
    write_base = 2'd0;
    write_part = PART_NONE;
    if (write_long_row) begin
      if (flat) begin
        write_rotation = {write_item[0] ^ write_half, 1'b0};
        write_base = {1'b0, write_half};
      end else begin
        write_rotation = write_item[1:0] + {write_half, 1'b0};
        write_base = {write_half, 1'b0};
        write_part = PART_QUARTER;
      end
    end else if (write_long_column) begin
      if (tall) begin
        write_order = write_half ? ORDER_LONG_HIGH : ORDER_LONG_LOW;
        write_rotation = column_rotation(narrow, write_item[1:0]);
        write_base = write_item[1:0];
      end else begin
        write_order = write_item[0] ? ORDER_LONG_ODD : ORDER_LONG_EVEN;
        write_rotation = column_rotation(narrow, {1'b0, write_item[1]});
        write_base = {1'b0, write_item[1]};
      end
    end else if (write_short_raster) begin
      if (!long_columns) begin
        write_order = ORDER_RASTER_4X4;
      end else if (narrow) begin
        write_rotation = {write_item[0], 1'b0};
        write_part = tall ? PART_EIGHTH : PART_NONE;
      end else if (tall) begin
        write_rotation = write_item[1:0];
        write_part = PART_QUARTER;
      end else begin
        write_order = ORDER_RASTER_4X8;
        write_rotation = write_item[1:0];
        write_part = PART_PAIR;
      end
    end else if (write_short_column) begin
      write_order = flat ? ORDER_STRAIGHT : ORDER_SHORT_INVERSE;
      write_base = write_item[1:0];
      if (flat) begin
        write_rotation = {write_item[0], 1'b0};
      end else if (long_rows) begin
        write_rotation = write_item[1:0];
      end
    end
  end

  // Write data in bank order
  logic [15:0] ordered_data [16];
  logic [1:0] ordered_word [16];
  logic [15:0] ordered_enable;

  for (genvar p = 0; p < 16; p++) begin : g_write_order
    localparam int LONG_LOW_SOURCE = order_inverse(16, p);
    localparam int LONG_EIGHT_SOURCE = order_inverse(8, p % 8);
    localparam int SHORT_INVERSE_SOURCE = 4 * order_inverse(4, p / 4) + p % 4;
    localparam int RASTER_4X8_SOURCE = 4 * (2 * ((p / 4) % 2) + p / 8) + p % 4;
    localparam int RASTER_4X4_SOURCE = 4 * (p % 4) + p / 4;

    always_comb begin
      ordered_data[p] = short_result[16*p +: 16];
      ordered_enable[p] = write_valid;
      case (write_order)
        ORDER_LONG_LOW: begin
          ordered_data[p] = long_result[16*(LONG_LOW_SOURCE % 8) +: 16];
          ordered_enable[p] = write_valid && LONG_LOW_SOURCE < 8;
        end
        ORDER_LONG_HIGH: begin
          ordered_data[p] = long_result[16*(LONG_LOW_SOURCE % 8) +: 16];
          ordered_enable[p] = write_valid && LONG_LOW_SOURCE >= 8;
        end
        ORDER_LONG_EVEN: begin
          ordered_data[p] = long_result[16*LONG_EIGHT_SOURCE +: 16];
          ordered_enable[p] = write_valid && p < 8;
        end
        ORDER_LONG_ODD: begin
          ordered_data[p] = long_result[16*LONG_EIGHT_SOURCE +: 16];
          ordered_enable[p] = write_valid && p >= 8;
        end
        ORDER_SHORT_INVERSE: begin
          ordered_data[p] = short_result[16*SHORT_INVERSE_SOURCE +: 16];
        end
        ORDER_RASTER_4X8: begin
          ordered_data[p] = short_result[16*RASTER_4X8_SOURCE +: 16];
        end
        ORDER_RASTER_4X4: begin
          ordered_data[p] = short_result[16*RASTER_4X4_SOURCE +: 16];
        end
        default: begin
          if (write_from_long) begin
            ordered_data[p] = long_result[16*(p % 8) +: 16];
            ordered_enable[p] = write_valid && p < 8;
          end
        end
      endcase
    end

    assign ordered_word[p] = write_base + word_part(write_part, p);
  end

  // Banks
  logic [3:0][15:0] entry [16];

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic [15:0] bank_data;
    logic [1:0] bank_word;
    logic bank_enable;

    always_comb begin
      case (write_rotation)
        2'd0: begin
          bank_data = ordered_data[b];
          bank_word = ordered_word[b];
          bank_enable = ordered_enable[b];
        end
        2'd1: begin
          bank_data = ordered_data[(b + 12) % 16];
          bank_word = ordered_word[(b + 12) % 16];
          bank_enable = ordered_enable[(b + 12) % 16];
        end
        2'd2: begin
          bank_data = ordered_data[(b + 8) % 16];
          bank_word = ordered_word[(b + 8) % 16];
          bank_enable = ordered_enable[(b + 8) % 16];
        end
        default: begin
          bank_data = ordered_data[(b + 4) % 16];
          bank_word = ordered_word[(b + 4) % 16];
          bank_enable = ordered_enable[(b + 4) % 16];
        end
      endcase
    end

    for (genvar w = 0; w < 4; w++) begin : g_word
      always_ff @(posedge clk) begin
        if (dequant_valid && dequant_beat == 2'(w)) begin
          entry[b][w] <= dequant_value[16*b +: 16];
        end else if (bank_enable && bank_word == 2'(w)) begin
          entry[b][w] <= bank_data;
        end
      end
    end
  end

  // Read lane orders, as the bank-order lane each engine lane takes
  localparam logic [3:0] READ_STRAIGHT = 4'd0;
  localparam logic [3:0] READ_SHORT_INVERSE = 4'd1;   // dequantized beat, 4-point inverse order
  localparam logic [3:0] READ_SHORT_PAIRS = 4'd2;     // dequantized beat, 2-point vectors
  localparam logic [3:0] READ_RASTER_TALL = 4'd3;     // 4x16
  localparam logic [3:0] READ_RASTER_4X8 = 4'd4;
  localparam logic [3:0] READ_RASTER_4X4 = 4'd5;
  localparam logic [3:0] READ_LONG_SIXTEEN = 4'd6;    // 16-point inverse order
  localparam logic [3:0] READ_LONG_EIGHT = 4'd7;      // 8-point inverse order, upper half by item
  localparam logic [3:0] READ_LONG_EIGHT_ROW = 4'd8;  // 8-point inverse order in a row

  logic [3:0] order_next;
  logic [1:0] rotation_next;
  logic [1:0] base_next;
  logic [1:0] part_next;
  logic upper_next;

  always_comb begin
    order_next = READ_STRAIGHT;
    rotation_next = 2'd0;
    base_next = 2'd0;
    part_next = PART_NONE;
    upper_next = 1'b0;
    if (read_short_inverse) begin
      order_next = flat ? READ_SHORT_PAIRS : READ_SHORT_INVERSE;
      base_next = read_item[1:0];
    end else if (read_short_forward) begin
      base_next = read_item[1:0];
      if (flat) begin
        rotation_next = {read_item[0], 1'b0};
      end else if (long_rows) begin
        rotation_next = read_item[1:0];
      end
    end else if (read_short_raster) begin
      if (!long_columns) begin
        order_next = READ_RASTER_4X4;
      end else if (narrow) begin
        rotation_next = {read_item[0], 1'b0};
        part_next = tall ? PART_EIGHTH : PART_NONE;
      end else if (tall) begin
        order_next = READ_RASTER_TALL;
        rotation_next = read_item[1:0];
        part_next = PART_QUARTER;
      end else begin
        order_next = READ_RASTER_4X8;
        rotation_next = read_item[1:0];
        part_next = PART_PAIR;
      end
    end else if (read_long_forward || read_long_inverse) begin
      if (tall) begin
        order_next = read_long_inverse ? READ_LONG_SIXTEEN : READ_STRAIGHT;
        rotation_next = read_long_inverse ? 2'd0 : column_rotation(narrow, read_item[1:0]);
        base_next = read_item[1:0];
      end else begin
        order_next = read_long_inverse ? READ_LONG_EIGHT : READ_STRAIGHT;
        upper_next = read_item[0];
        rotation_next = read_long_inverse ? 2'd0 : column_rotation(narrow, {1'b0, read_item[1]});
        base_next = {1'b0, read_item[1]};
      end
    end else if (read_long_row) begin
      order_next = sixteen_wide ? READ_LONG_SIXTEEN : READ_LONG_EIGHT_ROW;
      if (flat) begin
        rotation_next = {read_item[0], 1'b0};
        part_next = PART_EIGHTH;
      end else begin
        rotation_next = read_item[1:0];
        part_next = PART_QUARTER;
      end
    end
  end

  // Decoded read, registered: the word of each bank and the bank of each engine lane, both
  // one-hot
  logic [3:0] read_word [16];
  logic [15:0] lane_bank [16];
  logic [15:0] bank_data_read [16];

  for (genvar b = 0; b < 16; b++) begin : g_read_word
    always_ff @(posedge clk) begin
      case (rotation_next)
        2'd0: read_word[b] <= 4'd1 << (base_next + word_part(part_next, b));
        2'd1: read_word[b] <= 4'd1 << (base_next + word_part(part_next, (b + 12) % 16));
        2'd2: read_word[b] <= 4'd1 << (base_next + word_part(part_next, (b + 8) % 16));
        default: read_word[b] <= 4'd1 << (base_next + word_part(part_next, (b + 4) % 16));
      endcase
    end

    always_comb begin
      bank_data_read[b] = '0;
      for (int w = 0; w < 4; w++) begin
        bank_data_read[b] = bank_data_read[b] | (entry[b][w] & {16{read_word[b][w]}});
      end
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : g_read_order
    localparam int SHORT_INVERSE_SOURCE = 4 * (lane % 4) + order_inverse(4, lane / 4);
    localparam int SHORT_PAIRS_SOURCE = 2 * (lane % 8) + lane / 8;
    localparam int COLUMN_4 = order_inverse(4, lane / 4);
    localparam int RASTER_TALL_SOURCE = lane % 4 + 4 * COLUMN_4;
    localparam int RASTER_4X8_SOURCE = lane % 4 + 8 * (COLUMN_4 % 2) + 4 * (COLUMN_4 / 2);
    localparam int RASTER_4X4_SOURCE = 4 * (lane % 4) + COLUMN_4;
    localparam int LONG_SIXTEEN_SOURCE = order_inverse(16, lane);
    localparam int LONG_EIGHT_SOURCE = order_inverse(8, lane % 8);

    logic [3:0] source;

    always_comb begin
      case (order_next)
        READ_SHORT_INVERSE: source = 4'(SHORT_INVERSE_SOURCE);
        READ_SHORT_PAIRS: source = 4'(SHORT_PAIRS_SOURCE);
        READ_RASTER_TALL: source = 4'(RASTER_TALL_SOURCE);
        READ_RASTER_4X8: source = 4'(RASTER_4X8_SOURCE);
        READ_RASTER_4X4: source = 4'(RASTER_4X4_SOURCE);
        READ_LONG_SIXTEEN: source = 4'(LONG_SIXTEEN_SOURCE);
        READ_LONG_EIGHT: source = {upper_next, 3'(LONG_EIGHT_SOURCE)};
        READ_LONG_EIGHT_ROW: source = 4'(LONG_EIGHT_SOURCE);
        default: begin
          if (read_long_forward && !tall && lane < 8) begin
            source = {upper_next, 3'(lane)};
          end else begin
            source = 4'(lane);
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      lane_bank[lane] <= 16'd1 << {source[3:2] + rotation_next, source[1:0]};
    end

    always_comb begin
      read_data[16*lane +: 16] = '0;
      for (int b = 0; b < 16; b++) begin
        read_data[16*lane +: 16] = read_data[16*lane +: 16] | (bank_data_read[b] & {16{lane_bank[lane][b]}});
      end
    end
  end

endmodule
