// The transform path in a generate loop of 1
module rtl_names_path_one (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   strip_log2_width,
  input  logic [2:0]   strip_log2_height,
  input  logic [3:0]   qp_per,
  input  logic [2:0]   qp_rem,
  input  logic         pred_valid,
  input  logic [1:0]   pred_beat,
  input  logic [159:0] pred_sample,
  input  logic [159:0] orig_sample,
  output logic         lvl_valid,
  output logic [1:0]   lvl_beat,
  output logic [255:0] lvl_value,
  output logic         inv_valid,
  output logic [1:0]   inv_beat,
  output logic [255:0] inv_residual
);

  logic         copy_lvl_valid [1];
  logic [1:0]   copy_lvl_beat [1];
  logic [255:0] copy_lvl_value [1];
  logic         copy_inv_valid [1];
  logic [1:0]   copy_inv_beat [1];
  logic [255:0] copy_inv_residual [1];

  for (genvar l = 0; l < 1; l++) begin : u_copy
    isp_xform_path u_xform_path (
      .clk               (clk),
      .rst               (rst),
      .strip_log2_width  (strip_log2_width),
      .strip_log2_height (strip_log2_height),
      .qp_per            (qp_per),
      .qp_rem            (qp_rem),
      .pred_valid        (pred_valid),
      .pred_beat         (pred_beat),
      .pred_sample       (pred_sample ^ 160'(l)),
      .orig_sample       (orig_sample),
      .lvl_valid         (copy_lvl_valid[l]),
      .lvl_beat          (copy_lvl_beat[l]),
      .lvl_value         (copy_lvl_value[l]),
      .inv_valid         (copy_inv_valid[l]),
      .inv_beat          (copy_inv_beat[l]),
      .inv_residual      (copy_inv_residual[l])
    );
  end

  always_comb begin
    lvl_valid = 1'b0;
    lvl_beat = '0;
    lvl_value = '0;
    inv_valid = 1'b0;
    inv_beat = '0;
    inv_residual = '0;
    for (int l = 0; l < 1; l++) begin
      lvl_valid = lvl_valid ^ copy_lvl_valid[l];
      lvl_beat = lvl_beat ^ copy_lvl_beat[l];
      lvl_value = lvl_value ^ copy_lvl_value[l];
      inv_valid = inv_valid ^ copy_inv_valid[l];
      inv_beat = inv_beat ^ copy_inv_beat[l];
      inv_residual = inv_residual ^ copy_inv_residual[l];
    end
  end

endmodule
