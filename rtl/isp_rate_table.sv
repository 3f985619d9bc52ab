// Active rate table, loaded in one cycle from the APB shadow copy

module isp_rate_table import isp_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic load,
  input  logic [767:0] shadow_table,
  output logic [767:0] rate_table_flat
);

  // The shadow table is held stable by the commit handshake whenever load is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      rate_table_flat <= '0;
    end else if (load) begin
      rate_table_flat <= shadow_table;
    end
  end

endmodule
