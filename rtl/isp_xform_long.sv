// Long transform engine: eight outputs a cycle of a 16-point DST-VII (two cycles a vector) or
// an 8-point one (a cycle a vector), forward matrix only, fed in permuted order for an inverse
// pass. Most 16-point rows obey M[r][k] + M[r][9-k] = M[r][11+k], so an output needs only ten
// constant multiples of pairwise input sums and one of 77, and the other rows take the same
// constants on three-input sums, or five more multiples of 77 for the row of 77s. Each adder row
// of an output picks its signed-digit term by mode, so an output has only as many rows as its
// busiest mode has digits.

module isp_xform_long import isp_pkg::*; import isp_tables_pkg::*; (
  input  logic clk,
  input  logic sixteen_point,             // 1: 16-point, 0: 8-point (lanes 0 to 7)
  input  logic half,                      // 16-point: outputs 8 to 15 of the vector
  input  logic [3:0] shift,               // rounding shift of the pass
  input  logic [255:0] operand,           // issue cycle, 16-bit two's complement lanes
  output logic [127:0] result             // registered three cycles after the issue cycle
);

  localparam int SLOTS = 16;
  localparam int SOURCES = 29;
  localparam int SUM_BITS = 28;
  localparam int DIGITS = 8;
  localparam int TREE_LEVELS = 6;         // 3:2 counter levels before the partial register
  localparam int SCALES = 5;

  // Source numbering
  localparam int SOURCE_A = 0;            // x[k] + x[11+k]
  localparam int SOURCE_B = 5;            // x[9-k] + x[11+k]
  localparam int SOURCE_C = 10;           // x[k] - x[9-k]
  localparam int SOURCE_D = 15;           // x[k] + x[9-k] - x[11+k]
  localparam int SOURCE_X10 = 20;
  localparam int SOURCE_X = 21;           // x[0] to x[7], 8-point mode
  localparam int INVERTED = 64;
  localparam int NO_TERM = -1;

  // Table access
  function automatic int m16(int k, int n);
    return int'(DST7_16[k][n]);
  endfunction

  function automatic int m8(int k, int n);
    return int'(DST7_8[k][n]);
  endfunction

  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  // Slot s multiplies by M16[0][s], so slots 0 to 9 hold 8 .. 73 and slots 10 to 15 hold 77
  function automatic int slot_constant(int s);
    return m16(0, s < 11 ? s : 10);
  endfunction

  function automatic int slot_of(int value);
    for (int s = 0; s < 11; s++) begin
      if (m16(0, s) == value) begin
        return s;
      end
    end
    return NO_TERM;
  endfunction

  function automatic int term(int coefficient, int source);
    return coefficient < 0 ? source + INVERTED : source;
  endfunction

  // Term of slot s for output j in the 16-point half of mode 0 or 1
  function automatic int slot_term(int mode, int j, int s);
    int row;
    int found;
    bit [SLOTS-1:0] used;
    int value;
    int slot;
    int group;
    int p;
    int q;
    int w;

    found = NO_TERM;
    used = '0;

    row = j + 8 * mode;

    // rows with a zero at sample 10 take three-input sums
    if (m16(row, 10) == 0) begin
      for (int k = 0; k < 5; k++) begin
        value = slot_of(magnitude(m16(row, k)));
        if (value >= 0) begin
          used[value] = 1'b1;
        end
      end
      for (int k = 0; k < 5; k++) begin
        value = magnitude(m16(row, k));
        if (slot_of(value) >= 0) begin
          if (slot_of(value) == s) begin
            found = term(m16(row, k), SOURCE_D + k);
          end
        end else begin
          for (int pair = 0; pair < 5; pair++) begin
            if (m16(0, pair) + m16(0, 9 - pair) == value && !used[pair] && !used[9-pair]) begin
              used[pair] = 1'b1;
              used[9-pair] = 1'b1;
              if (s == pair || s == 9 - pair) begin
                found = term(m16(row, k), SOURCE_D + k);
              end
              break;
            end
          end
        end
      end
      return found;
    end

    // other rows: sample 10, then two products per group on the two smaller coefficients;
    // a second 77 takes the next free slot from 11 on
    for (int t = 0; t < 11; t++) begin
      if (t == 0) begin
        p = m16(row, 10);
        value = SOURCE_X10;
      end else begin
        group = (t - 1) / 2;
        p = m16(row, group);
        q = m16(row, 9 - group);
        w = m16(row, 11 + group);
        if (magnitude(w) >= magnitude(p) && magnitude(w) >= magnitude(q)) begin
          value = t % 2 == 1 ? SOURCE_A + group : SOURCE_B + group;
          p = t % 2 == 1 ? p : q;
        end else if (magnitude(p) >= magnitude(q)) begin
          value = t % 2 == 1 ? SOURCE_A + group : SOURCE_C + group;
          p = t % 2 == 1 ? w : -q;
        end else begin
          value = t % 2 == 1 ? SOURCE_C + group : SOURCE_B + group;
          p = t % 2 == 1 ? p : w;
        end
      end
      if (p != 0) begin
        slot = slot_of(magnitude(p));
        if (used[slot]) begin
          slot = 11;
          while (used[slot]) begin
            slot++;
          end
        end
        used[slot] = 1'b1;
        if (slot == s) begin
          found = term(p, value);
        end
      end
    end
    return found;
  endfunction

  // Canonical signed digit at a bit position: -1, 0 or 1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest = magnitude(value);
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

  // Significant bits of each source
  function automatic int source_width(int index);
    if (index >= SOURCE_D && index < SOURCE_D + 5) begin
      return 18;
    end
    if (index < SOURCE_D) begin
      return 17;
    end
    return 16;
  endfunction

  // Signed-digit terms of output j in a mode (0 and 1: the 16-point halves, 2: 8-point), highest
  // positions first, packed: term t at [TERM_BITS*t +: TERM_BITS] is negative * 512 +
  // position * 32 + source, with the term count and the constant of the terms above them. A
  // negative term takes ~v = -v - 1, which is made up by adding 2^position. A term keeps only
  // the significant bits of its source with the sign bit inverted, which adds
  // 2^(width - 1 + position), taken away again by the constant.
  localparam int TERM_BITS = 10;
  localparam int MAX_TERMS = 32;
  localparam int TABLE_BITS = TERM_BITS * MAX_TERMS + 40;

  function automatic logic [TABLE_BITS-1:0] term_table(int mode, int j);
    logic [TABLE_BITS-1:0] table_value;
    int count;
    int constant;
    int found;
    int coefficient;
    int source;
    int digit;
    table_value = '0;
    count = 0;
    constant = 0;
    for (int p = DIGITS - 1; p >= 0; p--) begin
      for (int s = 0; s < SLOTS; s++) begin
        coefficient = 0;
        source = 0;
        if (mode == 2) begin
          if (s < 8) begin
            coefficient = m8(j, s);
            source = SOURCE_X + s;
          end
        end else begin
          found = slot_term(mode, j, s);
          if (found != NO_TERM) begin
            coefficient = found >= INVERTED ? -slot_constant(s) : slot_constant(s);
            source = found % INVERTED;
          end
        end
        digit = csd_digit(coefficient, p);
        if (digit != 0) begin
          table_value[TERM_BITS*count +: TERM_BITS] = TERM_BITS'((digit < 0 ? 512 : 0) + 32 * p + source);
          if (digit < 0) begin
            constant = constant + (1 << p);
          end
          constant = constant - (1 << (source_width(source) - 1 + p));
          count++;
        end
      end
    end
    table_value[TERM_BITS*MAX_TERMS +: 8] = 8'(count);
    table_value[TERM_BITS*MAX_TERMS+8 +: 32] = 32'(constant);
    return table_value;
  endfunction

  function automatic int term_count(logic [TABLE_BITS-1:0] table_value);
    return int'(table_value[TERM_BITS*MAX_TERMS +: 8]);
  endfunction

  function automatic int term_constant(logic [TABLE_BITS-1:0] table_value);
    return int'(signed'(table_value[TERM_BITS*MAX_TERMS+8 +: 32]));
  endfunction

  function automatic int term_info(logic [TABLE_BITS-1:0] table_value, int t);
    return t < term_count(table_value) ? int'(table_value[TERM_BITS*t +: TERM_BITS]) : NO_TERM;
  endfunction

  // Adder row of a term, zero for no term
  function automatic logic [SUM_BITS-1:0] term_row(logic [SUM_BITS-1:0] value, int info);
    logic [SUM_BITS-1:0] bits;
    logic [SUM_BITS-1:0] row_value;
    int width;
    row_value = '0;
    if (info != NO_TERM) begin
      width = source_width(info % 32);
      bits = info >= 512 ? ~value : value;
      for (int b = 0; b < width - 1; b++) begin
        row_value[b] = bits[b];
      end
      row_value[width-1] = ~bits[width-1];
      row_value = row_value << ((info / 32) % 16);
    end
    return row_value;
  endfunction

  // Rows left after some levels of 3:2 counters
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Rounding shifts of the passes: forward 8 and 16 points horizontal, inverse vertical,
  // forward 8 and 16 points vertical (inverse horizontal shares 10)
  function automatic int scale_of(int t);
    case (t)
      0: return 4;
      1: return 5;
      2: return 7;
      3: return 9;
      default: return 10;
    endcase
  endfunction

  // Parallel-prefix sum for the input sums, which share the issue cycle with the array read
  function automatic logic [SUM_BITS-1:0] prefix_sum(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b, logic carry_in);
    logic [SUM_BITS-1:0] carry_generate;
    logic [SUM_BITS-1:0] carry_propagate;
    logic [SUM_BITS-1:0] next_generate;
    logic [SUM_BITS-1:0] next_propagate;
    logic [SUM_BITS-1:0] carry;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
    for (int distance = 1; distance < SUM_BITS; distance = 2 * distance) begin
      next_generate = carry_generate;
      next_propagate = carry_propagate;
      for (int i = distance; i < SUM_BITS; i++) begin
        next_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-distance]);
        next_propagate[i] = carry_propagate[i] & carry_propagate[i-distance];
      end
      carry_generate = next_generate;
      carry_propagate = next_propagate;
    end
    carry = {carry_generate[SUM_BITS-2:0], carry_in};
    return a ^ b ^ carry;
  endfunction

  // Input sums, registered
  logic signed [15:0] x [16];
  logic [SOURCES-1:0][SUM_BITS-1:0] source_next;
  logic [SOURCES-1:0][SUM_BITS-1:0] source;
  logic [SCALES-1:0] scale_next;
  logic [SCALES-1:0] shift_q;

  for (genvar i = 0; i < 16; i++) begin : g_lane
    assign x[i] = signed'(operand[16*i +: 16]);
  end

  for (genvar t = 0; t < SCALES; t++) begin : g_scale
    assign scale_next[t] = shift == 4'(scale_of(t));
  end

  for (genvar k = 0; k < 5; k++) begin : g_group
    logic [SUM_BITS-1:0] first;
    logic [SUM_BITS-1:0] second;
    logic [SUM_BITS-1:0] third;
    logic [SUM_BITS-1:0] triple_sum;
    logic [SUM_BITS-1:0] triple_carry;

    assign first = SUM_BITS'(x[k]);
    assign second = SUM_BITS'(x[9-k]);
    assign third = SUM_BITS'(x[11+k]);
    assign source_next[SOURCE_A+k] = signed'(prefix_sum(first, third, 1'b0));
    assign source_next[SOURCE_B+k] = signed'(prefix_sum(second, third, 1'b0));
    assign source_next[SOURCE_C+k] = signed'(prefix_sum(first, ~second, 1'b1));

    // the three-input sum goes through one 3:2 counter first
    assign triple_sum = first ^ second ^ ~third;
    assign triple_carry = ((first & second) | (first & ~third) | (second & ~third)) << 1;
    assign source_next[SOURCE_D+k] = signed'(prefix_sum(triple_sum, triple_carry, 1'b1));
  end

  assign source_next[SOURCE_X10] = SUM_BITS'(x[10]);

  for (genvar n = 0; n < 8; n++) begin : g_eight
    assign source_next[SOURCE_X+n] = SUM_BITS'(x[n]);
  end

  always_ff @(posedge clk) begin
    source <= source_next;
    shift_q <= scale_next;
  end

  // Rounding offset of the pass, plus 2^(15 + shift), which moves the 16-bit output range to
  // 0 .. 2^(16 + shift) so that the clipping needs only a zero test of the top bits
  logic [SUM_BITS-1:0] rounding;

  always_comb begin
    rounding = '0;
    for (int t = 0; t < SCALES; t++) begin
      if (shift_q[t]) begin
        rounding = (SUM_BITS'(1) << (scale_of(t) - 1)) + (SUM_BITS'(1) << (15 + scale_of(t)));
      end
    end
  end

  // Outputs: operand selection, partial products and six levels of 3:2 counters, then the
  // final sum of the rows left, scaling and clipping into the output register
  logic [SCALES-1:0] scale_q;

  always_ff @(posedge clk) begin
    scale_q <= shift_q;
  end

  for (genvar j = 0; j < 8; j++) begin : g_output
    localparam logic [TABLE_BITS-1:0] LOW_TERMS = term_table(0, j);
    localparam logic [TABLE_BITS-1:0] HIGH_TERMS = term_table(1, j);
    localparam logic [TABLE_BITS-1:0] EIGHT_TERMS = term_table(2, j);
    localparam int SIXTEEN_ROWS = term_count(LOW_TERMS) > term_count(HIGH_TERMS) ? term_count(LOW_TERMS) : term_count(HIGH_TERMS);
    localparam int ROWS = (SIXTEEN_ROWS > term_count(EIGHT_TERMS) ? SIXTEEN_ROWS : term_count(EIGHT_TERMS)) + 1;
    localparam int LEVELS = TREE_LEVELS;
    localparam int KEEP = rows_after(ROWS, LEVELS);
    localparam int OFFSET_LOW = term_constant(LOW_TERMS);
    localparam int OFFSET_HIGH = term_constant(HIGH_TERMS);
    localparam int OFFSET_EIGHT = term_constant(EIGHT_TERMS);

    logic low_q;
    logic high_q;
    logic eight_q;

    // the mode is registered for each output to spread its load
    always_ff @(posedge clk) begin
      low_q <= sixteen_point && !half;
      high_q <= sixteen_point && half;
      eight_q <= !sixteen_point;
    end

    logic [SUM_BITS-1:0] offset;
    logic [SUM_BITS-1:0] row [ROWS];

    // partial product rows, one term of each mode
    for (genvar r = 0; r < ROWS - 1; r++) begin : g_row
      localparam int TERM_LOW = term_info(LOW_TERMS, r);
      localparam int TERM_HIGH = term_info(HIGH_TERMS, r);
      localparam int TERM_EIGHT = term_info(EIGHT_TERMS, r);

      logic [SUM_BITS-1:0] row_low;
      logic [SUM_BITS-1:0] row_high;
      logic [SUM_BITS-1:0] row_eight;

      assign row_low = term_row(source[TERM_LOW < 0 ? 0 : TERM_LOW % 32], TERM_LOW);
      assign row_high = term_row(source[TERM_HIGH < 0 ? 0 : TERM_HIGH % 32], TERM_HIGH);
      assign row_eight = term_row(source[TERM_EIGHT < 0 ? 0 : TERM_EIGHT % 32], TERM_EIGHT);
      assign row[r] = ({SUM_BITS{low_q}} & row_low) | ({SUM_BITS{high_q}} & row_high) | ({SUM_BITS{eight_q}} & row_eight);
    end

    always_comb begin
      if (low_q) begin
        offset = rounding + SUM_BITS'(OFFSET_LOW);
      end else if (high_q) begin
        offset = rounding + SUM_BITS'(OFFSET_HIGH);
      end else begin
        offset = rounding + SUM_BITS'(OFFSET_EIGHT);
      end
    end

    assign row[ROWS-1] = offset;

    // 3:2 counters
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

    logic [SUM_BITS-1:0] partial_q [KEEP];

    always_ff @(posedge clk) begin
      for (int r = 0; r < KEEP; r++) begin
        partial_q[r] <= g_level[LEVELS].value[r];
      end
    end

    // Final sum, scaling and clipping. The overflow of each shift is found from the sum
    // itself, beside the shift, to keep the selects off the clipping path. The sum is offset
    // by 2^(15 + shift), so its top bit marks a negative overflow and the output takes its
    // bit 15 inverted.
    logic signed [SUM_BITS-1:0] sum;
    logic [15:0] shifted [SCALES];
    logic [SCALES-1:0] shift_overflow;
    logic [15:0] scaled;
    logic overflow;

    always_comb begin
      sum = '0;
      for (int r = 0; r < KEEP; r++) begin
        sum = sum + signed'(partial_q[r]);
      end
    end

    for (genvar t = 0; t < SCALES; t++) begin : g_shift
      localparam int SCALE = scale_of(t);

      assign shifted[t] = {~sum[15+SCALE], sum[14+SCALE:SCALE]};
      assign shift_overflow[t] = |sum[SUM_BITS-1:16+SCALE];
    end

    always_comb begin
      scaled = '0;
      for (int t = 0; t < SCALES; t++) begin
        scaled = scaled | (shifted[t] & {16{scale_q[t]}});
      end
    end

    assign overflow = |(shift_overflow & scale_q);

    always_ff @(posedge clk) begin
      if (!overflow) begin
        result[16*j +: 16] <= scaled;
      end else if (sum[SUM_BITS-1]) begin
        result[16*j +: 16] <= 16'h8000;
      end else begin
        result[16*j +: 16] <= 16'h7fff;
      end
    end
  end

endmodule
