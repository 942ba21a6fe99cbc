// ====================================================================
// svx_clock_mux.sv: test clock multiplexer at a tree root
// ====================================================================

module svx_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no multiplexer cell, so an AO22 with its own select
  // inverter is used. It is not glitch-free, and select (a mode pin) must
  // only change while both clocks are stopped.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
