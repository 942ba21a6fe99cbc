// ====================================================================
// svx_top.sv: road extender top level
// ====================================================================

module svx_top
  import svx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // track streams
  input  logic [TRACK_BITS-1:0]   trk0_data,
  input  logic                    trk0_valid,
  output logic                    trk0_ready,
  input  logic [TRACK_BITS-1:0]   trk1_data,
  input  logic                    trk1_valid,
  output logic                    trk1_ready,

  // request streams
  output logic [REQUEST_BITS-1:0] req0_data,
  output logic                    req0_valid,
  input  logic                    req0_ready,
  output logic [REQUEST_BITS-1:0] req1_data,
  output logic                    req1_valid,
  input  logic                    req1_ready,

  // hit bus
  input  logic [HIT_BITS-1:0]     hit_in,
  output logic [HIT_BITS-1:0]     hit_out,

  // register port
  input  logic                    axi_clk,
  input  logic                    axi_rst_n,
  input  logic [15:0]             s_axi_awaddr,
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [31:0]             s_axi_wdata,
  input  logic [3:0]              s_axi_wstrb,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  output logic [1:0]              s_axi_bresp,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  input  logic [15:0]             s_axi_araddr,
  input  logic                    s_axi_arvalid,
  output logic                    s_axi_arready,
  output logic [31:0]             s_axi_rdata,
  output logic [1:0]              s_axi_rresp,
  output logic                    s_axi_rvalid,
  input  logic                    s_axi_rready,

  // TAP
  input  logic                    tck,
  input  logic                    tms,
  input  logic                    tdi,
  output logic                    tdo,
  input  logic                    trst_n,

  // scan
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ==================================================================
  // Clock roots and resets
  // ==================================================================

  logic clk_root;
  logic axi_clk_root;

  svx_clock_mux u_clk_mux (
    .clk_func (clk),
    .clk_test (tck),
    .select   (test_mode),
    .clk_out  (clk_root)
  );

  svx_clock_mux u_axi_clk_mux (
    .clk_func (axi_clk),
    .clk_test (tck),
    .select   (test_mode),
    .clk_out  (axi_clk_root)
  );

  logic core_rst_n;
  logic axi_core_rst_n;
  logic axi_slave_rst_n;
  logic axi_edge_next;
  logic framing_clear;

  svx_reset_control u_reset_control (
    .clk             (clk_root),
    .axi_clk         (axi_clk_root),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .axi_core_rst_n  (axi_core_rst_n),
    .axi_slave_rst_n (axi_slave_rst_n),
    .axi_edge_next   (axi_edge_next),
    .framing_clear   (framing_clear)
  );

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // ==================================================================
  // Register port
  // ==================================================================

  logic        reg_request;
  logic        reg_write;
  logic [15:2] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_response;
  logic        reg_error;
  logic [31:0] reg_rdata;

  svx_axi_slave u_axi_slave (
    .axi_clk       (axi_clk_root),
    .axi_rst_n     (axi_slave_rst_n),
    .core_rst_n    (axi_core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .reg_request   (reg_request),
    .reg_write     (reg_write),
    .reg_address   (reg_address),
    .reg_wdata     (reg_wdata),
    .reg_response  (reg_response),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata)
  );

  // ==================================================================
  // Register file
  // ==================================================================

  logic                         run;
  logic [15:0]                  margin;
  logic                         idle;
  logic                         tag_mismatch;
  logic [1:0]                   track_taken;
  logic                         event_ended;
  logic [1:0]                   request_sent;
  logic [7:0]                   latency_max;
  logic                         latency_over;
  logic                         latency_clear;
  logic                         bist_running;
  logic                         bist_rejected;
  logic [NUM_ENGINES-1:0]       bist_done_vector;
  logic [NUM_ENGINES-1:0]       bist_fail_vector;
  logic                         bist_rejected_flag;
  logic                         table_busy;
  logic [NUM_ENGINES-1:0]       tbl_valid;
  logic                         tbl_write;
  logic [1:0]                   tbl_select;
  logic [6:0]                   tbl_index;
  logic [63:0]                  tbl_wdata;
  logic [NUM_ENGINES-1:0]       tbl_done;
  logic [NUM_ENGINES-1:0][63:0] tbl_rdata;

  svx_register_file u_register_file (
    .clk                (clk_root),
    .rst_n              (core_rst_n),
    .axi_edge_next      (axi_edge_next),
    .axi_core_rst_n     (axi_core_rst_n),
    .test_enable        (test_enable),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_response       (reg_response),
    .reg_error          (reg_error),
    .reg_rdata          (reg_rdata),
    .run                (run),
    .margin             (margin),
    .idle               (idle),
    .tag_mismatch       (tag_mismatch),
    .track_taken        (track_taken),
    .event_ended        (event_ended),
    .request_sent       (request_sent),
    .latency_max        (latency_max),
    .latency_over       (latency_over),
    .latency_clear      (latency_clear),
    .bist_running       (bist_running),
    .bist_rejected      (bist_rejected),
    .bist_done          (bist_done_vector),
    .bist_fail          (bist_fail_vector),
    .bist_rejected_flag (bist_rejected_flag),
    .table_busy         (table_busy),
    .tbl_valid          (tbl_valid),
    .tbl_write          (tbl_write),
    .tbl_select         (tbl_select),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata)
  );

  // ==================================================================
  // Input stage and distributor
  // ==================================================================
  logic [NUM_ENGINES-1:0]       eng_ready_after_idle;
  logic [NUM_ENGINES-1:0][1:0]  eng_release;
  logic [NUM_ENGINES-1:0]       eng_idle;
  logic [PAYLOAD_BITS-1:0]      bcast_word0;
  logic [PAYLOAD_BITS-1:0]      bcast_word1;
  logic [NUM_ENGINES-1:0]       eng_take;
  logic [NUM_ENGINES-1:0]       eng_stream;
  logic [NUM_ENGINES-1:0]       eng_bank;
  logic                         end_valid;
  logic                         end_bank;
  logic [7:0]                   end_tag;
  logic [1:0][7:0]              track_age;

  svx_distributor u_distributor (
    .clk                  (clk_root),
    .rst_n                (core_rst_n),
    .framing_clear        (framing_clear),
    .trk0_data            (trk0_data),
    .trk0_valid           (trk0_valid),
    .trk0_ready           (trk0_ready),
    .trk1_data            (trk1_data),
    .trk1_valid           (trk1_valid),
    .trk1_ready           (trk1_ready),
    .run                  (run),
    .margin               (margin),
    .bist_busy            (bist_running),
    .eng_ready_after_idle (eng_ready_after_idle),
    .eng_release          (eng_release),
    .eng_idle             (eng_idle),
    .bcast_word0          (bcast_word0),
    .bcast_word1          (bcast_word1),
    .eng_take             (eng_take),
    .eng_stream           (eng_stream),
    .eng_bank             (eng_bank),
    .end_valid            (end_valid),
    .end_bank             (end_bank),
    .end_tag              (end_tag),
    .track_taken          (track_taken),
    .event_ended          (event_ended),
    .tag_mismatch         (tag_mismatch),
    .idle                 (idle),
    .track_age            (track_age)
  );

  // ==================================================================
  // Engines
  // ==================================================================

  logic [NUM_ENGINES-1:0]                   eng_req_valid;
  logic [NUM_ENGINES-1:0]                   eng_req_ready;
  logic [NUM_ENGINES-1:0][REQUEST_BITS-1:0] eng_req_data;
  logic [NUM_ENGINES-1:0]                   lat_done;
  logic                                     bist_select;
  logic                                     bist_start;
  logic [NUM_ENGINES-1:0]                   bist_done;
  logic [NUM_ENGINES-1:0]                   bist_fail;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    svx_engine u_engine (
      .clk                  (clk_root),
      .rst_n                (core_rst_n),
      .trk_word0            (bcast_word0),
      .trk_word1            (bcast_word1),
      .trk_take             (eng_take[e]),
      .trk_stream           (eng_stream[e]),
      .trk_bank             (eng_bank[e]),
      .trk_ready_after_idle (eng_ready_after_idle[e]),
      .trk_end              (end_valid),
      .trk_end_bank         (end_bank),
      .trk_end_tag          (end_tag),
      .trk_release          (eng_release[e]),
      .trk_idle             (eng_idle[e]),
      .req_valid            (eng_req_valid[e]),
      .req_ready            (eng_req_ready[e]),
      .req_data             (eng_req_data[e]),
      .tbl_valid            (tbl_valid[e]),
      .tbl_write            (tbl_write),
      .tbl_select           (tbl_select),
      .tbl_index            (tbl_index),
      .tbl_wdata            (tbl_wdata),
      .tbl_done             (tbl_done[e]),
      .tbl_rdata            (tbl_rdata[e]),
      .lat_done             (lat_done[e]),
      .bist_select          (bist_select),
      .bist_start           (bist_start),
      .bist_done            (bist_done[e]),
      .bist_fail            (bist_fail[e]),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .scan_in              (scan_in[4*e +: 4]),
      .scan_out             (scan_out[4*e +: 4])
    );
  end

  // ==================================================================
  // Request mergers
  // ==================================================================

  logic [NUM_ENGINES-1:0] merger_a_ready;
  logic [NUM_ENGINES-1:0] merger_b_ready;

  svx_request_merger #(
    .FIRST (0),
    .COUNT (MERGER_A_SIZE)
  ) u_merger_a (
    .clk           (clk_root),
    .rst_n         (core_rst_n),
    .framing_clear (framing_clear),
    .eng_req_valid (eng_req_valid),
    .eng_req_data  (eng_req_data),
    .eng_req_ready (merger_a_ready),
    .req_valid     (req0_valid),
    .req_ready     (req0_ready),
    .req_data      (req0_data),
    .request_sent  (request_sent[0])
  );

  svx_request_merger #(
    .FIRST (MERGER_A_SIZE),
    .COUNT (NUM_ENGINES - MERGER_A_SIZE)
  ) u_merger_b (
    .clk           (clk_root),
    .rst_n         (core_rst_n),
    .framing_clear (framing_clear),
    .eng_req_valid (eng_req_valid),
    .eng_req_data  (eng_req_data),
    .eng_req_ready (merger_b_ready),
    .req_valid     (req1_valid),
    .req_ready     (req1_ready),
    .req_data      (req1_data),
    .request_sent  (request_sent[1])
  );

  // each merger drives 0 on the readies of the other's engines
  assign eng_req_ready = merger_a_ready | merger_b_ready;

  // ==================================================================
  // Latency monitor
  // ==================================================================

  svx_latency_monitor u_latency_monitor (
    .clk          (clk_root),
    .rst_n        (core_rst_n),
    .clear        (latency_clear),
    .eng_take     (eng_take),
    .eng_stream   (eng_stream),
    .track_age    (track_age),
    .lat_done     (lat_done),
    .latency_max  (latency_max),
    .latency_over (latency_over)
  );

  // ==================================================================
  // Memory BIST and TAP
  // ==================================================================

  logic mbist_start_toggle;

  // A table access in flight counts as busy, so a BIST start cannot take
  // the memories from under it.
  svx_bist_sequencer u_bist_sequencer (
    .clk          (clk_root),
    .rst_n        (core_rst_n),
    .start_toggle (mbist_start_toggle),
    .run          (run),
    .idle         (idle & ~table_busy),
    .bist_select  (bist_select),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .running      (bist_running),
    .rejected     (bist_rejected),
    .done_vector  (bist_done_vector),
    .fail_vector  (bist_fail_vector)
  );

  svx_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .mbist_start_toggle (mbist_start_toggle),
    .bist_running       (bist_running),
    .bist_done          (bist_done_vector),
    .bist_fail          (bist_fail_vector),
    .bist_rejected      (bist_rejected_flag)
  );

  // ==================================================================
  // Hit bus
  // ==================================================================

  svx_hit_pipe u_hit_pipe (
    .clk     (clk_root),
    .hit_in  (hit_in),
    .hit_out (hit_out)
  );

  // ==================================================================
  // Scan
  // ==================================================================

  // the top's own chains are stitched in the layout
  assign scan_out[SCAN_CHAINS-1:4*NUM_ENGINES] = '0;

  logic unused_top_scan_in;

  assign unused_top_scan_in = ^scan_in[SCAN_CHAINS-1:4*NUM_ENGINES];

endmodule
