// ====================================================================
// svx_module_map.sv: module that holds the window centre
// ====================================================================

module svx_module_map
  import svx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration
  input  logic [15:0]                 sector_width,
  input  logic [3:0]                  bin_shift,
  input  logic [NUM_LAYERS-1:0][15:0] zspan,

  // position and window, edge I+2
  input  logic                        helix_valid,
  input  logic [1:0]                  helix_layer,
  input  logic                        helix_bank,
  input  logic [7:0]                  helix_tag,
  input  logic [15:0]                 helix_phi,
  input  logic [15:0]                 helix_offset,
  input  logic signed [19:0]          helix_z,
  input  logic [15:0]                 window_phi,
  input  logic [15:0]                 window_z,

  // module, edge I+3
  output logic                        map_valid,
  output logic                        map_keep,
  output logic                        map_bank,
  output logic [7:0]                  map_tag,
  output logic [6:0]                  map_module,
  output logic [15:0]                 map_phi,
  output logic signed [16:0]          map_z,
  output logic [15:0]                 map_window_phi,
  output logic [15:0]                 map_window_z,

  output logic [1:0]                  bank_busy
);

  // ------------------------------------------------------------------
  // Phi bin
  // ------------------------------------------------------------------

  // pbin < 8 is tested as dphi < 8 << bin_shift
  logic [15:0] dphi;
  logic [2:0]  pbin;
  logic [18:0] bins_end;
  logic        phi_inside;

  assign dphi       = helix_offset;
  assign pbin       = 3'(dphi >> bin_shift);
  assign bins_end   = 19'd8 << bin_shift;
  assign phi_inside = dphi < sector_width && 19'(dphi) < bins_end;

  // ------------------------------------------------------------------
  // Z bin
  // ------------------------------------------------------------------

  logic signed [19:0] span;
  logic signed [19:0] half_span;
  logic               z_inside;
  logic [1:0]         zbin;

  assign span      = $signed({4'd0, zspan[helix_layer]});
  assign half_span = span >>> 1;
  assign z_inside  = helix_z >= -span && helix_z < span;

  always_comb begin
    if (helix_z >= half_span) begin
      zbin = 2'd3;
    end else if (helix_z >= 0) begin
      zbin = 2'd2;
    end else if (helix_z >= -half_span) begin
      zbin = 2'd1;
    end else begin
      zbin = 2'd0;
    end
  end

  // ------------------------------------------------------------------
  // Stage register
  // ------------------------------------------------------------------

  // A kept window lies within +-65535 in z, so 17 bits carry it on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid      <= 1'b0;
      map_keep       <= 1'b0;
      map_bank       <= 1'b0;
      map_tag        <= '0;
      map_module     <= '0;
      map_phi        <= '0;
      map_z          <= '0;
      map_window_phi <= '0;
      map_window_z   <= '0;
    end else begin
      map_valid      <= helix_valid;
      map_keep       <= helix_valid && phi_inside && z_inside;
      map_bank       <= helix_bank;
      map_tag        <= helix_tag;
      map_module     <= {helix_layer, pbin, zbin};
      map_phi        <= helix_phi;
      map_z          <= 17'(helix_z);
      map_window_phi <= window_phi;
      map_window_z   <= window_z;
    end
  end

  // ------------------------------------------------------------------
  // Bank occupancy
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = map_valid && map_bank == 1'(b);
    end
  end

endmodule
