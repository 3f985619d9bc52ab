// References of the strip being predicted. The outer references arrive once per block on the
// receive clock, possibly before the block's own geometry, so they are stored raw and substituted
// where they are read. A first strip reads them directly; every later strip reads the working
// arrays, which the boundary line of the strip before rewrites in one cycle.

module isp_ref_buffer import isp_pkg::*; (
  input  logic clk_receive,
  input  logic clk_compute,
  input  logic rst,
  input  logic bc_valid,
  input  logic [1:0] bc_sel,
  input  logic [2:0] bc_index,
  input  logic [127:0] bc_data,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic [5:0] blk_x0,
  input  logic [5:0] blk_y0,
  input  logic strip_go,
  input  logic [1:0] strip_index,
  input  logic [6:0] strip_mode,
  input  logic strip_split,
  input  logic bnd_valid,
  input  logic [159:0] bnd_sample,
  output logic [329:0] ref_main,
  output logic [319:0] ref_side
);

  // Outer references as broadcast, top[-1] at index 0
  logic [9:0] outer_top [33];
  logic [9:0] outer_left [32];

  always_ff @(posedge clk_receive) begin
    if (bc_valid && bc_sel == BC_TOP_REF) begin
      for (int s = 0; s < 8; s++) begin
        if ({bc_index, 3'(s)} < 6'd33) begin
          outer_top[{bc_index, 3'(s)}] <= bc_data[16*s +: 10];
        end
      end
    end
    if (bc_valid && bc_sel == BC_LEFT_REF) begin
      for (int s = 0; s < 8; s++) begin
        outer_left[{bc_index[1:0], 3'(s)}] <= bc_data[16*s +: 10];
      end
    end
  end

  // Substitution of the outer references. Everything it needs changes once per block, so the
  // fill values and masks are registered; a block's first strip starts several cycles after
  // both its geometry and its last reference beat, as its strip bands follow on the bus.
  logic x0_zero;
  logic y0_zero;
  logic [9:0] top_fill;
  logic [9:0] left_fill;
  logic [9:0] top_last;
  logic [9:0] left_last;
  logic top_beyond [33];
  logic left_beyond [32];
  logic [9:0] first_top [33];
  logic [9:0] first_left [32];

  always_ff @(posedge clk_receive) begin
    logic [6:0] top_last_index;
    logic [6:0] left_last_index;
    top_last_index = 7'd63 - 7'(blk_x0);
    left_last_index = 7'd63 - 7'(blk_y0);
    x0_zero <= blk_x0 == 6'd0;
    y0_zero <= blk_y0 == 6'd0;
    top_fill <= (blk_x0 == 6'd0) ? 10'd512 : outer_left[0];
    left_fill <= (blk_y0 == 6'd0) ? 10'd512 : outer_top[1];
    top_last <= outer_top[6'(top_last_index[4:0]) + 6'd1];
    left_last <= outer_left[left_last_index[4:0]];
    for (int i = 0; i < 33; i++) begin
      top_beyond[i] <= 7'(i) > top_last_index + 7'd1;
    end
    for (int j = 0; j < 32; j++) begin
      left_beyond[j] <= 7'(j) > left_last_index;
    end
  end

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      if (y0_zero) begin
        first_top[i] = top_fill;
      end else if (i == 0 && x0_zero) begin
        first_top[i] = outer_top[1];
      end else if (top_beyond[i]) begin
        first_top[i] = top_last;
      end else begin
        first_top[i] = outer_top[i];
      end
    end
    for (int j = 0; j < 32; j++) begin
      if (x0_zero) begin
        first_left[j] = left_fill;
      end else if (left_beyond[j]) begin
        first_left[j] = left_last;
      end else begin
        first_left[j] = outer_left[j];
      end
    end
  end

  // Strip geometry
  logic [2:0] log2_strips;
  logic narrow;
  logic [2:0] log2_strip_height;

  assign log2_strips = (blk_log2_width + blk_log2_height == 3'd5) ? 3'd1 : 3'd2;
  assign narrow = blk_log2_width - log2_strips == 3'd1;
  assign log2_strip_height = blk_log2_height - log2_strips;

  // The ports may already show the next strip when its boundary line arrives, so the strip that
  // produced the line is latched at its start.
  logic [1:0] running_index;
  logic running_split;
  logic running_first;

  always_ff @(posedge clk_compute) begin
    if (rst) begin
      running_index <= 2'd0;
      running_split <= 1'b0;
    end else if (strip_go) begin
      running_index <= strip_index;
      running_split <= strip_split;
    end
  end

  assign running_first = running_index == 2'd0 || (running_split && narrow && running_index == 2'd1);

  // References the running strip was predicted from
  logic [9:0] work_top [33];
  logic [9:0] work_left [32];
  logic [9:0] current_top [33];
  logic [9:0] current_left [32];

  always_comb begin
    for (int i = 0; i < 33; i++) begin
      current_top[i] = running_first ? first_top[i] : work_top[i];
    end
    for (int j = 0; j < 32; j++) begin
      current_left[j] = running_first ? first_left[j] : work_left[j];
    end
  end

  // Update from the boundary line; the line of the first strip of a narrow pair is not used
  logic [9:0] boundary [16];
  logic [9:0] boundary_row_last;
  logic [9:0] boundary_column_last;
  logic [4:0] strip_height;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      boundary[s] = bnd_sample[10*s +: 10];
    end
  end

  assign strip_height = 5'd1 << log2_strip_height;
  assign boundary_row_last = boundary[4'((5'd1 << blk_log2_width) - 5'd1)];
  assign boundary_column_last = boundary[4'((5'd1 << blk_log2_height) - 5'd1)];

  always_ff @(posedge clk_compute) begin
    if (bnd_valid && !(running_split && narrow && !running_index[0])) begin
      if (!running_split) begin
        work_top[0] <= x0_zero ? boundary[0] : current_left[strip_height - 5'd1];
        for (int i = 0; i < 32; i++) begin
          work_top[i + 1] <= (5'(i) < (5'd1 << blk_log2_width) && i < 16) ? boundary[i & 15] : boundary_row_last;
        end
        for (int j = 0; j < 32; j++) begin
          if (x0_zero) begin
            work_left[j] <= boundary[0];
          end else if (log2_strip_height == 3'd1) begin
            work_left[j] <= current_left[(j + 2 > 31) ? 31 : j + 2];
          end else begin
            work_left[j] <= current_left[(j + 4 > 31) ? 31 : j + 4];
          end
        end
      end else begin
        for (int i = 0; i < 33; i++) begin
          work_top[i] <= y0_zero ? boundary[0] : current_top[(i + 4 > 32) ? 32 : i + 4];
        end
        for (int j = 0; j < 32; j++) begin
          work_left[j] <= (5'(j) < (5'd1 << blk_log2_height) && j < 16) ? boundary[j & 15] : boundary_column_last;
        end
      end
    end
  end

  // Output for the strip the ports announce. A vertical mode (planar and DC too) reads along the top
  // row, a horizontal one along the left column, after the wide-angle mapping of the whole block.
  logic announced_first;
  logic announced_vertical;

  assign announced_first = strip_index == 2'd0 || (strip_split && narrow && strip_index == 2'd1);

  always_comb begin
    if (strip_mode < 7'd2) begin
      announced_vertical = 1'b1;
    end else if (blk_log2_width > blk_log2_height && strip_mode < 7'd8) begin
      announced_vertical = 1'b1;
    end else if (blk_log2_height > blk_log2_width && strip_mode > 7'd60) begin
      announced_vertical = 1'b0;
    end else begin
      announced_vertical = strip_mode >= 7'd34;
    end
  end

  always_comb begin
    logic [9:0] top [33];
    logic [9:0] left [32];
    for (int i = 0; i < 33; i++) begin
      top[i] = announced_first ? first_top[i] : work_top[i];
    end
    for (int j = 0; j < 32; j++) begin
      left[j] = announced_first ? first_left[j] : work_left[j];
    end
    ref_main[9:0] = top[0];
    for (int n = 1; n < 33; n++) begin
      ref_main[10*n +: 10] = announced_vertical ? top[n] : left[n - 1];
    end
    for (int j = 0; j < 32; j++) begin
      ref_side[10*j +: 10] = announced_vertical ? left[j] : top[j + 1];
    end
  end

endmodule
