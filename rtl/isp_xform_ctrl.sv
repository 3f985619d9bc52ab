// Sequencer of the transform path. Each pass issues its items in order as soon as their data is
// in the array, which it learns by counting the results that have landed: the forward
// horizontal pass from the first residual beat on, the forward vertical pass once the
// columns of an item are complete, the inverse vertical pass once its level beat is
// dequantized, the inverse horizontal pass once every inverse vertical result is in.

module isp_xform_ctrl import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [2:0] strip_log2_width,
  input  logic [2:0] strip_log2_height,
  input  logic residual_valid,            // a residual beat is in the buffer
  input  logic [1:0] residual_beat,

  // long engine operands: the array, or a beat of the residual buffer, one-hot, whose second
  // row feeds lanes 0 to 7 where high (8-point rows)
  output logic long_array,
  output logic [3:0] residual_low,
  output logic [3:0] residual_high,

  // long engine issue
  output logic long_sixteen,
  output logic long_half,
  output logic [3:0] long_shift,

  // short engine issue
  output logic short_residual,
  output logic short_four,
  output logic [3:0] short_shift,

  // operand reads from the transposition array in the next cycle
  output logic read_short_forward,
  output logic read_short_inverse,
  output logic read_short_raster,
  output logic read_long_forward,
  output logic read_long_inverse,
  output logic read_long_row,
  output logic [1:0] read_item,

  // results into the transposition array
  output logic write_long_row,
  output logic write_long_column,
  output logic write_short_raster,
  output logic write_short_column,
  output logic [1:0] write_item,
  output logic write_half,

  // coefficient beats for the quantizer
  output logic coefficient_load_short,
  output logic coefficient_load_low,      // long result into lanes 0 to 7
  output logic coefficient_load_high,     // long result into lanes 8 to 15
  output logic coefficient_valid,
  output logic [1:0] coefficient_beat,

  // inverse residual beats
  output logic inverse_load_short,
  output logic inverse_load_long,
  output logic inverse_load_part,        // 16 points: second half, 8 points: odd row
  output logic inverse_valid,
  output logic [1:0] inverse_beat
);

  localparam logic [1:0] FORWARD_H = 2'd0;
  localparam logic [1:0] FORWARD_V = 2'd1;
  localparam logic [1:0] INVERSE_V = 2'd2;
  localparam logic [1:0] INVERSE_H = 2'd3;

  // Strip shape, registered: it is steady from c0, at least a cycle before the first
  // prediction beat
  logic long_rows;
  logic long_columns;
  logic sixteen_wide;
  logic sixteen_tall;
  logic four_wide;
  logic four_tall;
  logic [3:0] height;
  logic [2:0] beats;
  logic [3:0] forward_h_items;
  logic [3:0] vertical_items;
  logic [3:0] inverse_h_items;
  logic [3:0] forward_h_shift;
  logic [3:0] forward_v_shift;

  always_ff @(posedge clk) begin
    long_rows <= strip_log2_width >= 3'd3;
    long_columns <= strip_log2_height >= 3'd3;
    sixteen_wide <= strip_log2_width == 3'd4;
    sixteen_tall <= strip_log2_height == 3'd4;
    four_wide <= strip_log2_width == 3'd2;
    four_tall <= strip_log2_height == 3'd2;
    height <= 4'd1 << strip_log2_height;
    beats <= 3'd1 << (strip_log2_width + strip_log2_height - 3'd4);
    forward_h_shift <= 4'(strip_log2_width) + 4'd1;
    forward_v_shift <= 4'(strip_log2_height) + 4'd6;
  end

  assign forward_h_items = long_rows ? (sixteen_wide ? height << 1 : height) : 4'(beats);
  assign vertical_items = long_columns ? 4'(beats) << 1 : 4'(beats);
  assign inverse_h_items = forward_h_items;

  // Progress of the strip
  logic start;
  logic running;
  logic [3:0] forward_h_count;
  logic [3:0] forward_v_count;
  logic [3:0] inverse_v_count;
  logic [3:0] inverse_h_count;
  logic [3:0] forward_h_done;
  logic [2:0] dequantized_count;
  logic [3:0] inverse_v_done;

  assign start = residual_valid && residual_beat == 2'd0;

  // Forward horizontal items: one a cycle from the first beat on. The item that issues next is
  // kept in registers, item 0 while idle.
  logic forward_h_issue;
  logic [3:0] forward_h_item;
  logic [3:0] forward_h_row;
  logic forward_h_half;
  logic residual_phase;

  assign forward_h_issue = start || (running && forward_h_count < forward_h_items);

  // 16-point rows are taken as outputs 0 to 7 of every row, then outputs 8 to 15, so that the
  // first level beats can start before the second halves are done
  assign forward_h_row = sixteen_wide ? forward_h_item & (height - 4'd1) : forward_h_item;
  assign forward_h_half = sixteen_wide && forward_h_item >= height;

  // Counters of the next cycle unless a strip starts. The decisions below are taken from these
  // and masked by start, to keep the input port off the long count and compare paths.
  logic running_next;
  logic [3:0] forward_h_count_next;
  logic [3:0] forward_v_count_next;
  logic [3:0] inverse_v_count_next;
  logic [3:0] inverse_h_count_next;
  logic [3:0] forward_h_done_next;
  logic [2:0] dequantized_count_next;
  logic [3:0] inverse_v_done_next;
  logic forward_h_landed;
  logic inverse_v_landed;
  logic dequantized;
  logic forward_v_issue;
  logic inverse_v_issue;
  logic inverse_h_issue;

  always_comb begin
    running_next = running;
    forward_h_count_next = forward_h_count + 4'(forward_h_issue);
    forward_v_count_next = forward_v_count + 4'(forward_v_issue);
    inverse_v_count_next = inverse_v_count + 4'(inverse_v_issue);
    inverse_h_count_next = inverse_h_count + 4'(inverse_h_issue);
    forward_h_done_next = forward_h_done + 4'(forward_h_landed);
    dequantized_count_next = dequantized_count + 3'(dequantized);
    inverse_v_done_next = inverse_v_done + 4'(inverse_v_landed);
    if (inverse_h_issue && inverse_h_count_next == inverse_h_items) begin
      running_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      forward_h_count <= '0;
      forward_v_count <= '0;
      inverse_v_count <= '0;
      inverse_h_count <= '0;
      forward_h_done <= '0;
      dequantized_count <= '0;
      inverse_v_done <= '0;
    end else if (start) begin
      running <= 1'b1;
      forward_h_count <= 4'd1;
      forward_v_count <= '0;
      inverse_v_count <= '0;
      inverse_h_count <= '0;
      forward_h_done <= '0;
      dequantized_count <= '0;
      inverse_v_done <= '0;
    end else begin
      running <= running_next;
      forward_h_count <= forward_h_count_next;
      forward_v_count <= forward_v_count_next;
      inverse_v_count <= inverse_v_count_next;
      inverse_h_count <= inverse_h_count_next;
      forward_h_done <= forward_h_done_next;
      dequantized_count <= dequantized_count_next;
      inverse_v_done <= inverse_v_done_next;
    end
  end

  // The next forward horizontal item and where its residual comes from
  logic [3:0] forward_h_item_next;
  logic [3:0] forward_h_row_next;
  logic residual_phase_next;

  always_comb begin
    if (start) begin
      forward_h_item_next = forward_h_items > 4'd1 ? 4'd1 : 4'd0;
      residual_phase_next = forward_h_items > 4'd1;
    end else begin
      forward_h_item_next = running_next && forward_h_count_next < forward_h_items ? forward_h_count_next : 4'd0;
      residual_phase_next = !running_next || forward_h_count_next < forward_h_items;
    end
  end

  assign forward_h_row_next = sixteen_wide ? forward_h_item_next & (height - 4'd1) : forward_h_item_next;

  // Long engine operand selects, registered whole so that each is one gate from the engine's
  // input sums
  logic long_residual_next;

  assign long_residual_next = long_rows && residual_phase_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_h_item <= '0;
      residual_phase <= 1'b1;
      long_array <= 1'b1;
      residual_low <= '0;
      residual_high <= '0;
    end else begin
      forward_h_item <= forward_h_item_next;
      residual_phase <= residual_phase_next;
      long_array <= !long_residual_next;
      if (sixteen_wide) begin
        residual_low <= {4{long_residual_next}} & (4'd1 << forward_h_row_next[1:0]);
        residual_high <= '0;
      end else begin
        residual_low <= {4{long_residual_next && !forward_h_row_next[0]}} & (4'd1 << forward_h_row_next[2:1]);
        residual_high <= {4{long_residual_next && forward_h_row_next[0]}} & (4'd1 << forward_h_row_next[2:1]);
      end
    end
  end

  // The passes that read the array are decided a cycle ahead from the counts of the next cycle,
  // so that the array can decode its reads into registers. An engine serves the forward pass
  // first. The dequantizer may write the array in the same cycle as an engine, because it always
  // writes a later level beat, which lies in other words.
  logic forward_v_plan;
  logic inverse_v_plan;
  logic inverse_h_plan;
  logic [3:0] forward_v_need;
  logic [2:0] inverse_v_need;

  always_comb begin
    forward_v_need = forward_h_items;
    if (sixteen_wide && forward_v_count_next < 4'(beats >> 1)) begin
      forward_v_need = forward_h_items >> 1;
    end
    if (!long_columns) begin
      inverse_v_need = inverse_v_count_next[2:0];
    end else if (sixteen_tall) begin
      inverse_v_need = inverse_v_count_next[3:1];
    end else begin
      inverse_v_need = {1'b0, inverse_v_count_next[2:1]};
    end
  end

  assign forward_v_plan = !start && running_next && forward_h_done_next >= forward_v_need && forward_v_count_next < vertical_items;
  assign inverse_v_plan = !start && running_next && dequantized_count_next > inverse_v_need && inverse_v_count_next < vertical_items
                          && !forward_v_plan;
  assign inverse_h_plan = !start && running_next && inverse_v_done_next == vertical_items && inverse_h_count_next < inverse_h_items;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_v_issue <= 1'b0;
      inverse_v_issue <= 1'b0;
      inverse_h_issue <= 1'b0;
    end else begin
      forward_v_issue <= forward_v_plan;
      inverse_v_issue <= inverse_v_plan;
      inverse_h_issue <= inverse_h_plan;
    end
  end

  // Items of the issuing passes
  logic [2:0] forward_v_column;
  logic forward_v_half;
  logic [2:0] inverse_v_column;
  logic inverse_v_half;
  logic [3:0] inverse_h_row;
  logic inverse_h_half;

  assign forward_v_column = sixteen_tall ? forward_v_count[3:1] : forward_v_count[2:0];
  assign forward_v_half = sixteen_tall && forward_v_count[0];
  assign inverse_v_column = sixteen_tall ? inverse_v_count[3:1] : inverse_v_count[2:0];
  assign inverse_v_half = sixteen_tall && inverse_v_count[0];
  assign inverse_h_row = sixteen_wide ? inverse_h_count >> 1 : inverse_h_count;
  assign inverse_h_half = sixteen_wide && inverse_h_count[0];

  // Engine issue
  logic long_valid;
  logic short_valid;
  logic [1:0] long_operation;
  logic [2:0] long_item;
  logic [1:0] short_operation;
  logic [2:0] short_item;

  always_comb begin
    long_valid = 1'b0;
    long_operation = FORWARD_H;
    long_item = '0;
    long_half = 1'b0;
    long_sixteen = sixteen_wide;
    long_shift = forward_h_shift;
    if (long_rows) begin
      if (forward_h_issue) begin
        long_valid = 1'b1;
        long_item = forward_h_row[2:0];
        long_half = forward_h_half;
      end else if (inverse_h_issue) begin
        long_valid = 1'b1;
        long_operation = INVERSE_H;
        long_item = inverse_h_row[2:0];
        long_half = inverse_h_half;
        long_shift = 4'd10;
      end
    end else if (long_columns) begin
      long_sixteen = sixteen_tall;
      if (forward_v_issue) begin
        long_valid = 1'b1;
        long_operation = FORWARD_V;
        long_item = forward_v_column;
        long_half = forward_v_half;
        long_shift = forward_v_shift;
      end else if (inverse_v_issue) begin
        long_valid = 1'b1;
        long_operation = INVERSE_V;
        long_item = inverse_v_column;
        long_half = inverse_v_half;
        long_shift = 4'd7;
      end
    end
  end

  always_comb begin
    short_valid = 1'b0;
    short_operation = FORWARD_H;
    short_item = '0;
    short_four = 1'b1;
    short_shift = forward_h_shift;
    short_residual = !long_rows && residual_phase;
    if (!long_rows && forward_h_issue) begin
      short_valid = 1'b1;
      short_item = forward_h_item[2:0];
      short_four = four_wide;
    end else if (!long_columns && forward_v_issue) begin
      short_valid = 1'b1;
      short_operation = FORWARD_V;
      short_item = forward_v_count[2:0];
      short_four = four_tall;
      short_shift = forward_v_shift;
    end else if (!long_columns && inverse_v_issue) begin
      short_valid = 1'b1;
      short_operation = INVERSE_V;
      short_item = inverse_v_count[2:0];
      short_four = four_tall;
      short_shift = 4'd7;
    end else if (!long_rows && inverse_h_issue) begin
      short_valid = 1'b1;
      short_operation = INVERSE_H;
      short_item = inverse_h_count[2:0];
      short_four = four_wide;
      short_shift = 4'd10;
    end
  end

  // Array reads of the next cycle, from the decisions taken a cycle ahead, so that the array
  // can decode them into registers
  logic [1:0] forward_v_item_next;
  logic [1:0] inverse_v_item_next;
  logic [1:0] inverse_h_item_next;

  assign forward_v_item_next = long_columns && sixteen_tall ? forward_v_count_next[2:1] : forward_v_count_next[1:0];
  assign inverse_v_item_next = long_columns && sixteen_tall ? inverse_v_count_next[2:1] : inverse_v_count_next[1:0];
  assign inverse_h_item_next = long_rows && sixteen_wide ? inverse_h_count_next[2:1] : inverse_h_count_next[1:0];

  assign read_short_forward = !long_columns && forward_v_plan;
  assign read_short_inverse = !long_columns && inverse_v_plan;
  assign read_short_raster = !long_rows && inverse_h_plan;
  assign read_long_forward = long_columns && forward_v_plan;
  assign read_long_inverse = long_columns && inverse_v_plan;
  assign read_long_row = long_rows && inverse_h_plan;

  always_comb begin
    if (forward_v_plan) begin
      read_item = forward_v_item_next;
    end else if (inverse_v_plan) begin
      read_item = inverse_v_item_next;
    end else begin
      read_item = inverse_h_item_next;
    end
  end

  // Result pipelines: the long result is in its register three cycles after the issue, the
  // short result is ready two cycles after it
  logic [2:0] long_stage_valid;
  logic [1:0] long_stage_operation [3];
  logic [2:0] long_stage_item [3];
  logic [2:0] long_stage_half;
  logic [1:0] short_stage_valid;
  logic [1:0] short_stage_operation [2];
  logic [2:0] short_stage_item [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      long_stage_valid <= '0;
      short_stage_valid <= '0;
    end else begin
      long_stage_valid <= {long_stage_valid[1:0], long_valid};
      short_stage_valid <= {short_stage_valid[0], short_valid};
    end
    long_stage_operation[0] <= long_operation;
    long_stage_item[0] <= long_item;
    long_stage_half[0] <= long_half;
    for (int s = 1; s < 3; s++) begin
      long_stage_operation[s] <= long_stage_operation[s-1];
      long_stage_item[s] <= long_stage_item[s-1];
      long_stage_half[s] <= long_stage_half[s-1];
    end
    short_stage_operation[0] <= short_operation;
    short_stage_item[0] <= short_item;
    short_stage_operation[1] <= short_stage_operation[0];
    short_stage_item[1] <= short_stage_item[0];
  end

  logic long_done;
  logic [1:0] long_done_operation;
  logic [2:0] long_done_item;
  logic long_done_half;
  logic short_done;
  logic [1:0] short_done_operation;
  logic [2:0] short_done_item;

  assign long_done = long_stage_valid[2];
  assign long_done_operation = long_stage_operation[2];
  assign long_done_item = long_stage_item[2];
  assign long_done_half = long_stage_half[2];
  assign short_done = short_stage_valid[1];
  assign short_done_operation = short_stage_operation[1];
  assign short_done_item = short_stage_item[1];

  // Results into the array
  always_comb begin
    write_long_row = long_done && long_done_operation == FORWARD_H;
    write_long_column = long_done && long_done_operation == INVERSE_V;
    write_short_raster = short_done && short_done_operation == FORWARD_H;
    write_short_column = short_done && short_done_operation == INVERSE_V;
    write_half = long_done_half;
    write_item = (write_long_row || write_long_column) ? long_done_item[1:0] : short_done_item[1:0];
  end

  // Coefficient beats: a long beat is complete with its second half (16 points) or its odd
  // column (8 points)
  logic long_coefficient;
  logic long_beat_complete;

  assign long_coefficient = long_done && long_done_operation == FORWARD_V;
  assign long_beat_complete = sixteen_tall ? long_done_half : long_done_item[0];
  assign coefficient_load_short = short_done && short_done_operation == FORWARD_V;
  assign coefficient_load_low = long_coefficient && !long_beat_complete;
  assign coefficient_load_high = long_coefficient && long_beat_complete;

  // The quantizer's second stage, then the level register, which is dequantized into the
  // array in its cycle
  logic stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      coefficient_valid <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      coefficient_valid <= coefficient_load_short || coefficient_load_high;
      stage_valid <= coefficient_valid;
    end
    if (coefficient_load_short) begin
      coefficient_beat <= 2'(short_done_item);
    end else if (coefficient_load_high) begin
      coefficient_beat <= 2'(sixteen_tall ? long_done_item : long_done_item >> 1);
    end
  end

  // Landed results
  assign forward_h_landed = write_long_row || write_short_raster;
  assign inverse_v_landed = write_long_column || write_short_column;

  // the dequantizer writes two cycles after the quantizer's second stage
  logic level_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid <= 1'b0;
      dequantized <= 1'b0;
    end else begin
      level_valid <= stage_valid;
      dequantized <= level_valid;
    end
  end

  // Inverse residual beats. A long beat leaves in the cycle its last half is in the engine's
  // result register, which drives those lanes of the beat directly; its valid is formed a
  // cycle ahead from the result pipeline.
  logic long_inverse_next;

  assign inverse_load_short = short_done && short_done_operation == INVERSE_H;
  assign inverse_load_long = long_done && long_done_operation == INVERSE_H;
  assign inverse_load_part = sixteen_wide ? long_done_half : long_done_item[0];
  assign long_inverse_next = long_stage_valid[1] && long_stage_operation[1] == INVERSE_H
                             && (sixteen_wide ? long_stage_half[1] : long_stage_item[1][0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_valid <= 1'b0;
    end else begin
      inverse_valid <= inverse_load_short || long_inverse_next;
    end
    if (long_inverse_next) begin
      inverse_beat <= 2'(sixteen_wide ? long_stage_item[1] : long_stage_item[1] >> 1);
    end else begin
      inverse_beat <= 2'(short_done_item);
    end
  end

endmodule
