// The short transform engine in a generate loop of 1
module rtl_names_short_one (
  input  logic         clk,
  input  logic         four_point,
  input  logic [3:0]   shift,
  input  logic [255:0] operand,
  output logic [255:0] result
);

  logic [255:0] copy_result [1];

  for (genvar l = 0; l < 1; l++) begin : u_copy
    isp_xform_short u_short (
      .clk        (clk),
      .four_point (four_point),
      .shift      (shift),
      .operand    (operand ^ 256'(l)),
      .result     (copy_result[l])
    );
  end

  always_comb begin
    result = '0;
    for (int l = 0; l < 1; l++) begin
      result = result ^ copy_result[l];
    end
  end

endmodule
