// Sample port, ingress buffer and region bookkeeping.
// Beats enter a four-entry buffer on the ungated clock and are written into the sample store
// on clk_core, one a cycle, so beats that arrive while the root gate is closed wait there.
// The front counts accepted beats to know which region the next beat belongs to, and the core
// side counts written beats to move a region from FREE through LOADING to LOADED.

module isp_sample_loader import isp_pkg::*; (
  input  logic clk_front,
  input  logic clk_core,
  input  logic rst,
  input  logic port_rst,
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [127:0] smp_data,
  input  logic [1:0] region_release,
  output logic [1:0] region_loaded,
  output logic busy,
  output logic load_valid,
  output logic [1:0] load_bank,
  output logic [7:0] load_address,
  output logic [127:0] load_data
);

  typedef enum logic [1:0] {
    REGION_FREE,
    REGION_LOADING,
    REGION_LOADED
  } region_state_t;

  logic port_valid;
  logic [79:0] port_samples;
  logic port_ready;
  logic port_accepted;
  logic [79:0] ingress [4];
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer;
  logic [2:0] ingress_count;
  logic ingress_empty;
  logic accept_region;
  logic [8:0] accept_count;
  logic accept_region_next;
  logic [8:0] accept_count_next;
  logic target_region;
  logic target_open;
  logic write_region;
  logic [8:0] write_count;
  logic [5:0] write_row;
  logic [2:0] write_group;
  region_state_t region_state [2];

  // Port registers, keeping the low 10 bits of each container
  always_ff @(posedge clk_front) begin
    port_valid <= smp_valid;
    for (int i = 0; i < 8; i++) begin
      port_samples[10*i +: 10] <= smp_data[16*i +: 10];
    end
  end

  always_ff @(posedge clk_front) begin
    if (rst) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= smp_ready;
    end
  end

  assign port_accepted = port_valid & port_ready;

  // Ingress buffer, written on the front clock
  always_ff @(posedge clk_front) begin
    if (port_accepted) begin
      ingress[write_pointer[1:0]] <= port_samples;
    end
  end

  assign write_pointer_next = write_pointer + {2'b00, port_accepted};

  always_ff @(posedge clk_front) begin
    if (rst) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
    end
  end

  // Region of the next accepted beat
  always_comb begin
    accept_region_next = accept_region;
    accept_count_next = accept_count;
    if (port_accepted) begin
      accept_count_next = accept_count + 9'd1;
      if (accept_count == 9'd511) begin
        accept_region_next = ~accept_region;
      end
    end
  end

  always_ff @(posedge clk_front) begin
    if (rst) begin
      accept_region <= 1'b0;
      accept_count <= '0;
    end else begin
      accept_region <= accept_region_next;
      accept_count <= accept_count_next;
    end
  end

  // Ready for the next cycle
  // A cycle with smp_ready high counts as a beat in flight. When that beat may close the region,
  // the next one checks the other region, and a wrong guess costs one idle cycle.
  always_comb begin
    target_region = accept_region_next;
    if (smp_ready && accept_count_next == 9'd511) begin
      target_region = ~accept_region_next;
    end
  end

  assign target_open = region_state[target_region] != REGION_LOADED;
  assign ingress_count = write_pointer_next - read_pointer + {2'b00, smp_ready};

  always_ff @(posedge clk_front) begin
    if (port_rst) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= target_open & (ingress_count < 3'd4);
    end
  end

  // Store writes on the core clock
  assign ingress_empty = write_pointer == read_pointer;
  assign write_row = write_count[8:3];
  assign write_group = write_count[2:0];

  assign load_valid = ~ingress_empty;
  assign load_bank = {write_region, write_group[0] ^ write_row[0]};
  assign load_address = {write_row, write_group[2:1]};

  always_comb begin
    load_data = '0;
    for (int i = 0; i < 8; i++) begin
      load_data[16*i +: 10] = ingress[read_pointer[1:0]][10*i +: 10];
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      read_pointer <= '0;
      write_region <= 1'b0;
      write_count <= '0;
    end else if (load_valid) begin
      read_pointer <= read_pointer + 3'd1;
      write_count <= write_count + 9'd1;
      if (write_count == 9'd511) begin
        write_region <= ~write_region;
      end
    end
  end

  // Region states
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 2; r++) begin
      if (rst) begin
        region_state[r] <= REGION_FREE;
      end else if (region_release[r]) begin
        region_state[r] <= REGION_FREE;
      end else if (load_valid && write_region == r[0] && write_count == 9'd0) begin
        region_state[r] <= REGION_LOADING;
      end else if (load_valid && write_region == r[0] && write_count == 9'd511) begin
        region_state[r] <= REGION_LOADED;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      region_loaded[r] = region_state[r] == REGION_LOADED;
    end
  end

  assign busy = ~ingress_empty | (region_state[0] == REGION_LOADING) | (region_state[1] == REGION_LOADING);

endmodule
