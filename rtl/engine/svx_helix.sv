// ====================================================================
// svx_helix.sv: helix extrapolation to a layer radius
// ====================================================================

module svx_helix
  import svx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // issue stage
  input  logic                                issue_valid,
  input  logic [1:0]                          issue_layer,
  input  logic                                issue_bank,
  input  logic [7:0]                          issue_tag,
  input  logic [15:0]                         issue_phi0,
  input  logic signed [15:0]                  issue_z0,
  input  logic signed [15:0]                  issue_curv,
  input  logic signed [15:0]                  issue_d0,
  input  logic signed [15:0]                  issue_cot,
  input  logic signed [15:0]                  issue_p_cd,
  input  logic signed [13:0]                  issue_p_cct,
  input  logic [1:0]                          next_layer,

  // configuration
  input  logic [15:0]                         sector_start,
  input  logic [NUM_LAYERS-1:0][15:0]         ka,
  input  logic [NUM_LAYERS-1:0][15:0]         kb,
  input  logic [NUM_LAYERS-1:0][15:0]         kc,
  input  logic [NUM_LAYERS-1:0][15:0]         kd,
  input  logic [NUM_LAYERS-1:0][15:0]         ke,

  // position at the layer, edge I+2
  output logic                                helix_valid,
  output logic [1:0]                          helix_layer,
  output logic                                helix_bank,
  output logic [7:0]                          helix_tag,
  output logic [15:0]                         helix_phi,
  output logic [15:0]                         helix_offset,
  output logic signed [19:0]                  helix_z,

  output logic [1:0]                          bank_busy
);

  // ------------------------------------------------------------------
  // Layer constants
  // ------------------------------------------------------------------

  // The constants are loaded with the issue stage, to keep the layer
  // select out of the multipliers' path.
  logic signed [15:0] ka_layer;
  logic signed [15:0] kb_layer;
  logic signed [15:0] kc_layer;
  logic signed [15:0] kd_layer;
  logic signed [15:0] ke_layer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ka_layer <= '0;
      kb_layer <= '0;
      kc_layer <= '0;
      kd_layer <= '0;
      ke_layer <= '0;
    end else begin
      ka_layer <= $signed(ka[next_layer]);
      kb_layer <= $signed(kb[next_layer]);
      kc_layer <= $signed(kc[next_layer]);
      kd_layer <= $signed(kd[next_layer]);
      ke_layer <= $signed(ke[next_layer]);
    end
  end

  // ------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------

  // Each k * x is split as (k * x[15:8]) * 256 + k * x[7:0]. Only the
  // low product shifted right by 8 is kept, which loses nothing because
  // every shift that follows is by 8 or more.
  function automatic logic signed [23:0] high_product(input logic signed [15:0] k,
                                                      input logic signed [7:0]  x);
    return k * x;
  endfunction

  function automatic logic signed [15:0] low_product(input logic signed [15:0] k,
                                                     input logic [7:0]         x);
    logic signed [23:0] full;
    full = k * $signed({1'b0, x});
    return 16'(full >>> 8);
  endfunction

  logic                product_valid;
  logic [1:0]          product_layer;
  logic                product_bank;
  logic [7:0]          product_tag;
  logic [15:0]         product_phi0;
  logic signed [15:0]  product_z0;
  logic signed [23:0]  product_curv_high;
  logic signed [15:0]  product_curv_low;
  logic signed [23:0]  product_d0_high;
  logic signed [15:0]  product_d0_low;
  logic signed [23:0]  product_p_cd_high;
  logic signed [15:0]  product_p_cd_low;
  logic signed [23:0]  product_cot_high;
  logic signed [15:0]  product_cot_low;
  logic signed [21:0]  product_p_cct_high;
  logic signed [15:0]  product_p_cct_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid      <= 1'b0;
      product_layer      <= 2'd0;
      product_bank       <= 1'b0;
      product_tag        <= '0;
      product_phi0       <= '0;
      product_z0         <= '0;
      product_curv_high  <= '0;
      product_curv_low   <= '0;
      product_d0_high    <= '0;
      product_d0_low     <= '0;
      product_p_cd_high  <= '0;
      product_p_cd_low   <= '0;
      product_cot_high   <= '0;
      product_cot_low    <= '0;
      product_p_cct_high <= '0;
      product_p_cct_low  <= '0;
    end else begin
      product_valid      <= issue_valid;
      product_layer      <= issue_layer;
      product_bank       <= issue_bank;
      product_tag        <= issue_tag;
      product_phi0       <= issue_phi0;
      product_z0         <= issue_z0;
      product_curv_high  <= high_product(ka_layer, issue_curv[15:8]);
      product_curv_low   <= low_product(ka_layer, issue_curv[7:0]);
      product_d0_high    <= high_product(kb_layer, issue_d0[15:8]);
      product_d0_low     <= low_product(kb_layer, issue_d0[7:0]);
      product_p_cd_high  <= high_product(kc_layer, issue_p_cd[15:8]);
      product_p_cd_low   <= low_product(kc_layer, issue_p_cd[7:0]);
      product_cot_high   <= high_product(kd_layer, issue_cot[15:8]);
      product_cot_low    <= low_product(kd_layer, issue_cot[7:0]);
      product_p_cct_high <= ke_layer * $signed(issue_p_cct[13:8]);
      product_p_cct_low  <= low_product(ke_layer, issue_p_cct[7:0]);
    end
  end

  // ------------------------------------------------------------------
  // Sums and shifts
  // ------------------------------------------------------------------

  // (H * 256 + L) >>> s equals (H + (L >>> 8)) >>> (s - 8) for s >= 8
  logic signed [23:0] sum_curv;
  logic signed [23:0] sum_d0;
  logic signed [23:0] sum_p_cd;
  logic signed [23:0] sum_cot;
  logic signed [23:0] sum_p_cct;
  logic [15:0]        term_curv;
  logic [15:0]        term_d0;
  logic [15:0]        term_p_cd;
  logic signed [19:0] term_cot;
  logic signed [15:0] term_p_cct;

  assign sum_curv  = product_curv_high + 24'(product_curv_low);
  assign sum_d0    = product_d0_high + 24'(product_d0_low);
  assign sum_p_cd  = product_p_cd_high + 24'(product_p_cd_low);
  assign sum_cot   = product_cot_high + 24'(product_cot_low);
  assign sum_p_cct = 24'(product_p_cct_high) + 24'(product_p_cct_low);

  assign term_curv  = 16'(sum_curv >>> 4);
  assign term_d0    = 16'(sum_d0 >>> 8);
  assign term_p_cd  = 16'(sum_p_cd >>> 8);
  assign term_cot   = 20'(sum_cot >>> 4);
  assign term_p_cct = 16'(sum_p_cct >>> 8);

  // The offset from the sector start is summed here beside phi, so that
  // the module map has only compares left.
  logic [15:0] phi_sum;
  logic [15:0] offset_sum;

  assign phi_sum    = product_phi0 + term_curv + term_d0 + term_p_cd;
  assign offset_sum = product_phi0 + term_curv + term_d0 + term_p_cd - sector_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      helix_valid  <= 1'b0;
      helix_layer  <= 2'd0;
      helix_bank   <= 1'b0;
      helix_tag    <= '0;
      helix_phi    <= '0;
      helix_offset <= '0;
      helix_z      <= '0;
    end else begin
      helix_valid  <= product_valid;
      helix_layer  <= product_layer;
      helix_bank   <= product_bank;
      helix_tag    <= product_tag;
      helix_phi    <= phi_sum;
      helix_offset <= offset_sum;
      helix_z      <= 20'(product_z0) + term_cot + 20'(term_p_cct);
    end
  end

  // ------------------------------------------------------------------
  // Bank occupancy
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (product_valid && product_bank == 1'(b))
                  || (helix_valid && helix_bank == 1'(b));
    end
  end

endmodule
