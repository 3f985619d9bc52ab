// Short transform engine: four 4-point DST-VII or eight 2-point DCT-II vectors a cycle, forward
// matrix only. For an inverse pass the array feeds the coefficients in the order that makes the
// forward product equal the transposed one. Vector g takes element m from lane 4m + g (8m + g
// for two points) and returns output k on lane 4k + g (8k + g). The signed-digit rows are
// reduced to two rows in the first stage, and the second stage adds, scales and clips.

module isp_xform_short import isp_pkg::*; import isp_tables_pkg::*; (
  input  logic clk,
  input  logic four_point,                // 1: 4-point DST-VII, 0: 2-point DCT-II
  input  logic [3:0] shift,               // rounding shift of the pass
  input  logic [255:0] operand,           // issue cycle, 16-bit two's complement lanes
  output logic [255:0] result             // two cycles later, clipped to 16 bits
);

  localparam int SUM_BITS = 25;
  localparam int SCALES = 5;
  localparam int DIGITS = 8;
  localparam int MAX_ROWS = 16;
  localparam int ROW_BITS = 10;

  function automatic int dst4(int k, int n);
    return int'(DST7_4[k][n]);
  endfunction

  function automatic int dct2(int k, int n);
    return int'(DCT2_2[k][n]);
  endfunction

  // Rounding shifts of the passes: forward 2 and 4 points horizontal, forward 2 points
  // vertical and inverse vertical, forward 4 points vertical, inverse horizontal
  function automatic int scale_of(int t);
    case (t)
      0: return 2;
      1: return 3;
      2: return 7;
      3: return 8;
      default: return 10;
    endcase
  endfunction

  // Canonical signed digit at a bit position: -1, 0 or 1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = value < 0 ? -value : value;
    digit = 0;
    for (int p = 0; p <= position; p++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = rest % 4 == 1 ? 1 : -1;
        rest = rest - digit;
      end
      rest = rest / 2;
    end
    return value < 0 ? -digit : digit;
  endfunction

  // Rows of output lane o, packed: row r at [ROW_BITS*r +: ROW_BITS] is two-point * 512 +
  // negative * 256 + operand lane * 16 + bit; above them the row count and the constants of
  // the 4-point and the 2-point rows. A row keeps the 16 bits of its operand with the sign bit
  // inverted, less 2^(15 + bit), and a negative digit row is ~v << p, less 2^p.
  localparam int TABLE_BITS = ROW_BITS * MAX_ROWS + 72;

  function automatic logic [TABLE_BITS-1:0] row_table(int o);
    logic [TABLE_BITS-1:0] table_value;
    int count;
    int constant [2];
    int coefficient;
    int digit;
    int lane;
    table_value = '0;
    count = 0;
    constant[0] = 0;
    constant[1] = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int n = 0; n < (mode == 0 ? 4 : 2); n++) begin
        coefficient = mode == 0 ? dst4(o / 4, n) : dct2(o / 8, n);
        lane = mode == 0 ? 4 * n + o % 4 : 8 * n + o % 8;
        for (int p = 0; p < DIGITS; p++) begin
          digit = csd_digit(coefficient, p);
          if (digit != 0) begin
            table_value[ROW_BITS*count +: ROW_BITS] = ROW_BITS'(512 * mode + (digit < 0 ? 256 : 0) + 16 * lane + p);
            constant[mode] = constant[mode] + (digit < 0 ? 1 << p : 0) - (1 << (15 + p));
            count++;
          end
        end
      end
    end
    table_value[ROW_BITS*MAX_ROWS +: 8] = 8'(count);
    table_value[ROW_BITS*MAX_ROWS+8 +: 32] = 32'(constant[0]);
    table_value[ROW_BITS*MAX_ROWS+40 +: 32] = 32'(constant[1]);
    return table_value;
  endfunction

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int level;
    level = 0;
    while (rows_after(rows, level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Operand register
  logic [15:0] x [16];
  logic four_point_q;
  logic [SCALES-1:0] scale_next;
  logic [SCALES-1:0] shift_q;

  for (genvar t = 0; t < SCALES; t++) begin : g_scale
    assign scale_next[t] = shift == 4'(scale_of(t));
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      x[i] <= operand[16*i +: 16];
    end
    four_point_q <= four_point;
    shift_q <= scale_next;
  end

  // Rounding offset of the pass
  logic [SUM_BITS-1:0] rounding;

  always_comb begin
    rounding = '0;
    for (int t = 0; t < SCALES; t++) begin
      if (shift_q[t]) begin
        rounding = SUM_BITS'(1) << (scale_of(t) - 1);
      end
    end
  end

  // Rows and 3:2 counters down to two rows, registered
  logic [1:0][SUM_BITS-1:0] sum_q [16];
  logic [SCALES-1:0] scale_q;

  always_ff @(posedge clk) begin
    scale_q <= shift_q;
  end

  for (genvar o = 0; o < 16; o++) begin : g_output
    localparam logic [TABLE_BITS-1:0] ROW_TABLE = row_table(o);
    localparam int ROWS = int'(ROW_TABLE[ROW_BITS*MAX_ROWS +: 8]) + 1;
    localparam int LEVELS = tree_levels(ROWS);
    localparam int FOUR_CONSTANT = int'(ROW_TABLE[ROW_BITS*MAX_ROWS+8 +: 32]);
    localparam int TWO_CONSTANT = int'(ROW_TABLE[ROW_BITS*MAX_ROWS+40 +: 32]);

    logic [SUM_BITS-1:0] row [ROWS];

    for (genvar r = 0; r < ROWS - 1; r++) begin : g_row
      localparam int INFO = int'(ROW_TABLE[ROW_BITS*r +: ROW_BITS]);
      localparam bit TWO_POINT = INFO >= 512;
      localparam bit NEGATIVE = (INFO / 256) % 2 == 1;
      localparam int LANE = (INFO / 16) % 16;
      localparam int POSITION = INFO % 16;

      logic [15:0] value;

      assign value = NEGATIVE ? ~x[LANE] : x[LANE];
      assign row[r] = four_point_q != TWO_POINT ? SUM_BITS'({~value[15], value[14:0]}) << POSITION : '0;
    end

    always_comb begin
      if (four_point_q) begin
        row[ROWS-1] = rounding + SUM_BITS'(FOUR_CONSTANT);
      end else begin
        row[ROWS-1] = rounding + SUM_BITS'(TWO_CONSTANT);
      end
    end

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_after(ROWS, level > 0 ? level - 1 : 0);
      localparam int GROUPS = COUNT / 3;

      logic [SUM_BITS-1:0] value [ROWS];

      if (level == 0) begin : g_first
        assign value = row;
      end else begin : g_counters
        for (genvar g = 0; g < GROUPS; g++) begin : g_counter
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;

          assign a = g_level[level-1].value[3*g];
          assign b = g_level[level-1].value[3*g+1];
          assign c = g_level[level-1].value[3*g+2];
          assign value[2*g] = a ^ b ^ c;
          assign value[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 2 * GROUPS; r < ROWS; r++) begin : g_pass
          if (r < 2 * GROUPS + COUNT % 3) begin : g_keep
            assign value[r] = g_level[level-1].value[r+GROUPS];
          end else begin : g_unused
            assign value[r] = '0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      sum_q[o][0] <= g_level[LEVELS].value[0];
      sum_q[o][1] <= g_level[LEVELS].value[1];
    end
  end

  // Sum, scaling and clipping, with the overflow of each shift found beside the shift
  for (genvar i = 0; i < 16; i++) begin : g_result
    logic signed [SUM_BITS-1:0] sum;
    logic [15:0] shifted [SCALES];
    logic [SCALES-1:0] shift_overflow;
    logic [15:0] scaled;
    logic overflow;

    assign sum = signed'(sum_q[i][0] + sum_q[i][1]);

    for (genvar t = 0; t < SCALES; t++) begin : g_shift
      localparam int SCALE = scale_of(t);

      assign shifted[t] = 16'(sum >>> SCALE);

      if (15 + SCALE < SUM_BITS) begin : g_check
        assign shift_overflow[t] = sum[SUM_BITS-1:15+SCALE] != {(SUM_BITS - 15 - SCALE){sum[SUM_BITS-1]}};
      end else begin : g_fits
        assign shift_overflow[t] = 1'b0;
      end
    end

    always_comb begin
      scaled = '0;
      for (int t = 0; t < SCALES; t++) begin
        scaled = scaled | (shifted[t] & {16{scale_q[t]}});
      end
    end

    assign overflow = |(shift_overflow & scale_q);

    always_comb begin
      if (!overflow) begin
        result[16*i +: 16] = scaled;
      end else if (sum[SUM_BITS-1]) begin
        result[16*i +: 16] = 16'h8000;
      end else begin
        result[16*i +: 16] = 16'h7fff;
      end
    end
  end

endmodule
