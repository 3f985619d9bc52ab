// Reset select: the synchronized reset in functional mode, the reset port in test
//
// The select is built from instantiated cells that synthesis and the layout
// repairs keep, so that no cover of it can join the asynchronous port to the
// reset net by a term that scan_mode does not gate. With scan_mode at 0 the
// port reaches only the first AND term of the AO22, which scan_mode holds at 0.

module isp_reset_select import isp_pkg::*; (
  input  logic scan_mode,
  input  logic reset_port_n,
  input  logic reset_sync,
  output logic rst
);

  logic scan_mode_n;
  logic port_reset;

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .Y(scan_mode_n),
    .A(scan_mode)
  );

  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_R u_port_inv (
    .Y(port_reset),
    .A(reset_port_n)
  );

  // rst = scan_mode & ~reset_port_n | ~scan_mode & reset_sync
  (* dont_touch = "true" *)
  AO22x2_ASAP7_75t_R u_select (
    .Y(rst),
    .A1(scan_mode),
    .A2(port_reset),
    .B1(scan_mode_n),
    .B2(reset_sync)
  );

endmodule
