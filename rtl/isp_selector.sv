// Best candidate of a block, kept across its rounds.
// A capture pulse at the end of a round takes every lane's cost and flags, the next cycle
// picks the round winner from all lane pairs at once, and the third cycle compares it with
// the best so far. The winning lane's swap pulse and the new best come out in the fourth cycle.
// select_done is raised in the third, so that the block controller offers the result in the same
// cycle as the new best.

module isp_selector import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic block_start,
  input  logic capture,
  input  logic [LANES-1:0] lane_done,
  input  logic [LANES-1:0] lane_exit,
  input  logic [LANES-1:0][COST_BITS-1:0] lane_cost,
  input  logic [LANES-1:0] cand_valid,
  input  logic [LANES-1:0][2:0] cand_index,
  input  logic [LANES-1:0][6:0] cand_mode,
  input  logic [LANES-1:0] cand_split,
  output logic [COST_BITS-1:0] best_cost,
  output logic best_valid,
  output logic [2:0] best_index,
  output logic [2:0] best_lane,
  output logic [6:0] best_mode,
  output logic best_split,
  output logic [LANES-1:0] swap,
  output logic select_done
);

  // capture
  logic capture_valid;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0][COST_BITS-1:0] cost;
  logic [LANES-1:0][2:0] index;
  logic [LANES-1:0][6:0] mode;
  logic [LANES-1:0] split;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      eligible <= '0;
    end else begin
      capture_valid <= capture;
      if (capture) begin
        eligible <= cand_valid & lane_done & ~lane_exit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cost <= lane_cost;
      index <= cand_index;
      mode <= cand_mode;
      split <= cand_split;
    end
  end

  // round winner
  // Every pair is compared in parallel rather than in a chain, so the depth stays at one
  // comparator for any lane count. Ties go to the lower lane, which holds the lower index.
  logic [LANES-1:0] winner;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          if (eligible[j] && cost[j] <= cost[i]) begin
            winner[i] = 1'b0;
          end
        end else if (j > i) begin
          if (eligible[j] && cost[j] < cost[i]) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  logic [COST_BITS-1:0] winner_cost;
  logic [2:0] winner_index;
  logic [2:0] winner_lane;
  logic [6:0] winner_mode;
  logic winner_split;

  always_comb begin
    winner_cost = '0;
    winner_index = '0;
    winner_lane = '0;
    winner_mode = '0;
    winner_split = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (winner[i]) begin
        winner_cost = winner_cost | cost[i];
        winner_index = winner_index | index[i];
        winner_lane = winner_lane | 3'(i);
        winner_mode = winner_mode | mode[i];
        winner_split = winner_split | split[i];
      end
    end
  end

  logic round_valid;
  logic [LANES-1:0] round_winner;
  logic [COST_BITS-1:0] round_cost;
  logic [2:0] round_index;
  logic [2:0] round_lane;
  logic [6:0] round_mode;
  logic round_split;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      round_winner <= '0;
    end else begin
      round_valid <= capture_valid;
      round_winner <= winner;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      round_cost <= winner_cost;
      round_index <= winner_index;
      round_lane <= winner_lane;
      round_mode <= winner_mode;
      round_split <= winner_split;
    end
  end

  // compare with the best so far
  // A best from an earlier round always has the lower index, so it keeps a tie.
  logic round_wins;

  assign round_wins = round_valid && (round_winner != '0) && (!best_valid || round_cost < best_cost);

  always_ff @(posedge clk) begin
    if (rst || block_start) begin
      best_cost <= '1;
      best_valid <= 1'b0;
      best_index <= '0;
      best_lane <= '0;
      best_mode <= '0;
      best_split <= 1'b0;
    end else if (round_wins) begin
      best_cost <= round_cost;
      best_valid <= 1'b1;
      best_index <= round_index;
      best_lane <= round_lane;
      best_mode <= round_mode;
      best_split <= round_split;
    end
  end

  // swap
  always_ff @(posedge clk) begin
    if (rst) begin
      swap <= '0;
    end else begin
      swap <= round_wins ? round_winner : '0;
    end
  end

  assign select_done = round_valid;

endmodule
