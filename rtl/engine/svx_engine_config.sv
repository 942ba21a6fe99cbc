// ====================================================================
// svx_engine_config.sv: configuration entries and table access
// ====================================================================

module svx_engine_config
  import svx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // table port
  input  logic                        tbl_valid,
  input  logic                        tbl_write,
  input  logic [1:0]                  tbl_select,
  input  logic [6:0]                  tbl_index,
  input  logic [63:0]                 tbl_wdata,
  output logic                        tbl_done,
  output logic [63:0]                 tbl_rdata,

  // table memories
  output logic                        table_active,
  output logic                        table_geometry,
  output logic                        table_scattering,
  output logic                        table_write,
  output logic [6:0]                  table_index,
  output logic [63:0]                 table_wdata,
  input  logic [63:0]                 geometry_rdata,
  input  logic [63:0]                 scattering_rdata,

  // configuration fields
  output logic [15:0]                 sector_start,
  output logic [15:0]                 sector_width,
  output logic [2:0]                  sector_index,
  output logic [3:0]                  bin_shift,
  output logic [NUM_LAYERS-1:0][15:0] ka,
  output logic [NUM_LAYERS-1:0][15:0] kb,
  output logic [NUM_LAYERS-1:0][15:0] kc,
  output logic [NUM_LAYERS-1:0][15:0] kd,
  output logic [NUM_LAYERS-1:0][15:0] ke,
  output logic [NUM_LAYERS-1:0][15:0] kw,
  output logic [NUM_LAYERS-1:0][15:0] zspan
);

  // ------------------------------------------------------------------
  // Request and response
  // ------------------------------------------------------------------

  logic [1:0] table_select;
  logic       response_valid;
  logic       response_write;
  logic [1:0] response_select;
  logic [6:0] response_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_active    <= 1'b0;
      table_write     <= 1'b0;
      table_select    <= '0;
      table_index     <= '0;
      table_wdata     <= '0;
      response_valid  <= 1'b0;
      response_write  <= 1'b0;
      response_select <= '0;
      response_index  <= '0;
    end else begin
      table_active    <= tbl_valid;
      if (tbl_valid) begin
        table_write  <= tbl_write;
        table_select <= tbl_select;
        table_index  <= tbl_index;
        table_wdata  <= tbl_wdata;
      end
      response_valid  <= table_active;
      response_write  <= table_write;
      response_select <= table_select;
      response_index  <= table_index;
    end
  end

  assign table_geometry   = table_active && table_select == TABLE_GEOMETRY;
  assign table_scattering = table_active && table_select == TABLE_SCATTERING;

  // ------------------------------------------------------------------
  // Configuration entries
  // ------------------------------------------------------------------

  // The gate is also opened during reset, so that the entries clear.
  logic                            config_write;
  logic                            config_clk;
  logic [CONFIG_ENTRIES-1:0][63:0] entry;

  assign config_write = table_active && table_write && table_select == TABLE_CONFIG;

  svx_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (test_mode || scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int e = 0; e < CONFIG_ENTRIES; e++) begin
        if (config_write && table_index == 7'(e)) begin
          entry[e] <= table_wdata;
        end
      end
    end
  end

  assign sector_start = entry[0][15:0];
  assign sector_width = entry[0][31:16];
  assign sector_index = entry[0][34:32];
  assign bin_shift    = entry[0][39:36];

  always_comb begin
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      ka[layer]    = entry[1 + layer][15:0];
      kb[layer]    = entry[1 + layer][31:16];
      kc[layer]    = entry[1 + layer][47:32];
      kd[layer]    = entry[1 + layer][63:48];
      ke[layer]    = entry[5 + layer][15:0];
      kw[layer]    = entry[5 + layer][31:16];
      zspan[layer] = entry[5 + layer][47:32];
    end
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------

  logic [63:0] config_rdata;

  always_comb begin
    config_rdata = '0;
    for (int e = 0; e < CONFIG_ENTRIES; e++) begin
      if (response_index == 7'(e)) begin
        config_rdata = entry[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done  <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      tbl_done <= response_valid;
      if (response_valid && !response_write) begin
        case (response_select)
          TABLE_GEOMETRY:   tbl_rdata <= geometry_rdata;
          TABLE_SCATTERING: tbl_rdata <= scattering_rdata;
          TABLE_CONFIG:     tbl_rdata <= config_rdata;
          default:          tbl_rdata <= '0;
        endcase
      end else begin
        tbl_rdata <= '0;
      end
    end
  end

endmodule
