// Rate and distortion cost of one candidate, with the early exit.
// Each level beat is reduced on arrival to clipped magnitudes and escape sums, queued, and looked
// up in the rate table four levels a cycle. A finished line is weighted by lambda and
// added to any SSE beat that is ready in the same cycle to form the registered increment. The
// accumulator adds the increment with saturation and compares against the best copy in one cycle.

module isp_cost import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic [2:0] strip_log2_height,
  input  logic [4:0] total_beats,
  input  logic [LAMBDA_BITS-1:0] lambda,
  input  logic [RATE_BITS*RATE_ENTRIES-1:0] rate_table,
  input  logic [COST_BITS-1:0] best_cost,
  input  logic lvl_valid,
  input  logic [1:0] lvl_beat,
  input  logic [255:0] lvl_value,
  input  logic sse_valid,
  input  logic [23:0] sse_value,
  output logic [COST_BITS-1:0] cost,
  output logic complete,
  output logic exited
);

  localparam int LOOKUPS = 4;

  // Rate table entries
  logic [RATE_BITS-1:0] rate_entry [RATE_ENTRIES];

  for (genvar i = 0; i < RATE_ENTRIES; i++) begin : g_entry
    assign rate_entry[i] = rate_table[RATE_BITS*i +: RATE_BITS];
  end

  // Clipped magnitude and escape term of each arriving level
  logic [63:0] arrival_magnitudes;
  logic [4:0] arrival_escape [16];
  logic [27:0] arrival_escape_sums;

  for (genvar j = 0; j < 16; j++) begin : g_arrival
    logic signed [15:0] level;
    logic escaping;
    logic [15:0] excess;
    logic [3:0] top_bit;

    // Only the low four bits of the magnitude are needed below 15, so no full negation is built
    assign level = signed'(lvl_value[16*j +: 16]);
    assign escaping = level[15] ? level <= -16'sd15 : level >= 16'sd15;
    assign excess = level[15] ? 16'(~level) - 16'd13 : 16'(level) - 16'd14;

    always_comb begin
      top_bit = '0;
      for (int b = 0; b < 16; b++) begin
        if (excess[b]) begin
          top_bit = 4'(b);
        end
      end
    end

    always_comb begin
      if (escaping) begin
        arrival_magnitudes[4*j +: 4] = 4'd15;
        arrival_escape[j] = {top_bit, 1'b1};
      end else begin
        arrival_magnitudes[4*j +: 4] = level[15] ? 4'(-level[3:0]) : level[3:0];
        arrival_escape[j] = '0;
      end
    end
  end

  // One escape sum for each group of four levels
  for (genvar g = 0; g < 4; g++) begin : g_escape
    assign arrival_escape_sums[7*g +: 7] = 7'(arrival_escape[4*g]) + 7'(arrival_escape[4*g+1])
                                         + 7'(arrival_escape[4*g+2]) + 7'(arrival_escape[4*g+3]);
  end

  // Queue of reduced beats
  logic [63:0] queue_magnitudes [4];
  logic [27:0] queue_escape_sums [4];
  logic [1:0] queue_beat [4];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [1:0] group;
  logic reading;
  logic pop;

  assign reading = queue_count != 3'd0;
  assign pop = reading && group == 2'd3;

  always_ff @(posedge clk) begin
    if (lvl_valid) begin
      queue_magnitudes[write_pointer] <= arrival_magnitudes;
      queue_escape_sums[write_pointer] <= arrival_escape_sums;
      queue_beat[write_pointer] <= lvl_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      group <= '0;
    end else begin
      if (lvl_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (reading) begin
        group <= group + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(lvl_valid) - 3'(pop);
    end
  end

  // Table indices of four levels a cycle, registered as three one-hot fields (position class,
  // magnitude bits 3:2 and 1:0), so that the index decode is done here and not in the cycle of
  // the 64-entry look-up and the pair sum.
  logic [15:0] group_magnitudes;
  logic [1:0] read_beat;
  logic [3:0] row_mask;
  logic [3:0] class_next [LOOKUPS];
  logic [3:0] high_next [LOOKUPS];
  logic [3:0] low_next [LOOKUPS];
  logic [3:0] index_class [LOOKUPS];
  logic [3:0] index_high [LOOKUPS];
  logic [3:0] index_low [LOOKUPS];
  logic [6:0] index_escape;
  logic index_first;
  logic index_last;
  logic index_valid;

  assign group_magnitudes = queue_magnitudes[read_pointer][16*group +: 16];
  assign read_beat = queue_beat[read_pointer];
  assign row_mask = 4'((5'd1 << strip_log2_height) - 5'd1);

  always_comb begin
    for (int i = 0; i < LOOKUPS; i++) begin
      logic [5:0] position;
      logic [5:0] column;
      logic [5:0] row;
      logic [5:0] diagonal;

      // Levels are column-major within the strip
      position = {read_beat, group, 2'(i)};
      column = position >> strip_log2_height;
      row = {2'b00, position[3:0] & row_mask};
      diagonal = column + row;

      class_next[i][0] = diagonal == 6'd0;
      class_next[i][1] = diagonal != 6'd0 && diagonal <= 6'd2;
      class_next[i][2] = diagonal > 6'd2 && diagonal <= 6'd5;
      class_next[i][3] = diagonal > 6'd5;

      for (int v = 0; v < 4; v++) begin
        high_next[i][v] = group_magnitudes[4*i+2 +: 2] == 2'(v);
        low_next[i][v] = group_magnitudes[4*i +: 2] == 2'(v);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      index_class <= class_next;
      index_high <= high_next;
      index_low <= low_next;
      index_escape <= queue_escape_sums[read_pointer][7*group +: 7];
      index_first <= group == 2'd0;
      index_last <= group == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= reading;
    end
  end

  // Look-ups as an AND-OR over the entries, added in pairs
  logic [RATE_BITS-1:0] rate [LOOKUPS];

  for (genvar i = 0; i < LOOKUPS; i++) begin : g_lookup
    logic [RATE_ENTRIES-1:0] select;

    for (genvar e = 0; e < RATE_ENTRIES; e++) begin : g_select
      assign select[e] = index_class[i][e/16] && index_high[i][(e/4)%4] && index_low[i][e%4];
    end

    for (genvar b = 0; b < RATE_BITS; b++) begin : g_bit
      logic [RATE_ENTRIES-1:0] column;

      for (genvar e = 0; e < RATE_ENTRIES; e++) begin : g_entry
        assign column[e] = rate_entry[e][b];
      end

      assign rate[i][b] = |(select & column);
    end
  end

  logic [12:0] pair_rate [2];
  logic [6:0] pair_escape;
  logic pair_first;
  logic pair_last;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (index_valid) begin
      pair_rate[0] <= 13'(rate[0]) + 13'(rate[1]);
      pair_rate[1] <= 13'(rate[2]) + 13'(rate[3]);
      pair_escape <= index_escape;
      pair_first <= index_first;
      pair_last <= index_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= index_valid;
    end
  end

  // Line rate over four groups
  logic [16:0] group_rate;
  logic [16:0] line_rate;
  logic line_valid;

  assign group_rate = 17'(pair_rate[0]) + 17'(pair_rate[1]) + {6'b0, pair_escape, 4'b0};

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_first) begin
        line_rate <= group_rate;
      end else begin
        line_rate <= line_rate + group_rate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= pair_valid && pair_last;
    end
  end

  // Lambda weighting, split at bit 12 of lambda to fit the cycle
  logic [28:0] product_low;
  logic [28:0] product_high;
  logic product_valid;
  logic [28:0] rounded_low;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      product_low <= line_rate * lambda[11:0];
      product_high <= line_rate * lambda[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= line_valid;
    end
  end

  assign rounded_low = product_low + 29'd2048;

  // Increment
  logic [COST_BITS-1:0] weighted;
  logic [COST_BITS-1:0] distortion;
  logic [COST_BITS-1:0] increment;
  logic increment_valid;
  logic increment_line;
  logic increment_beat;

  assign weighted = product_valid ? COST_BITS'(product_high) + COST_BITS'(rounded_low >> 12) : '0;
  assign distortion = sse_valid ? COST_BITS'(sse_value) : '0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      increment <= '0;
      increment_valid <= 1'b0;
      increment_line <= 1'b0;
      increment_beat <= 1'b0;
    end else begin
      increment <= weighted + distortion;
      increment_valid <= product_valid || sse_valid;
      increment_line <= product_valid;
      increment_beat <= sse_valid;
    end
  end

  // Accumulate, saturate and compare in one cycle
  logic [COST_BITS:0] sum_wide;
  logic [COST_BITS-1:0] sum;
  logic over_best;
  logic [4:0] lines;
  logic [4:0] beats;
  logic [4:0] lines_next;
  logic [4:0] beats_next;

  assign sum_wide = {1'b0, cost} + {1'b0, increment};
  assign sum = sum_wide[COST_BITS] ? '1 : sum_wide[COST_BITS-1:0];
  assign over_best = sum > best_cost;
  assign lines_next = lines + 5'(increment_line);
  assign beats_next = beats + 5'(increment_beat);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cost <= '0;
      exited <= 1'b0;
      complete <= 1'b0;
      lines <= '0;
      beats <= '0;
    end else if (increment_valid && !exited) begin
      cost <= sum;
      exited <= over_best;
      complete <= !over_best && lines_next == total_beats && beats_next == total_beats;
      lines <= lines_next;
      beats <= beats_next;
    end
  end

endmodule
