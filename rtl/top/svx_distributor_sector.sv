// ====================================================================
// svx_distributor_sector.sv: engines needed by each incoming track
// ====================================================================

module svx_distributor_sector
  import svx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [15:0]                        margin,
  input  logic [1:0][15:0]                   phi0,
  output logic [1:0][NUM_ENGINES-1:0]        need
);

  // ------------------------------------------------------------------
  // Boundary thresholds
  // ------------------------------------------------------------------

  // Boundary b lies at B(b). A track shares across it when phi0 is in
  // [B(b) - m, B(b) + m). Boundary 0 is taken at 65536 for the lower
  // limit so that a margin of 0 shares nothing.
  logic [NUM_ENGINES-1:0][16:0] lower_q;
  logic [NUM_ENGINES-1:0][16:0] upper_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_ENGINES; b++) begin
      if (!rst_n) begin
        lower_q[b] <= sector_base((b == 0) ? NUM_ENGINES : b);
        upper_q[b] <= sector_base(b);
      end else begin
        lower_q[b] <= sector_base((b == 0) ? NUM_ENGINES : b) - {1'b0, margin};
        upper_q[b] <= sector_base(b) + {1'b0, margin};
      end
    end
  end

  // ------------------------------------------------------------------
  // Comparisons and masks
  // ------------------------------------------------------------------

  logic [1:0][NUM_ENGINES-1:0] above;
  logic [1:0][NUM_ENGINES-1:0] below;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < NUM_ENGINES; b++) begin
        above[s][b] = {1'b0, phi0[s]} >= lower_q[b];
        below[s][b] = {1'b0, phi0[s]} <  upper_q[b];
      end
    end
  end

  // engine e covers [B(e) - m, B(e+1) + m), wrapping at both ends
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (e == 0)
          need[s][e] = above[s][0] | below[s][1];
        else if (e == NUM_ENGINES - 1)
          need[s][e] = above[s][e] | below[s][0];
        else
          need[s][e] = above[s][e] & below[s][e + 1];
      end
    end
  end

endmodule
