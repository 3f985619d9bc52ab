// The unit in a generate loop of 2
module rtl_names_two (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic [1:0] select,
  output logic [7:0] result
);

  logic [7:0] copy_result [2];

  for (genvar l = 0; l < 2; l++) begin : u_copy
    rtl_names_unit u_unit (
      .clk    (clk),
      .data   (data ^ 8'(l)),
      .select (select),
      .result (copy_result[l])
    );
  end

  always_comb begin
    result = '0;
    for (int l = 0; l < 2; l++) begin
      result = result ^ copy_result[l];
    end
  end

endmodule
