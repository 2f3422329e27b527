// Clock muxes and reset synchronizers of the top's clk_core and clk_ctl domains.
module fbc_top_clkrst (
  input  logic clk_core,
  input  logic clk_ctl,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_ctl_n,
  output logic core_clk,
  output logic ctl_clk,
  output logic core_rst,
  output logic ctl_rst
);

  // CLOCK MUXES
  fbc_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clk)
  );

  fbc_clock_mux u_ctl_mux (
    .clk_func (clk_ctl),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (ctl_clk)
  );

  // RESET SYNCHRONIZERS
  fbc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  fbc_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n     (rst_ctl_n),
    .test_mode (test_mode),
    .rst       (ctl_rst)
  );

endmodule
