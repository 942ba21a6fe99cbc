// ====================================================================
// svx_engine.sv: one sector's extrapolation and merge engine
// ====================================================================

module svx_engine
  import svx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // track broadcast
  input  logic [PAYLOAD_BITS-1:0] trk_word0,
  input  logic [PAYLOAD_BITS-1:0] trk_word1,
  input  logic                    trk_take,
  input  logic                    trk_stream,
  input  logic                    trk_bank,
  output logic                    trk_ready_after_idle,
  input  logic                    trk_end,
  input  logic                    trk_end_bank,
  input  logic [7:0]              trk_end_tag,
  output logic [1:0]              trk_release,
  output logic                    trk_idle,

  // requests
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [REQUEST_BITS-1:0] req_data,

  // table and configuration
  input  logic                    tbl_valid,
  input  logic                    tbl_write,
  input  logic [1:0]              tbl_select,
  input  logic [6:0]              tbl_index,
  input  logic [63:0]             tbl_wdata,
  output logic                    tbl_done,
  output logic [63:0]             tbl_rdata,

  // latency monitor
  output logic                    lat_done,

  // memory BIST
  input  logic                    bist_select,
  input  logic                    bist_start,
  output logic                    bist_done,
  output logic                    bist_fail,

  // scan
  input  logic                    test_mode,
  input  logic                    scan_en,
  // read by nothing until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]              scan_out
);

  // ==================================================================
  // Configuration and table access
  // ==================================================================

  logic                        table_active;
  logic                        table_geometry;
  logic                        table_scattering;
  logic                        table_write;
  logic [6:0]                  table_index;
  logic [63:0]                 table_wdata;
  logic [15:0]                 sector_start;
  logic [15:0]                 sector_width;
  logic [2:0]                  sector_index;
  logic [3:0]                  bin_shift;
  logic [NUM_LAYERS-1:0][15:0] ka;
  logic [NUM_LAYERS-1:0][15:0] kb;
  logic [NUM_LAYERS-1:0][15:0] kc;
  logic [NUM_LAYERS-1:0][15:0] kd;
  logic [NUM_LAYERS-1:0][15:0] ke;
  logic [NUM_LAYERS-1:0][15:0] kw;
  logic [NUM_LAYERS-1:0][15:0] zspan;

  logic [63:0]                 geometry_rdata;
  logic [63:0]                 scattering_rdata;

  svx_engine_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .tbl_valid        (tbl_valid),
    .tbl_write        (tbl_write),
    .tbl_select       (tbl_select),
    .tbl_index        (tbl_index),
    .tbl_wdata        (tbl_wdata),
    .tbl_done         (tbl_done),
    .tbl_rdata        (tbl_rdata),
    .table_active     (table_active),
    .table_geometry   (table_geometry),
    .table_scattering (table_scattering),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_wdata      (table_wdata),
    .geometry_rdata   (geometry_rdata),
    .scattering_rdata (scattering_rdata),
    .sector_start     (sector_start),
    .sector_width     (sector_width),
    .sector_index     (sector_index),
    .bin_shift        (bin_shift),
    .ka               (ka),
    .kb               (kb),
    .kc               (kc),
    .kd               (kd),
    .ke               (ke),
    .kw               (kw),
    .zspan            (zspan)
  );

  // ==================================================================
  // Holding register and issue
  // ==================================================================

  logic               issue_valid;
  logic [1:0]         issue_layer;
  logic               issue_bank;
  logic [7:0]         issue_tag;
  logic [15:0]        issue_phi0;
  logic signed [15:0] issue_z0;
  logic signed [15:0] issue_curv;
  logic signed [15:0] issue_d0;
  logic signed [15:0] issue_cot;
  logic signed [15:0] issue_p_cd;
  logic signed [13:0] issue_p_cct;
  logic [15:0]        issue_abs_d0;
  logic [4:0]         issue_cbin;
  logic [1:0]         next_layer;
  logic [1:0]         issue_busy;

  svx_engine_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .word0            (trk_word0),
    .word1            (trk_word1),
    .take             (trk_take),
    .stream           (trk_stream),
    .bank             (trk_bank),
    .ready_after_idle (trk_ready_after_idle),
    .issue_valid      (issue_valid),
    .issue_layer      (issue_layer),
    .issue_bank       (issue_bank),
    .issue_tag        (issue_tag),
    .issue_phi0       (issue_phi0),
    .issue_z0         (issue_z0),
    .issue_curv       (issue_curv),
    .issue_d0         (issue_d0),
    .issue_cot        (issue_cot),
    .issue_p_cd       (issue_p_cd),
    .issue_p_cct      (issue_p_cct),
    .issue_abs_d0     (issue_abs_d0),
    .issue_cbin       (issue_cbin),
    .next_layer       (next_layer),
    .bank_busy        (issue_busy)
  );

  // ==================================================================
  // Helix and window
  // ==================================================================

  logic               helix_valid;
  logic [1:0]         helix_layer;
  logic               helix_bank;
  logic [7:0]         helix_tag;
  logic [15:0]        helix_phi;
  logic [15:0]        helix_offset;
  logic signed [19:0] helix_z;
  logic [1:0]         helix_busy;
  logic [15:0]        window_phi;
  logic [15:0]        window_z;

  svx_helix u_helix (
    .clk          (clk),
    .rst_n        (rst_n),
    .issue_valid  (issue_valid),
    .issue_layer  (issue_layer),
    .issue_bank   (issue_bank),
    .issue_tag    (issue_tag),
    .issue_phi0   (issue_phi0),
    .issue_z0     (issue_z0),
    .issue_curv   (issue_curv),
    .issue_d0     (issue_d0),
    .issue_cot    (issue_cot),
    .issue_p_cd   (issue_p_cd),
    .issue_p_cct  (issue_p_cct),
    .next_layer   (next_layer),
    .sector_start (sector_start),
    .ka           (ka),
    .kb           (kb),
    .kc           (kc),
    .kd           (kd),
    .ke           (ke),
    .helix_valid  (helix_valid),
    .helix_layer  (helix_layer),
    .helix_bank   (helix_bank),
    .helix_tag    (helix_tag),
    .helix_phi    (helix_phi),
    .helix_offset (helix_offset),
    .helix_z      (helix_z),
    .bank_busy    (helix_busy)
  );

  svx_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_abs_d0     (issue_abs_d0),
    .next_layer       (next_layer),
    .kw               (kw),
    .scattering_entry (scattering_rdata[31:0]),
    .window_phi       (window_phi),
    .window_z         (window_z)
  );

  // ==================================================================
  // Module map and range
  // ==================================================================

  logic               map_valid;
  logic               map_keep;
  logic               map_bank;
  logic [7:0]         map_tag;
  logic [6:0]         map_module;
  logic [15:0]        map_phi;
  logic signed [16:0] map_z;
  logic [15:0]        map_window_phi;
  logic [15:0]        map_window_z;
  logic [1:0]         map_busy;
  logic [10:0]        range_strip_lo;
  logic [10:0]        range_strip_hi;
  logic [10:0]        range_z_lo;
  logic [10:0]        range_z_hi;

  svx_module_map u_module_map (
    .clk            (clk),
    .rst_n          (rst_n),
    .sector_width   (sector_width),
    .bin_shift      (bin_shift),
    .zspan          (zspan),
    .helix_valid    (helix_valid),
    .helix_layer    (helix_layer),
    .helix_bank     (helix_bank),
    .helix_tag      (helix_tag),
    .helix_phi      (helix_phi),
    .helix_offset   (helix_offset),
    .helix_z        (helix_z),
    .window_phi     (window_phi),
    .window_z       (window_z),
    .map_valid      (map_valid),
    .map_keep       (map_keep),
    .map_bank       (map_bank),
    .map_tag        (map_tag),
    .map_module     (map_module),
    .map_phi        (map_phi),
    .map_z          (map_z),
    .map_window_phi (map_window_phi),
    .map_window_z   (map_window_z),
    .bank_busy      (map_busy)
  );

  svx_range u_range (
    .clk            (clk),
    .rst_n          (rst_n),
    .map_phi        (map_phi),
    .map_z          (map_z),
    .map_window_phi (map_window_phi),
    .map_window_z   (map_window_z),
    .geometry_entry (geometry_rdata),
    .range_strip_lo (range_strip_lo),
    .range_strip_hi (range_strip_hi),
    .range_z_lo     (range_z_lo),
    .range_z_hi     (range_z_hi)
  );

  // ==================================================================
  // Merge and drain
  // ==================================================================

  logic [1:0]              merge_read_enable;
  logic [6:0]              merge_read_address;
  logic [1:0]              merge_write_enable;
  logic [6:0]              merge_write_address;
  logic [58:0]             merge_write_entry;
  logic [1:0][MODULES-1:0] touched;
  logic                    clear_enable;
  logic                    clear_bank;
  logic [MODULES-1:0]      clear_mask;
  logic [1:0]              merge_busy;
  logic [1:0]              drain_read_enable;
  logic [6:0]              drain_read_address;
  logic                    drain_active;
  logic [1:0]              bank_busy;
  logic [1:0][63:0]        bank_rdata;
  logic [1:0][58:0]        bank_entry;
  logic [1:0][51:0]        bank_data;

  // bank words for the drain, and without the module for the merge
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_entry[b] = bank_rdata[b][58:0];
      bank_data[b]  = {bank_rdata[b][58:MRG_STRIP_LO], bank_rdata[b][MRG_TAG +: 8]};
    end
  end

  svx_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_n),
    .map_valid      (map_valid),
    .map_keep       (map_keep),
    .map_bank       (map_bank),
    .map_tag        (map_tag),
    .map_module     (map_module),
    .range_strip_lo (range_strip_lo),
    .range_strip_hi (range_strip_hi),
    .range_z_lo     (range_z_lo),
    .range_z_hi     (range_z_hi),
    .read_enable    (merge_read_enable),
    .read_address   (merge_read_address),
    .read_data      (bank_data),
    .write_enable   (merge_write_enable),
    .write_address  (merge_write_address),
    .write_entry    (merge_write_entry),
    .touched        (touched),
    .clear_enable   (clear_enable),
    .clear_bank     (clear_bank),
    .clear_mask     (clear_mask),
    .lat_done       (lat_done),
    .bank_busy      (merge_busy)
  );

  assign bank_busy = issue_busy | helix_busy | map_busy | merge_busy;

  svx_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
    .end_valid    (trk_end),
    .end_bank     (trk_end_bank),
    .end_tag      (trk_end_tag),
    .bank_busy    (bank_busy),
    .sector_index (sector_index),
    .touched      (touched),
    .clear_enable (clear_enable),
    .clear_bank   (clear_bank),
    .clear_mask   (clear_mask),
    .read_enable  (drain_read_enable),
    .read_address (drain_read_address),
    .read_entry   (bank_entry),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .bank_release (trk_release),
    .active       (drain_active)
  );

  // ------------------------------------------------------------------
  // Idle
  // ------------------------------------------------------------------

  // Idle falls on the edge that takes a track or a strobe, and rises one
  // cycle after the engine has emptied.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_idle <= 1'b1;
    end else begin
      trk_idle <= !trk_take && !trk_end && bank_busy == 2'b00 && !drain_active;
    end
  end

  // ==================================================================
  // Memories and their ports
  // ==================================================================

  // functional side
  logic             geometry_ce;
  logic             geometry_we;
  logic [6:0]       geometry_addr;
  logic             scattering_ce;
  logic             scattering_we;
  logic [6:0]       scattering_addr;
  logic [1:0]       bank_ren;
  logic [1:0][6:0]  bank_raddr;

  assign geometry_ce     = table_geometry || merge_read_enable != 2'b00;
  assign geometry_we     = table_geometry && table_write;
  assign geometry_addr   = table_active ? table_index : map_module;
  assign scattering_ce   = table_scattering || issue_valid;
  assign scattering_we   = table_scattering && table_write;
  assign scattering_addr = table_active ? table_index : {issue_layer, issue_cbin};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ren[b]   = merge_read_enable[b] || drain_read_enable[b];
      bank_raddr[b] = drain_read_enable[b] ? drain_read_address : merge_read_address;
    end
  end

  // BIST side
  logic             bist_geometry_ce;
  logic             bist_geometry_we;
  logic [6:0]       bist_geometry_addr;
  logic [63:0]      bist_geometry_wdata;
  logic             bist_scattering_ce;
  logic             bist_scattering_we;
  logic [6:0]       bist_scattering_addr;
  logic [63:0]      bist_scattering_wdata;
  logic [1:0]       bist_bank_ren;
  logic [1:0][6:0]  bist_bank_raddr;
  logic [1:0]       bist_bank_wen;
  logic [1:0][6:0]  bist_bank_waddr;
  logic [1:0][63:0] bist_bank_wdata;

  svx_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .select       (bist_select),
    .done         (bist_done),
    .fail         (bist_fail),
    .geo_ce       (bist_geometry_ce),
    .geo_we       (bist_geometry_we),
    .geo_addr     (bist_geometry_addr),
    .geo_wdata    (bist_geometry_wdata),
    .geo_rdata    (geometry_rdata),
    .scat_ce      (bist_scattering_ce),
    .scat_we      (bist_scattering_we),
    .scat_addr    (bist_scattering_addr),
    .scat_wdata   (bist_scattering_wdata),
    .scat_rdata   (scattering_rdata),
    .bank0_ren    (bist_bank_ren[0]),
    .bank0_raddr  (bist_bank_raddr[0]),
    .bank0_rdata  (bank_rdata[0]),
    .bank0_wen    (bist_bank_wen[0]),
    .bank0_waddr  (bist_bank_waddr[0]),
    .bank0_wdata  (bist_bank_wdata[0]),
    .bank1_ren    (bist_bank_ren[1]),
    .bank1_raddr  (bist_bank_raddr[1]),
    .bank1_rdata  (bank_rdata[1]),
    .bank1_wen    (bist_bank_wen[1]),
    .bank1_waddr  (bist_bank_waddr[1]),
    .bank1_wdata  (bist_bank_wdata[1])
  );

  // tables
  svx_sram_1rw u_geometry (
    .clk   (clk),
    .ce    (bist_select ? bist_geometry_ce    : geometry_ce),
    .we    (bist_select ? bist_geometry_we    : geometry_we),
    .addr  (bist_select ? bist_geometry_addr  : geometry_addr),
    .wdata (bist_select ? bist_geometry_wdata : table_wdata),
    .rdata (geometry_rdata)
  );

  svx_sram_1rw u_scattering (
    .clk   (clk),
    .ce    (bist_select ? bist_scattering_ce    : scattering_ce),
    .we    (bist_select ? bist_scattering_we    : scattering_we),
    .addr  (bist_select ? bist_scattering_addr  : scattering_addr),
    .wdata (bist_select ? bist_scattering_wdata : table_wdata),
    .rdata (scattering_rdata)
  );

  // merge banks
  svx_sram_1r1w u_bank0 (
    .clk   (clk),
    .ren   (bist_select ? bist_bank_ren[0]   : bank_ren[0]),
    .raddr (bist_select ? bist_bank_raddr[0] : bank_raddr[0]),
    .rdata (bank_rdata[0]),
    .wen   (bist_select ? bist_bank_wen[0]   : merge_write_enable[0]),
    .waddr (bist_select ? bist_bank_waddr[0] : merge_write_address),
    .wdata (bist_select ? bist_bank_wdata[0] : {5'd0, merge_write_entry})
  );

  svx_sram_1r1w u_bank1 (
    .clk   (clk),
    .ren   (bist_select ? bist_bank_ren[1]   : bank_ren[1]),
    .raddr (bist_select ? bist_bank_raddr[1] : bank_raddr[1]),
    .rdata (bank_rdata[1]),
    .wen   (bist_select ? bist_bank_wen[1]   : merge_write_enable[1]),
    .waddr (bist_select ? bist_bank_waddr[1] : merge_write_address),
    .wdata (bist_select ? bist_bank_wdata[1] : {5'd0, merge_write_entry})
  );

  assign scan_out = '0;

endmodule
