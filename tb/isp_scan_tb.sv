// Scan shift through every chain of a layout netlist of isp_top
`timescale 1ns / 1ps

module isp_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic smp_ready;
  logic job_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  isp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_data(128'd0),
    .job_valid(1'b0),
    .job_ready(job_ready),
    .job_data(64'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift mode: both clocks at 10 ns and in phase
  always #5 clk = !clk;
  always #5 pclk = !pclk;

  // Expected length of each chain, from the stitching report
  int length [CHAINS];
  int longest;

  // Bits driven into each chain and the bits seen at its end, one per cycle
  bit driven [CHAINS][];
  logic seen [CHAINS][];

  int errors;

  initial begin
    int cycles;
    int failed_chains;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("no +length%0d given", chain);
        $display("BENCH FAIL");
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + PATTERN + 8;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // First a flush of zeros as long as the longest chain, then a random
    // pattern, so that every flop is known before the pattern comes out
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) begin
        driven[chain][t] = (t < longest) ? 1'b0 : 1'($urandom);
      end
    end

    // Inputs change and outputs are sampled at the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        scan_in[chain] = driven[chain][t];
      end
    end

    // Every stage inverts (SDFH shifts through QN), so the end of a chain of
    // odd length shows the driven bits inverted, L cycles later
    errors = 0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int t = length[chain]; t < cycles; t++) begin
        logic expected;
        expected = driven[chain][t - length[chain]] ^ 1'(length[chain] % 2);
        if (seen[chain][t] !== expected) begin
          mismatches++;
          if (first < 0) begin
            first = t;
          end
        end
      end
      if (mismatches != 0) begin
        failed_chains++;
        $display("chain %0d: %0d of %0d bits wrong after %0d flops, first at cycle %0d",
                 chain, mismatches, cycles - length[chain], length[chain], first);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through", chain, length[chain], cycles - length[chain]);
      end
    end

    if (failed_chains != 0) begin
      $error("%0d chains broken", failed_chains);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(10 * (2 * MAX_LENGTH + PATTERN + 100));
    $display("watchdog: shift did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
