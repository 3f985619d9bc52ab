// Register arrays shaped like the transform path's: two unpacked dimensions
// written by constant and by variable index, and a stage taken as a whole
module rtl_names_unit (
  input  logic       clk,
  input  logic [7:0] data,
  input  logic [1:0] select,
  output logic [7:0] result
);

  logic [7:0] pair_q [4][2];
  logic [7:0] word_q [4][3];
  logic signed [7:0] stage_next [5];
  logic signed [7:0] stage_q [5];
  logic [7:0] row_low;
  logic [7:0] row_high;

  for (genvar o = 0; o < 4; o++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_q[o][0] <= data + 8'(o);
      pair_q[o][1] <= data ^ 8'(o);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 3; w++) begin
        if (select == 2'(w)) begin
          word_q[b][w] <= data - 8'(b);
        end
      end
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_stage
    assign stage_next[k] = signed'(data) >>> k;
  end

  always_ff @(posedge clk) begin
    stage_q <= stage_next;
  end

  assign row_low = stage_q[1];
  assign row_high = stage_q[4];

  always_comb begin
    result = row_low ^ row_high ^ stage_q[0] ^ stage_q[2] ^ stage_q[3];
    for (int b = 0; b < 4; b++) begin
      result = result ^ (pair_q[b][0] + pair_q[b][1]);
      for (int w = 0; w < 3; w++) begin
        result = result ^ word_q[b][w];
      end
    end
  end

endmodule
