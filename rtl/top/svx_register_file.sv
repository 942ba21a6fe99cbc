// ====================================================================
// svx_register_file.sv: control registers, counters and table window
// ====================================================================

module svx_register_file
  import svx_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            axi_edge_next,
  input  logic                            axi_core_rst_n,
  input  logic                            test_enable,

  // register port
  input  logic                            reg_request,
  input  logic                            reg_write,
  input  logic [15:2]                     reg_address,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_response,
  output logic                            reg_error,
  output logic [31:0]                     reg_rdata,

  // control and status
  output logic                            run,
  output logic [15:0]                     margin,
  input  logic                            idle,
  input  logic                            tag_mismatch,
  input  logic [1:0]                      track_taken,
  input  logic                            event_ended,
  input  logic [1:0]                      request_sent,
  input  logic [7:0]                      latency_max,
  input  logic                            latency_over,
  output logic                            latency_clear,

  // memory BIST
  input  logic                            bist_running,
  input  logic                            bist_rejected,
  input  logic [NUM_ENGINES-1:0]          bist_done,
  input  logic [NUM_ENGINES-1:0]          bist_fail,
  output logic                            bist_rejected_flag,
  output logic                            table_busy,

  // table window
  output logic [NUM_ENGINES-1:0]          tbl_valid,
  output logic                            tbl_write,
  output logic [1:0]                      tbl_select,
  output logic [6:0]                      tbl_index,
  output logic [63:0]                     tbl_wdata,
  input  logic [NUM_ENGINES-1:0]          tbl_done,
  input  logic [NUM_ENGINES-1:0][63:0]    tbl_rdata
);

  localparam logic [12:0] OFFSET_ID       = 13'd0;
  localparam logic [12:0] OFFSET_CONTROL  = 13'd1;
  localparam logic [12:0] OFFSET_STATUS   = 13'd2;
  localparam logic [12:0] OFFSET_LATENCY  = 13'd3;
  localparam logic [12:0] OFFSET_MARGIN   = 13'd4;
  localparam logic [12:0] OFFSET_TRACKS   = 13'd5;
  localparam logic [12:0] OFFSET_EVENTS   = 13'd6;
  localparam logic [12:0] OFFSET_REQUESTS = 13'd7;
  localparam logic [12:0] OFFSET_BIST     = 13'd8;

  // ------------------------------------------------------------------
  // Access state
  // ------------------------------------------------------------------

  logic table_wait;
  logic table_ready;
  logic abandoned;
  logic start;

  // Accesses start and answer only on shared edges, and none starts once
  // the AXI side has seen the core reset coming.
  assign start = axi_edge_next & reg_request & axi_core_rst_n
               & ~reg_response & ~table_wait & ~table_ready;

  assign table_busy = table_wait | table_ready | (ACCESS_HOLDS_BIST & start);

  // ------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------

  logic        table_space;
  logic [12:0] offset;
  logic [2:0]  engine;
  logic [1:0]  table_number;
  logic [6:0]  entry;
  logic        high_half;
  logic        table_mapped;
  logic        table_allowed;
  logic        config_absent;

  assign table_space  = reg_address[15];
  assign offset       = reg_address[14:2];
  assign engine       = reg_address[14:12];
  assign table_number = reg_address[11:10];
  assign entry        = reg_address[9:3];
  assign high_half    = reg_address[2];

  assign table_mapped  = (int'(engine) < NUM_ENGINES) && (table_number != 2'd3);
  assign table_allowed = ~run & idle & ~bist_running;
  assign config_absent = (table_number == TABLE_CONFIG) && (int'(entry) >= CONFIG_ENTRIES);

  // ------------------------------------------------------------------
  // Counters and sticky flags
  // ------------------------------------------------------------------

  logic [31:0] tracks;
  logic [31:0] events;
  logic [31:0] requests;
  logic        tag_mismatch_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracks             <= '0;
      events             <= '0;
      requests           <= '0;
      tag_mismatch_flag  <= 1'b0;
      bist_rejected_flag <= 1'b0;
    end else begin
      tracks   <= tracks + 32'(track_taken[0]) + 32'(track_taken[1]);
      events   <= events + 32'(event_ended);
      requests <= requests + 32'(request_sent[0]) + 32'(request_sent[1]);
      if (tag_mismatch) begin
        tag_mismatch_flag <= 1'b1;
      end
      if (bist_rejected) begin
        bist_rejected_flag <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Register read
  // ------------------------------------------------------------------

  logic [31:0] status;
  logic [31:0] bist_status;
  logic [31:0] register_data;
  logic        register_mapped;

  assign status = {27'd0, bist_rejected_flag, bist_running, tag_mismatch_flag, idle, run};

  always_comb begin
    bist_status = '0;
    bist_status[NUM_ENGINES-1:0]    = bist_done;
    bist_status[8+NUM_ENGINES-1:8]  = bist_fail;
  end

  always_comb begin
    register_mapped = 1'b1;
    register_data   = '0;
    case (offset)
      OFFSET_ID:       register_data = ID_VALUE;
      OFFSET_CONTROL:  register_data = {31'd0, run};
      OFFSET_STATUS:   register_data = status;
      OFFSET_LATENCY:  register_data = {23'd0, latency_over, latency_max};
      OFFSET_MARGIN:   register_data = {16'd0, margin};
      OFFSET_TRACKS:   register_data = tracks;
      OFFSET_EVENTS:   register_data = events;
      OFFSET_REQUESTS: register_data = requests;
      OFFSET_BIST:     register_data = bist_status;
      default:         register_mapped = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------
  // Access decision
  // ------------------------------------------------------------------

  logic register_writable;
  logic run_refused;
  logic access_error;
  logic table_request;
  logic stage_write;
  logic write_control;
  logic write_margin;

  assign register_writable = offset == OFFSET_CONTROL || offset == OFFSET_LATENCY
                          || offset == OFFSET_MARGIN;
  assign run_refused       = offset == OFFSET_CONTROL && reg_wdata[0] && bist_running;

  always_comb begin
    access_error  = 1'b0;
    table_request = 1'b0;
    stage_write   = 1'b0;
    if (table_space) begin
      if (!table_mapped || !table_allowed) begin
        access_error = 1'b1;
      end else if (reg_write && !high_half) begin
        stage_write = 1'b1;
      end else begin
        table_request = ~config_absent;
      end
    end else if (!register_mapped) begin
      access_error = 1'b1;
    end else if (reg_write) begin
      access_error = ~register_writable | run_refused;
    end
  end

  assign write_control = start & ~table_space & reg_write & ~access_error
                       & (offset == OFFSET_CONTROL);
  assign write_margin  = start & ~table_space & reg_write & ~access_error
                       & (offset == OFFSET_MARGIN);

  // ------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run           <= 1'b0;
      latency_clear <= 1'b0;
    end else begin
      if (write_control) begin
        run <= reg_wdata[0];
      end
      latency_clear <= start & ~table_space & reg_write & (offset == OFFSET_LATENCY);
    end
  end

  // ------------------------------------------------------------------
  // Table requests
  // ------------------------------------------------------------------

  logic [2:0] engine_selected;
  logic       half_selected;
  logic       table_complete;

  // Engines past the last read as absent, so that no select runs off
  // the end of the vectors.
  logic [MAX_ENGINES-1:0]       done_by_engine;
  logic [MAX_ENGINES-1:0][63:0] rdata_by_engine;

  assign done_by_engine  = MAX_ENGINES'(tbl_done);
  assign rdata_by_engine = (64 * MAX_ENGINES)'(tbl_rdata);
  assign table_complete  = table_wait & done_by_engine[engine_selected];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_valid       <= '0;
      tbl_write       <= 1'b0;
      tbl_select      <= TABLE_GEOMETRY;
      tbl_index       <= '0;
      engine_selected <= '0;
      half_selected   <= 1'b0;
      table_wait      <= 1'b0;
      table_ready     <= 1'b0;
      abandoned       <= 1'b0;
    end else begin
      tbl_valid <= '0;
      if (start && table_request) begin
        tbl_valid[engine] <= 1'b1;
        tbl_write         <= reg_write;
        tbl_select        <= table_number;
        tbl_index         <= entry;
        engine_selected   <= engine;
        half_selected     <= high_half;
        table_wait        <= 1'b1;
        abandoned         <= 1'b0;
      end else begin
        if (table_complete) begin
          table_wait  <= 1'b0;
          table_ready <= 1'b1;
        end else if (axi_edge_next && table_ready) begin
          table_ready <= 1'b0;
        end

        // An AXI reset drops the request while the engine still works on it.
        // The engine is let finish, and no answer is given.
        if (table_busy && !reg_request) begin
          abandoned <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Rarely written bank
  // ------------------------------------------------------------------

  logic        bank_enable;
  logic        bank_clk;
  logic [31:0] staging;
  logic [31:0] table_high;
  logic [31:0] response_data;

  assign bank_enable = ~rst_n | start | table_complete;

  svx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      margin        <= '0;
      staging       <= '0;
      table_high    <= '0;
      response_data <= '0;
    end else if (start) begin
      if (write_margin) begin
        margin <= reg_wdata[15:0];
      end
      if (stage_write) begin
        staging <= reg_wdata;
      end
      if (table_request && reg_write) begin
        table_high <= reg_wdata;
      end
      if (!table_space && !access_error && !reg_write) begin
        response_data <= register_data;
      end else begin
        response_data <= '0;
      end
    end else if (table_complete && !tbl_write) begin
      response_data <= half_selected ? rdata_by_engine[engine_selected][63:32]
                                     : rdata_by_engine[engine_selected][31:0];
    end
  end

  assign tbl_wdata = {table_high, staging};

  // ------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------

  logic answer_now;

  assign answer_now = start & ~table_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_response <= 1'b0;
      reg_error    <= 1'b0;
    end else if (axi_edge_next) begin
      if (answer_now) begin
        reg_response <= 1'b1;
        reg_error    <= access_error;
      end else if (table_ready) begin
        reg_response <= reg_request & ~abandoned;
        reg_error    <= 1'b0;
      end else begin
        reg_response <= 1'b0;
      end
    end
  end

  assign reg_rdata = response_data;

endmodule
