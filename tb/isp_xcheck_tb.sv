// Four-state check that no control output of isp_top is unknown once both resets have acted
`timescale 1ns / 1ps

module isp_xcheck_tb;
  import isp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [127:0] smp_data = '0;
  logic job_valid = 1'b0;
  logic job_ready;
  logic [63:0] job_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [255:0] res_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  isp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_data(job_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.37035 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  int error_count = 0;
  bit watching = 1'b0;

  // control outputs, every core cycle once both resets have acted
  always @(negedge clk) begin
    if (watching && $isunknown({smp_ready, job_ready, res_valid})) begin
      error_count++;
      $display("BENCH FAIL at %0t: smp_ready %b job_ready %b res_valid %b", $realtime, smp_ready, job_ready, res_valid);
    end
  end

  always @(negedge pclk) begin
    if (watching && $isunknown({apb_pready, apb_pslverr})) begin
      error_count++;
      $display("BENCH FAIL at %0t: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end
  end

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
    end
    value = apb_prdata;
    if ($isunknown({apb_pslverr, apb_prdata})) begin
      error_count++;
      $display("BENCH FAIL: read of %h gives PRDATA %h PSLVERR %b", address, apb_prdata, apb_pslverr);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    // both resets held well past the shortest pulse of each domain
    #120.0;
    @(posedge pclk);
    #2.5;
    presetn = 1'b1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
    watching = 1'b1;
    read_register(12'h004, value);
    $display("STATUS after reset: %h", value);
    read_register(12'h000, value);
    read_register(12'h008, value);
    repeat (200) @(posedge clk);
    read_register(12'h004, value);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d unknown outputs", error_count);
    end
    $finish;
  end

endmodule
