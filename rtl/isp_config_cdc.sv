// Commit handshake between the APB side and the core, and the status levels back to APB.
// A four-phase level handshake carries the request. The core copies the shadow table once per
// rising request, at a block boundary, and holds the acknowledge high until the request falls.
// When the acknowledge has fallen, the APB side waits a few cycles and then checks the synchronized
// TABLE_VALID. A core reset after the copy clears it, and the request is then raised once more, so a
// commit that was pending when the core reset came completes after it. The synchronizers of the
// other domain's levels have no reset of their own, so either side reads the true level at once
// after its own reset.

module isp_config_cdc import isp_pkg::*; (
  input  logic pclk,
  input  logic apb_rst,
  input  logic commit_request,
  output logic commit_pending,
  output logic status_table_valid,
  output logic status_table_gen,
  output logic status_engine_busy,
  output logic status_core_in_reset,
  input  logic clk_front,
  input  logic core_rst,
  input  logic core_clock_on,
  input  logic boundary,
  input  logic engine_busy,
  output logic copy_due,
  output logic table_copy,
  output logic table_valid,
  output logic table_gen,
  output logic commit_busy
);

  typedef enum logic [1:0] {
    COMMIT_REST,
    COMMIT_REQUEST,
    COMMIT_ACKNOWLEDGED,
    COMMIT_CHECK
  } commit_state_t;

  commit_state_t commit_state;
  commit_state_t commit_state_next;
  logic [1:0] check_count;
  logic commit_req;
  logic ack_sync;
  logic req_sync;
  logic commit_ack;
  logic busy_q;
  logic [3:0] status_sync;

  // APB side
  isp_sync u_ack_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(commit_ack),
    .q(ack_sync)
  );

  isp_sync #(.WIDTH(4)) u_status_sync (
    .clk(pclk),
    .rst(1'b0),
    .d({core_rst, busy_q, table_gen, table_valid}),
    .q(status_sync)
  );

  assign status_table_valid = status_sync[0];
  assign status_table_gen = status_sync[1];
  assign status_engine_busy = status_sync[2];
  assign status_core_in_reset = status_sync[3];

  // The check waits four cycles after the acknowledge has fallen. By then TABLE_VALID has passed
  // its synchronizer, and so has a second acknowledge from a core that left its reset while it
  // still saw the old request.
  always_comb begin
    commit_state_next = commit_state;
    case (commit_state)
      COMMIT_REST: begin
        if (commit_request & ~commit_pending) begin
          commit_state_next = COMMIT_REQUEST;
        end
      end
      COMMIT_REQUEST: begin
        if (ack_sync) begin
          commit_state_next = COMMIT_ACKNOWLEDGED;
        end
      end
      COMMIT_ACKNOWLEDGED: begin
        if (!ack_sync) begin
          commit_state_next = COMMIT_CHECK;
        end
      end
      default: begin
        if (ack_sync) begin
          commit_state_next = COMMIT_ACKNOWLEDGED;
        end else if (check_count == 2'd3) begin
          commit_state_next = status_table_valid ? COMMIT_REST : COMMIT_REQUEST;
        end
      end
    endcase
  end

  // The request crosses to the core, so it has a flop of its own.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      commit_state <= COMMIT_REST;
      commit_req <= 1'b0;
      check_count <= '0;
    end else begin
      commit_state <= commit_state_next;
      commit_req <= commit_state_next == COMMIT_REQUEST;
      if (commit_state == COMMIT_CHECK) begin
        check_count <= check_count + 2'd1;
      end else begin
        check_count <= '0;
      end
    end
  end

  assign commit_pending = commit_state != COMMIT_REST || ack_sync;

  // Core side
  isp_sync u_req_sync (
    .clk(clk_front),
    .rst(1'b0),
    .d(commit_req),
    .q(req_sync)
  );

  assign copy_due = req_sync & ~commit_ack;

  // The active table sits on clk_core, so a copy waits for a cycle in which that clock ticks.
  assign table_copy = copy_due & boundary & core_clock_on;

  always_ff @(posedge clk_front) begin
    if (core_rst) begin
      commit_ack <= 1'b0;
      table_valid <= 1'b0;
      table_gen <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      busy_q <= engine_busy;
      if (table_copy) begin
        commit_ack <= 1'b1;
        table_valid <= 1'b1;
        table_gen <= ~table_gen;
      end else if (!req_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  assign commit_busy = req_sync | commit_ack;

endmodule
