// Shift-mode clock mux for the clk_axi network
module gtpu_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // A1 and A2 pass clk_test in shift mode, B1 and B2 pass clk_func otherwise
  AO22x2_ASAP7_75t_R u_clock_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_func),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
