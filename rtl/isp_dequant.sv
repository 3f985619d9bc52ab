// Flat-scaling dequantizer, 16 levels a cycle, combinational: the transposition array registers
// the result. isp_quant has formed level * ls with the rounding, so this stage shifts by
// 4 + per - bd (left, or right by one or two at per 2 and 3) and clips.

module isp_dequant import isp_pkg::*; (
  input  logic [3:0] left_shift,
  input  logic [1:0] right_shift,
  input  logic [351:0] level,             // 22 bits a lane: level * ls + rounding
  output logic [255:0] coefficient
);

  // The right-shifted value fits after the left shift if its bits from 15 - left_shift up all
  // equal its sign, so the clip is found before the shift and the shifter is only 16 bits wide.
  logic [21:0] sign_mask;

  assign sign_mask = ~22'((23'd1 << (5'd15 - 5'(left_shift))) - 23'd1);

  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic signed [21:0] reduced;
    logic negative;
    logic overflow;

    assign reduced = signed'(level[22*i +: 22]) >>> right_shift;
    assign negative = level[22*i+21];
    assign overflow = |((reduced ^ {22{negative}}) & sign_mask);

    always_comb begin
      if (!overflow) begin
        coefficient[16*i +: 16] = reduced[15:0] << left_shift;
      end else if (negative) begin
        coefficient[16*i +: 16] = 16'h8000;
      end else begin
        coefficient[16*i +: 16] = 16'h7fff;
      end
    end
  end

endmodule
