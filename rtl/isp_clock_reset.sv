// Reset synchronizers for both domains and the root clock gate of the core

module isp_clock_reset import isp_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic engine_busy,
  output logic core_rst,
  output logic core_port_rst,
  output logic apb_rst,
  output logic apb_port_rst,
  output logic clk_core,
  output logic core_clock_on
);

  logic core_reset_released;
  logic core_reset_early;
  logic core_reset_pipe;
  logic core_port_reset_sync;
  logic apb_reset_released;
  logic apb_reset_early;
  logic apb_reset_pipe;
  logic apb_port_reset_sync;
  logic busy_q;
  logic root_open_q;

  // Core reset
  isp_sync u_core_reset_sync (
    .clk(clk),
    .rst(1'b0),
    .d(rst_n),
    .q(core_reset_released)
  );

  // The port flops see the reset from the first stage, a cycle ahead of the logic behind them, and
  // leave it with the second, so no port takes a beat at an edge at which that logic is reset.
  always_ff @(posedge clk) begin
    core_reset_early <= ~core_reset_released;
    core_reset_pipe <= core_reset_early;
  end

  assign core_port_reset_sync = core_reset_early | core_reset_pipe;

  // In test, scan_mode selects the port in place of the synchronized reset.
  isp_reset_select u_core_select (
    .scan_mode(scan_mode),
    .reset_port_n(rst_n),
    .reset_sync(core_reset_pipe),
    .rst(core_rst)
  );

  isp_reset_select u_core_port_select (
    .scan_mode(scan_mode),
    .reset_port_n(rst_n),
    .reset_sync(core_port_reset_sync),
    .rst(core_port_rst)
  );

  // APB reset
  isp_sync u_apb_reset_sync (
    .clk(pclk),
    .rst(1'b0),
    .d(presetn),
    .q(apb_reset_released)
  );

  always_ff @(posedge pclk) begin
    apb_reset_early <= ~apb_reset_released;
    apb_reset_pipe <= apb_reset_early;
  end

  assign apb_port_reset_sync = apb_reset_early | apb_reset_pipe;

  isp_reset_select u_apb_select (
    .scan_mode(scan_mode),
    .reset_port_n(presetn),
    .reset_sync(apb_reset_pipe),
    .rst(apb_rst)
  );

  isp_reset_select u_apb_port_select (
    .scan_mode(scan_mode),
    .reset_port_n(presetn),
    .reset_sync(apb_port_reset_sync),
    .rst(apb_port_rst)
  );

  // Root gate
  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= engine_busy;
    end
  end

  isp_clock_gate u_root_gate (
    .clk(clk),
    .rst(core_rst),
    .enable(busy_q),
    .scan_en(scan_en),
    .gclk(clk_core)
  );

  // This copy of the gate's enable register tells the front end which edges reach clk_core.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      root_open_q <= 1'b1;
    end else begin
      root_open_q <= busy_q;
    end
  end

  assign core_clock_on = root_open_q | core_rst | scan_en;

endmodule
