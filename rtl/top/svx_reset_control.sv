// ====================================================================
// svx_reset_control.sv: reset synchronizers and axi_clk phase
// ====================================================================

module svx_reset_control (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,

  output logic core_rst_n,
  output logic axi_core_rst_n,
  output logic axi_slave_rst_n,
  output logic axi_edge_next,
  output logic framing_clear
);

  // ------------------------------------------------------------------
  // Core reset request
  // ------------------------------------------------------------------

  logic core_sync_n;
  logic core_sync_delay_n;
  logic core_request_n;

  svx_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // A request of one clk cycle is stretched to two so that a shared edge
  // always samples it.
  always_ff @(posedge clk) begin
    core_sync_delay_n <= core_sync_n;
  end

  assign core_request_n = core_sync_n & core_sync_delay_n;

  // ------------------------------------------------------------------
  // AXI view of the core reset
  // ------------------------------------------------------------------

  logic axi_view_n;

  always_ff @(posedge axi_clk) begin
    axi_view_n <= core_request_n;
  end

  // ------------------------------------------------------------------
  // axi_clk phase
  // ------------------------------------------------------------------

  logic toggle_hold;
  logic axi_toggle;
  logic toggle_sample;

  // The toggle rests while the core is held in reset on both sides. The
  // rest gives it a known value in simulation, and it restarts on the same
  // shared edge at which the AXI view releases, so the phase is correct
  // from then on.
  assign toggle_hold = ~core_request_n & ~axi_view_n;

  always_ff @(posedge axi_clk) begin
    if (toggle_hold) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
    end
  end

  always_ff @(posedge clk) begin
    toggle_sample <= axi_toggle;
  end

  // equal values: the next clk edge is also an axi_clk edge
  assign axi_edge_next = ~(axi_toggle ^ toggle_sample);

  // ------------------------------------------------------------------
  // Core reset on shared edges
  // ------------------------------------------------------------------

  logic core_reset_n;

  always_ff @(posedge clk) begin
    if (axi_edge_next) begin
      core_reset_n <= axi_view_n;
    end
  end

  // ------------------------------------------------------------------
  // AXI reset
  // ------------------------------------------------------------------

  logic axi_reset_n;
  logic axi_reset_core_n;

  svx_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_reset_n)
  );

  svx_sync u_axi_reset_core_sync (
    .clk (clk),
    .d   (axi_reset_n),
    .q   (axi_reset_core_n)
  );

  // ------------------------------------------------------------------
  // Outputs and test bypass
  // ------------------------------------------------------------------

  // In test mode the core resets are held released, so that no scanned
  // register is held by a synchronizer and the rst_n pin reaches only
  // its own synchronizer. Scan loads every state the tester needs.
  assign core_rst_n      = core_reset_n | test_mode;
  assign axi_core_rst_n  = axi_view_n | test_mode;
  assign axi_slave_rst_n = axi_reset_n;
  assign framing_clear   = ~test_mode & ~core_reset_n & ~axi_reset_core_n;

endmodule
