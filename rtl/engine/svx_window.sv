// ====================================================================
// svx_window.sv: search window half-widths at a layer
// ====================================================================

module svx_window
  import svx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // issue stage
  input  logic [15:0]                 issue_abs_d0,
  input  logic [1:0]                  next_layer,
  input  logic [NUM_LAYERS-1:0][15:0] kw,

  // scattering entry, read data of the access started at edge I
  input  logic [31:0]                 scattering_entry,

  // half-widths, edge I+2
  output logic [15:0]                 window_phi,
  output logic [15:0]                 window_z
);

  // ------------------------------------------------------------------
  // Partial products of kw * abs(d0)
  // ------------------------------------------------------------------

  // kw of the layer, loaded with the issue stage
  logic [15:0] kw_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kw_layer <= '0;
    end else begin
      kw_layer <= kw[next_layer];
    end
  end

  logic [23:0] low_full;
  logic [23:0] product_high;
  logic [15:0] product_low;

  assign low_full = kw_layer * issue_abs_d0[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else begin
      product_high <= kw_layer * issue_abs_d0[15:8];
      product_low  <= 16'(low_full >> 8);
    end
  end

  // ------------------------------------------------------------------
  // Half-widths
  // ------------------------------------------------------------------

  logic [23:0] dterm_sum;
  logic [15:0] dterm;
  logic [15:0] ms_phi;
  logic [15:0] ms_z;
  logic [16:0] phi_sum;
  logic [16:0] z_sum;

  assign dterm_sum = product_high + 24'(product_low);
  assign dterm     = 16'(dterm_sum >> 8);
  assign ms_phi    = scattering_entry[15:0];
  assign ms_z      = scattering_entry[31:16];
  assign phi_sum   = ms_phi + dterm;
  assign z_sum     = ms_z + dterm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_phi <= '0;
      window_z   <= '0;
    end else begin
      window_phi <= phi_sum[16] ? 16'hffff : phi_sum[15:0];
      window_z   <= z_sum[16] ? 16'hffff : z_sum[15:0];
    end
  end

endmodule
