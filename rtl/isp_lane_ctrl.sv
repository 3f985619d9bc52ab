// Candidate, strip sequence and clock gate enables of one lane.
// The candidate and its strip shape are latched at the strip start that opens a round, and every
// later strip start of the round becomes a strip_go three cycles later while the lane has not
// exited. The compute gate stays open for a full strip period after each strip start, so a lane
// that exits still drains its last strip and leaves no valid flag set behind a closed gate.

module isp_lane_ctrl import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic blk_active,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic bc_incoming,
  input  logic bc_valid,
  input  logic st_incoming,
  input  logic st_valid,
  input  logic [1:0] st_strip,
  input  logic st_half,
  input  logic st_round,
  input  logic cand_valid,
  input  logic [6:0] cand_mode,
  input  logic cand_split,
  input  logic lane_exit,
  input  logic drain_pending,
  output logic candidate_start,
  output logic cost_clear,
  output logic strip_go,
  output logic [1:0] strip_index,
  output logic strip_half,
  output logic [6:0] strip_mode,
  output logic strip_split,
  output logic [2:0] strip_log2_width,
  output logic [2:0] strip_log2_height,
  output logic [1:0] strip_log2_beats,
  output logic [4:0] total_beats,
  output logic receive_enable,
  output logic compute_enable,
  output logic store_enable
);

  // Gate stays open this many cycles after a strip_go, past the strip's last cost increment
  localparam int BUSY_CYCLES = STRIP_PERIOD + 4;

  // Candidate at round start
  logic has_candidate;
  logic [3:0] log2_area;
  logic [2:0] log2_strips;
  logic [2:0] log2_width_next;
  logic [2:0] log2_height_next;

  assign candidate_start = st_valid && st_round;
  assign log2_area = 4'(blk_log2_width) + 4'(blk_log2_height);
  assign log2_strips = log2_area == 4'd5 ? 3'd1 : 3'd2;
  assign log2_width_next = cand_split ? blk_log2_width - log2_strips : blk_log2_width;
  assign log2_height_next = cand_split ? blk_log2_height : blk_log2_height - log2_strips;

  always_ff @(posedge clk) begin
    if (rst) begin
      has_candidate <= 1'b0;
    end else if (candidate_start) begin
      has_candidate <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_mode <= '0;
      strip_split <= 1'b0;
      strip_log2_width <= 3'd2;
      strip_log2_height <= 3'd2;
      strip_log2_beats <= '0;
      total_beats <= 5'd2;
    end else if (candidate_start) begin
      strip_mode <= cand_mode;
      strip_split <= cand_split;
      strip_log2_width <= log2_width_next;
      strip_log2_height <= log2_height_next;
      strip_log2_beats <= 2'(log2_width_next + log2_height_next - 3'd4);
      total_beats <= 5'd1 << (log2_area - 4'd4);
    end
  end

  // Strip start
  // strip_go trails the strip configuration by two cycles, so that the predictor can decode the
  // mode and lay out its reference windows before c0.
  logic go_next;
  logic go_early;
  logic go_late;

  assign go_next = st_valid && (st_round ? cand_valid : has_candidate && !lane_exit);

  always_ff @(posedge clk) begin
    if (rst) begin
      go_early <= 1'b0;
      go_late <= 1'b0;
      strip_go <= 1'b0;
    end else begin
      go_early <= go_next;
      go_late <= go_early;
      strip_go <= go_late;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      strip_index <= '0;
      strip_half <= 1'b0;
    end else if (st_valid) begin
      strip_index <= st_strip;
      strip_half <= st_half;
    end
  end

  // Cost clear
  // A candidate that exited late in a strip still has squared-error and rate beats in flight when
  // the next round starts; they reach the cost unit up to about STRIP_PERIOD + 5 cycles after that
  // strip's start. The cost unit is therefore cleared three cycles after the new candidate's first
  // strip_go, when the old beats are in and the new candidate's first level beat is still about
  // ten cycles away.
  localparam int CLEAR_DELAY = 6;

  logic [CLEAR_DELAY-1:0] clear_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pipe <= '0;
    end else begin
      clear_pipe <= {clear_pipe[CLEAR_DELAY-2:0], candidate_start};
    end
  end

  assign cost_clear = clear_pipe[CLEAR_DELAY-1];

  // Busy window of the strip pipeline
  logic [5:0] busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
    end else if (go_next) begin
      busy_count <= 6'(BUSY_CYCLES);
    end else if (busy_count != 6'd0) begin
      busy_count <= busy_count - 6'd1;
    end
  end

  // Gate enables, each raised a cycle ahead of the first edge it must pass
  assign receive_enable = blk_active || bc_incoming || bc_valid;
  assign compute_enable = st_incoming || st_valid || strip_go || busy_count != 6'd0;
  assign store_enable = compute_enable || drain_pending;

endmodule
