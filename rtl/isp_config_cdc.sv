// Commit handshake between the APB side and the core, and the status levels back to APB.
// A four-phase level handshake carries the request. The core copies the shadow table once per
// rising request, at a block boundary, and holds the acknowledge high until the request falls.
// Either reset alone only lowers its own side, so no copy is made without a request.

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

  logic commit_req;
  logic ack_sync;
  logic req_sync;
  logic commit_ack;
  logic busy_q;
  logic [3:0] status_sync;

  // APB side
  isp_sync u_ack_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d(commit_ack),
    .q(ack_sync)
  );

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      commit_req <= 1'b0;
    end else if (ack_sync) begin
      commit_req <= 1'b0;
    end else if (commit_request & ~commit_pending) begin
      commit_req <= 1'b1;
    end
  end

  assign commit_pending = commit_req | ack_sync;

  isp_sync #(.WIDTH(4)) u_status_sync (
    .clk(pclk),
    .rst(apb_rst),
    .d({core_rst, busy_q, table_gen, table_valid}),
    .q(status_sync)
  );

  assign status_table_valid = status_sync[0];
  assign status_table_gen = status_sync[1];
  assign status_engine_busy = status_sync[2];
  assign status_core_in_reset = status_sync[3];

  // Core side
  isp_sync u_req_sync (
    .clk(clk_front),
    .rst(core_rst),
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
