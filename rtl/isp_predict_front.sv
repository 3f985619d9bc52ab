// Prediction front of a lane: strip buffer, references and predictor.

module isp_predict_front import isp_pkg::*; (
  input  logic clk_receive,
  input  logic clk_compute,
  input  logic rst,
  input  logic bc_valid,
  input  logic [1:0] bc_sel,
  input  logic bc_half,
  input  logic [2:0] bc_index,
  input  logic [127:0] bc_data,
  input  logic [2:0] blk_log2_width,
  input  logic [2:0] blk_log2_height,
  input  logic [5:0] blk_x0,
  input  logic [5:0] blk_y0,
  input  logic strip_go,
  input  logic [1:0] strip_index,
  input  logic strip_half,
  input  logic [6:0] strip_mode,
  input  logic strip_split,
  input  logic bnd_valid,
  input  logic [159:0] bnd_sample,
  output logic pred_valid,
  output logic [1:0] pred_beat,
  output logic [159:0] pred_sample,
  output logic [159:0] orig_sample
);

  logic [329:0] ref_main;
  logic [319:0] ref_side;
  logic beat_read;
  logic [1:0] beat_index;

  isp_strip_buffer u_strip_buffer (
    .clk(clk_receive),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel),
    .bc_half(bc_half),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .read(beat_read),
    .read_half(strip_half),
    .read_band(strip_split),
    .read_beat(beat_index),
    .orig_sample(orig_sample)
  );

  isp_ref_buffer u_ref_buffer (
    .clk_receive(clk_receive),
    .clk_compute(clk_compute),
    .rst(rst),
    .bc_valid(bc_valid),
    .bc_sel(bc_sel),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .blk_log2_width(blk_log2_width),
    .blk_log2_height(blk_log2_height),
    .blk_x0(blk_x0),
    .blk_y0(blk_y0),
    .strip_go(strip_go),
    .strip_index(strip_index),
    .strip_mode(strip_mode),
    .strip_split(strip_split),
    .bnd_valid(bnd_valid),
    .bnd_sample(bnd_sample),
    .ref_main(ref_main),
    .ref_side(ref_side)
  );

  isp_predictor u_predictor (
    .clk(clk_compute),
    .rst(rst),
    .blk_log2_width(blk_log2_width),
    .blk_log2_height(blk_log2_height),
    .strip_go(strip_go),
    .strip_odd(strip_index[0]),
    .strip_mode(strip_mode),
    .strip_split(strip_split),
    .ref_main(ref_main),
    .ref_side(ref_side),
    .beat_read(beat_read),
    .beat_index(beat_index),
    .pred_valid(pred_valid),
    .pred_beat(pred_beat),
    .pred_sample(pred_sample)
  );

endmodule
