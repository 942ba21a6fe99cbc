// ====================================================================
// svx_range.sv: strip and z ranges within the centre module
// ====================================================================

module svx_range (
  input  logic               clk,
  input  logic               rst_n,

  // position and window, edge I+3
  input  logic [15:0]        map_phi,
  input  logic signed [16:0] map_z,
  input  logic [15:0]        map_window_phi,
  input  logic [15:0]        map_window_z,

  // geometry entry, read data of the access sampled at edge I+4
  input  logic [63:0]        geometry_entry,

  // ranges, edge I+6
  output logic [10:0]        range_strip_lo,
  output logic [10:0]        range_strip_hi,
  output logic [10:0]        range_z_lo,
  output logic [10:0]        range_z_hi
);

  // ------------------------------------------------------------------
  // Read address stage
  // ------------------------------------------------------------------

  logic [15:0]        read_phi;
  logic signed [16:0] read_z;
  logic [15:0]        read_window_phi;
  logic [15:0]        read_window_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phi        <= '0;
      read_z          <= '0;
      read_window_phi <= '0;
      read_window_z   <= '0;
    end else begin
      read_phi        <= map_phi;
      read_z          <= map_z;
      read_window_phi <= map_window_phi;
      read_window_z   <= map_window_z;
    end
  end

  // ------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------

  // Each product is split by the bytes of its first operand, so that
  // x * scale >> 8 is x[high] * scale plus x[7:0] * scale >> 8. The
  // offsets are split before the borrow between their bytes is known. The
  // second stage takes the borrow back as one scale, and for phi adds 256
  // scales where the high byte wraps below zero.
  function automatic logic [15:0] low_product(input logic [7:0]  x,
                                              input logic [15:0] scale);
    logic [23:0] full;
    full = x * scale;
    return 16'(full >> 8);
  endfunction

  logic [15:0]        phi_lo;
  logic signed [15:0] z_lo;
  logic [15:0]        phi_scale;
  logic [15:0]        z_scale;
  logic [8:0]         phi_low_offset;
  logic [7:0]         phi_high_offset;
  logic [8:0]         z_low_offset;
  logic signed [9:0]  z_high_offset;

  assign phi_lo    = geometry_entry[15:0];
  assign z_lo      = $signed(geometry_entry[31:16]);
  assign phi_scale = geometry_entry[47:32];
  assign z_scale   = geometry_entry[63:48];

  assign phi_low_offset  = {1'b0, read_phi[7:0]} - {1'b0, phi_lo[7:0]};
  assign phi_high_offset = read_phi[15:8] - phi_lo[15:8];
  assign z_low_offset    = {1'b0, read_z[7:0]} - {1'b0, z_lo[7:0]};
  assign z_high_offset   = 10'(read_z >>> 8) - 10'(z_lo >>> 8);

  logic [23:0]        partial_sc_high;
  logic [15:0]        partial_sc_low;
  logic [23:0]        partial_sw_high;
  logic [15:0]        partial_sw_low;
  logic signed [25:0] partial_zc_high;
  logic [15:0]        partial_zc_low;
  logic [23:0]        partial_zw_high;
  logic [15:0]        partial_zw_low;
  logic [15:0]        partial_phi_scale;
  logic [15:0]        partial_z_scale;
  logic               phi_borrow;
  logic               phi_wrap;
  logic               z_borrow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sc_high   <= '0;
      partial_sc_low    <= '0;
      partial_sw_high   <= '0;
      partial_sw_low    <= '0;
      partial_zc_high   <= '0;
      partial_zc_low    <= '0;
      partial_zw_high   <= '0;
      partial_zw_low    <= '0;
      partial_phi_scale <= '0;
      partial_z_scale   <= '0;
      phi_borrow        <= 1'b0;
      phi_wrap          <= 1'b0;
      z_borrow          <= 1'b0;
    end else begin
      partial_sc_high   <= phi_high_offset * phi_scale;
      partial_sc_low    <= low_product(phi_low_offset[7:0], phi_scale);
      partial_sw_high   <= read_window_phi[15:8] * phi_scale;
      partial_sw_low    <= low_product(read_window_phi[7:0], phi_scale);
      partial_zc_high   <= z_high_offset * $signed({1'b0, z_scale});
      partial_zc_low    <= low_product(z_low_offset[7:0], z_scale);
      partial_zw_high   <= read_window_z[15:8] * z_scale;
      partial_zw_low    <= low_product(read_window_z[7:0], z_scale);
      partial_phi_scale <= phi_scale;
      partial_z_scale   <= z_scale;
      phi_borrow        <= phi_low_offset[8];
      phi_wrap          <= phi_low_offset[8] && phi_high_offset == 8'd0;
      z_borrow          <= z_low_offset[8];
    end
  end

  // ------------------------------------------------------------------
  // Ranges
  // ------------------------------------------------------------------

  function automatic logic [10:0] clip(input logic signed [26:0] value);
    if (value < 0) begin
      return 11'd0;
    end else if (value > 27'sd2047) begin
      return 11'd2047;
    end else begin
      return 11'(value);
    end
  endfunction

  logic signed [26:0] phi_borrow_term;
  logic signed [26:0] phi_wrap_term;
  logic signed [26:0] z_borrow_term;
  logic signed [26:0] sc;
  logic signed [26:0] sw;
  logic signed [26:0] zc;
  logic signed [26:0] zw;

  assign phi_borrow_term = phi_borrow ? $signed({11'd0, partial_phi_scale}) : 27'sd0;
  assign phi_wrap_term   = phi_wrap ? $signed({3'd0, partial_phi_scale, 8'd0}) : 27'sd0;
  assign z_borrow_term   = z_borrow ? $signed({11'd0, partial_z_scale}) : 27'sd0;

  assign sc = $signed({3'd0, partial_sc_high}) + $signed({11'd0, partial_sc_low})
            - phi_borrow_term + phi_wrap_term;
  assign sw = $signed({3'd0, partial_sw_high}) + $signed({11'd0, partial_sw_low});
  assign zc = 27'(partial_zc_high) + $signed({11'd0, partial_zc_low}) - z_borrow_term;
  assign zw = $signed({3'd0, partial_zw_high}) + $signed({11'd0, partial_zw_low});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_strip_lo <= '0;
      range_strip_hi <= '0;
      range_z_lo     <= '0;
      range_z_hi     <= '0;
    end else begin
      range_strip_lo <= clip(sc - sw);
      range_strip_hi <= clip(sc + sw);
      range_z_lo     <= clip(zc - zw);
      range_z_hi     <= clip(zc + zw);
    end
  end

endmodule
