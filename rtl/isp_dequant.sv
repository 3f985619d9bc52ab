// Flat-scaling dequantizer, 16 levels a cycle, combinational: the transposition array registers
// the result. isp_quant has formed |level| * ls with the rounding, so this stage shifts by
// 4 + per - bd (left, or right by one or two at per 2 and 3), clips and restores the sign.

module isp_dequant import isp_pkg::*; (
  input  logic [3:0] left_shift,
  input  logic [1:0] right_shift,
  input  logic [351:0] level,             // 22 bits a lane: sign and |level| * ls
  output logic [255:0] coefficient
);

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic negative;
    logic [29:0] shifted;

    assign negative = level[22*i+21];
    assign shifted = (30'(level[22*i +: 21]) << left_shift) >> right_shift;

    always_comb begin
      if (!negative) begin
        coefficient[16*i +: 16] = shifted > 30'd32767 ? 16'h7fff : shifted[15:0];
      end else begin
        coefficient[16*i +: 16] = shifted > 30'd32768 ? 16'h8000 : -shifted[15:0];
      end
    end
  end

endmodule
