// APB slave with control, status, ID and the shadow rate table.
// The access is decoded in the setup phase, and prdata, pslverr and the write decision
// are registered there, so that every output comes from a flop with zero wait states.
// An access whose setup phase fell in reset is decoded in its first access cycle instead,
// while pready is still low. The shadow table has no reset.

module isp_apb_regs import isp_pkg::*; (
  input  logic pclk,
  input  logic rst,
  input  logic port_rst,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic commit_request,
  input  logic commit_pending,
  input  logic status_table_valid,
  input  logic status_table_gen,
  input  logic status_engine_busy,
  input  logic status_core_in_reset,
  output logic [767:0] shadow_table
);

  localparam logic [31:0] ID_VALUE = 32'h4953_5000 + LANES;

  logic decide;
  logic decided;
  logic access_phase;
  logic transfer_end;
  logic address_aligned;
  logic select_ctrl;
  logic select_status;
  logic select_id;
  logic select_rate;
  logic [5:0] rate_index;
  logic access_error;
  logic [31:0] read_value;
  logic commit_write_q;
  logic rate_write_q;
  logic [5:0] rate_index_q;
  logic [11:0] rate_entry [RATE_ENTRIES];

  assign access_phase = apb_psel & apb_penable;
  assign transfer_end = access_phase & apb_pready;
  assign decide = apb_psel & (~apb_penable | ~decided);

  // Address decode
  assign address_aligned = apb_paddr[1:0] == 2'd0;
  assign select_ctrl = address_aligned & (apb_paddr[11:2] == 10'h000);
  assign select_status = address_aligned & (apb_paddr[11:2] == 10'h001);
  assign select_id = address_aligned & (apb_paddr[11:2] == 10'h002);
  assign select_rate = address_aligned & (apb_paddr[11:8] == 4'h1);
  assign rate_index = apb_paddr[7:2];

  // Error cases
  always_comb begin
    access_error = 1'b0;
    if (!(select_ctrl | select_status | select_id | select_rate)) begin
      access_error = 1'b1;
    end
    if (apb_pwrite & (select_status | select_id)) begin
      access_error = 1'b1;
    end
    if (apb_pwrite & select_rate & commit_pending) begin
      access_error = 1'b1;
    end
    if (apb_pwrite & select_ctrl & apb_pwdata[0] & commit_pending) begin
      access_error = 1'b1;
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    if (select_status) begin
      read_value[0] = commit_pending;
      read_value[1] = status_table_valid;
      read_value[2] = status_table_gen;
      read_value[3] = status_engine_busy;
      read_value[4] = status_core_in_reset;
    end
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_rate) begin
      read_value[11:0] = rate_entry[rate_index];
    end
  end

  // Ready
  always_ff @(posedge pclk) begin
    if (port_rst) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
    end
  end

  // Decision, normally in the setup phase
  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      decided <= 1'b0;
      commit_write_q <= 1'b0;
      rate_write_q <= 1'b0;
      rate_index_q <= '0;
    end else begin
      decided <= decide | (decided & ~transfer_end);
      commit_write_q <= decide & apb_pwrite & select_ctrl & apb_pwdata[0] & ~access_error;
      rate_write_q <= decide & apb_pwrite & select_rate & ~access_error;
      if (decide) begin
        rate_index_q <= rate_index;
        apb_pslverr <= access_error;
        apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : read_value;
      end else if (!access_phase) begin
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end
    end
  end

  // Access phase
  assign commit_request = commit_write_q & transfer_end;

  always_ff @(posedge pclk) begin
    if (rate_write_q & transfer_end) begin
      rate_entry[rate_index_q] <= apb_pwdata[11:0];
    end
  end

  always_comb begin
    for (int i = 0; i < RATE_ENTRIES; i++) begin
      shadow_table[12*i +: 12] = rate_entry[i];
    end
  end

endmodule
