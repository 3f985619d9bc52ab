// Strip buffer check, bound into isp_top by make band-check

// A block's first strip starts while its band is still on the bus. Every bus beat that a strip
// reads must have reached the lane's strip buffer since the store took the latest band request
// for that half, or the strip started too early and read the samples of an older strip.
module isp_band_check import isp_pkg::*; (
  input logic clk,
  input logic rst,
  input logic taken,
  input logic taken_half
);

  for (genvar i = 0; i < LANES; i++) begin : u_lane_check
    logic fresh [2][2][8];
    logic bc_valid;
    logic [1:0] bc_sel;
    logic bc_half;
    logic [2:0] bc_index;
    logic read;
    logic read_half;
    logic read_band;
    logic [1:0] read_beat;

    assign bc_valid = u_lane[i].u_lane_unit.u_predict_front.bc_valid;
    assign bc_sel = u_lane[i].u_lane_unit.u_predict_front.bc_sel;
    assign bc_half = u_lane[i].u_lane_unit.u_predict_front.bc_half;
    assign bc_index = u_lane[i].u_lane_unit.u_predict_front.bc_index;
    assign read = u_lane[i].u_lane_unit.u_predict_front.beat_read;
    assign read_half = u_lane[i].u_lane_unit.u_predict_front.strip_half;
    assign read_band = u_lane[i].u_lane_unit.u_predict_front.strip_split;
    assign read_beat = u_lane[i].u_lane_unit.u_predict_front.beat_index;

    // A read sees the writes of earlier cycles only, so it is checked before this cycle's write.
    always @(posedge clk) begin
      if (rst) begin
        for (int h = 0; h < 2; h++) begin
          for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 8; k++) begin
              fresh[h][b][k] = 1'b0;
            end
          end
        end
      end else begin
        if (read) begin
          for (int k = 0; k < 2; k++) begin
            assert (fresh[read_half][read_band][{read_beat, k[0]}] === 1'b1)
              else $fatal(1, "BENCH FAIL at %0t: lane %0d read half %0d band %0d bus beat %0d before it arrived",
                          $realtime, i, read_half, read_band, {read_beat, k[0]});
          end
        end
        if (taken) begin
          for (int b = 0; b < 2; b++) begin
            for (int k = 0; k < 8; k++) begin
              fresh[taken_half][b][k] = 1'b0;
            end
          end
        end
        if (bc_valid && !bc_sel[1]) begin
          fresh[bc_half][bc_sel[0]][bc_index] = 1'b1;
        end
      end
    end
  end

endmodule

bind isp_top isp_band_check u_band_check (
  .clk(clk_core),
  .rst(core_rst),
  .taken(gather_valid && gather_ready && gather_kind),
  .taken_half(gather_half)
);
