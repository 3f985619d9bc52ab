// One evaluation lane: strip loop, cost and lane store.
// The broadcast bus and strip starts are registered once on arrival, and each strip then runs
// from the prediction front through the transform path to reconstruction and cost, with the
// boundary line fed back to the prediction front for the next strip. Three gates split the lane
// clock into a receive, a compute and a store branch.

module isp_lane import isp_pkg::*; (
  input  logic clk_core,
  input  logic rst,
  input  logic scan_en,
  input  logic bc_valid,
  input  logic [1:0] bc_sel,
  input  logic bc_half,
  input  logic [2:0] bc_index,
  input  logic [127:0] bc_data,
  input  logic blk_active,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic [5:0] blk_x0,
  input  logic [5:0] blk_y0,
  input  logic [3:0] blk_qp_per,
  input  logic [2:0] blk_qp_rem,
  input  logic [23:0] blk_lambda,
  input  logic st_valid,
  input  logic [1:0] st_strip,
  input  logic st_half,
  input  logic st_round,
  input  logic cand_valid,
  input  logic [6:0] cand_mode,
  input  logic cand_split,
  input  logic [767:0] rate_table,
  input  logic [31:0] best_cost,
  output logic lane_done,
  output logic lane_exit,
  output logic [31:0] lane_cost,
  input  logic swap,
  input  logic drain_read,
  input  logic [5:0] drain_addr,
  output logic [255:0] drain_data,
  input  logic drain_pending
);

  logic clk_receive;
  logic clk_compute;
  logic clk_store;

  // Broadcast and strip start registers
  // These sit on the lane clock rather than behind the receive gate, so the first beat of a block
  // needs no gate lead from the block controller.
  logic bc_valid_q;
  logic [1:0] bc_sel_q;
  logic bc_half_q;
  logic [2:0] bc_index_q;
  logic [127:0] bc_data_q;
  logic st_valid_q;
  logic [1:0] st_strip_q;
  logic st_half_q;
  logic st_round_q;
  logic cand_valid_q;
  logic [6:0] cand_mode_q;
  logic cand_split_q;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      bc_valid_q <= 1'b0;
      st_valid_q <= 1'b0;
      st_strip_q <= '0;
      st_half_q <= 1'b0;
      st_round_q <= 1'b0;
      cand_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
      st_valid_q <= st_valid;
      st_strip_q <= st_strip;
      st_half_q <= st_half;
      st_round_q <= st_round;
      cand_valid_q <= cand_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (bc_valid) begin
      bc_sel_q <= bc_sel;
      bc_half_q <= bc_half;
      bc_index_q <= bc_index;
      bc_data_q <= bc_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (st_valid) begin
      cand_mode_q <= cand_mode;
      cand_split_q <= cand_split;
    end
  end

  // Best copy
  logic [31:0] best_cost_q;

  always_ff @(posedge clk_receive) begin
    if (rst) begin
      best_cost_q <= '1;
    end else begin
      best_cost_q <= best_cost;
    end
  end

  // Control
  logic candidate_start;
  logic cost_clear;
  logic strip_go;
  logic [1:0] strip_index;
  logic strip_half;
  logic [6:0] strip_mode;
  logic strip_split;
  logic [2:0] strip_log2_width;
  logic [2:0] strip_log2_height;
  logic [1:0] strip_log2_beats;
  logic [4:0] total_beats;
  logic receive_enable;
  logic compute_enable;
  logic store_enable;

  isp_lane_ctrl u_lane_ctrl (
    .clk(clk_core),
    .rst(rst),
    .blk_active(blk_active),
    .blk_log2_width(blk_log2_width),
    .blk_log2_height(blk_log2_height),
    .bc_incoming(bc_valid),
    .bc_valid(bc_valid_q),
    .st_incoming(st_valid),
    .st_valid(st_valid_q),
    .st_strip(st_strip_q),
    .st_half(st_half_q),
    .st_round(st_round_q),
    .cand_valid(cand_valid_q),
    .cand_mode(cand_mode_q),
    .cand_split(cand_split_q),
    .lane_exit(lane_exit),
    .drain_pending(drain_pending),
    .candidate_start(candidate_start),
    .cost_clear(cost_clear),
    .strip_go(strip_go),
    .strip_index(strip_index),
    .strip_half(strip_half),
    .strip_mode(strip_mode),
    .strip_split(strip_split),
    .strip_log2_width(strip_log2_width),
    .strip_log2_height(strip_log2_height),
    .strip_log2_beats(strip_log2_beats),
    .total_beats(total_beats),
    .receive_enable(receive_enable),
    .compute_enable(compute_enable),
    .store_enable(store_enable)
  );

  // Clock gates
  isp_clock_gate u_receive_gate (
    .clk(clk_core),
    .rst(rst),
    .enable(receive_enable),
    .scan_en(scan_en),
    .gclk(clk_receive)
  );

  isp_clock_gate u_compute_gate (
    .clk(clk_core),
    .rst(rst),
    .enable(compute_enable),
    .scan_en(scan_en),
    .gclk(clk_compute)
  );

  isp_clock_gate u_store_gate (
    .clk(clk_core),
    .rst(rst),
    .enable(store_enable),
    .scan_en(scan_en),
    .gclk(clk_store)
  );

  // Prediction
  logic bnd_valid;
  logic [159:0] bnd_sample;
  logic pred_valid;
  logic [1:0] pred_beat;
  logic [159:0] pred_sample;
  logic [159:0] orig_sample;

  isp_predict_front u_predict_front (
    .clk_receive(clk_receive),
    .clk_compute(clk_compute),
    .rst(rst),
    .bc_valid(bc_valid_q),
    .bc_sel(bc_sel_q),
    .bc_half(bc_half_q),
    .bc_index(bc_index_q),
    .bc_data(bc_data_q),
    .blk_log2_width(blk_log2_width),
    .blk_log2_height(blk_log2_height),
    .blk_x0(blk_x0),
    .blk_y0(blk_y0),
    .strip_go(strip_go),
    .strip_index(strip_index),
    .strip_half(strip_half),
    .strip_mode(strip_mode),
    .strip_split(strip_split),
    .bnd_valid(bnd_valid),
    .bnd_sample(bnd_sample),
    .pred_valid(pred_valid),
    .pred_beat(pred_beat),
    .pred_sample(pred_sample),
    .orig_sample(orig_sample)
  );

  // Transforms and quantization
  logic lvl_valid;
  logic [1:0] lvl_beat;
  logic [255:0] lvl_value;
  logic inv_valid;
  logic [1:0] inv_beat;
  logic [255:0] inv_residual;

  isp_xform_path u_xform_path (
    .clk(clk_compute),
    .rst(rst),
    .strip_log2_width(strip_log2_width),
    .strip_log2_height(strip_log2_height),
    .qp_per(blk_qp_per),
    .qp_rem(blk_qp_rem),
    .pred_valid(pred_valid),
    .pred_beat(pred_beat),
    .pred_sample(pred_sample),
    .orig_sample(orig_sample),
    .lvl_valid(lvl_valid),
    .lvl_beat(lvl_beat),
    .lvl_value(lvl_value),
    .inv_valid(inv_valid),
    .inv_beat(inv_beat),
    .inv_residual(inv_residual)
  );

  // Reconstruction
  logic rec_valid;
  logic [1:0] rec_beat;
  logic [159:0] rec_sample;
  logic sse_valid;
  logic [23:0] sse_value;

  isp_recon u_recon (
    .clk(clk_compute),
    .rst(rst),
    .strip_go(strip_go),
    .strip_log2_width(strip_log2_width),
    .strip_log2_height(strip_log2_height),
    .strip_split(strip_split),
    .strip_odd(strip_index[0]),
    .pred_valid(pred_valid),
    .pred_beat(pred_beat),
    .pred_sample(pred_sample),
    .orig_sample(orig_sample),
    .inv_valid(inv_valid),
    .inv_beat(inv_beat),
    .inv_residual(inv_residual),
    .rec_valid(rec_valid),
    .rec_beat(rec_beat),
    .rec_sample(rec_sample),
    .sse_valid(sse_valid),
    .sse_value(sse_value),
    .bnd_valid(bnd_valid),
    .bnd_sample(bnd_sample)
  );

  // Cost
  isp_cost u_cost (
    .clk(clk_compute),
    .rst(rst),
    .clear(cost_clear),
    .strip_log2_height(strip_log2_height),
    .total_beats(total_beats),
    .lambda(blk_lambda),
    .rate_table(rate_table),
    .best_cost(best_cost_q),
    .lvl_valid(lvl_valid),
    .lvl_beat(lvl_beat),
    .lvl_value(lvl_value),
    .sse_valid(sse_valid),
    .sse_value(sse_value),
    .cost(lane_cost),
    .complete(lane_done),
    .exited(lane_exit)
  );

  // Lane store
  isp_lane_store u_lane_store (
    .clk_store(clk_store),
    .clk_core(clk_core),
    .rst(rst),
    .strip_index(strip_index),
    .strip_log2_beats(strip_log2_beats),
    .level_valid(lvl_valid),
    .level_beat(lvl_beat),
    .level_value(lvl_value),
    .recon_valid(rec_valid),
    .recon_beat(rec_beat),
    .recon_sample(rec_sample),
    .swap(swap),
    .drain_read(drain_read),
    .drain_addr(drain_addr),
    .drain_data(drain_data)
  );

endmodule
