// ====================================================================
// svx_latency_register_tb.sv: what accesses leave in the LATENCY register
// ====================================================================
//
// A second bench of svx_top, at its ports only. The specification,
// section 7.2, gives LATENCY as a read-write register that a write
// clears; no other access changes it. The testbench svx_tb reads LATENCY
// once per test, so a register that cleared on reads or on other
// accesses would still read within the limit there. This bench records
// a latency with one track, then makes every other kind of access and
// reads LATENCY after each one:
//
//   * reads of LATENCY itself and of every other register;
//   * writes of CONTROL and MARGIN, and a refused write of ID;
//   * a read of an address that maps no register (SLVERR);
//   * a table-window write and read at 0x800C, whose offset bits equal
//     LATENCY's (0x000C), with run 0 (allowed) and with run 1 (SLVERR).
//
// Each must leave the value unchanged. A write of LATENCY must then
// read 0, and a second event must record a latency again. The run
// passes on the register file of the specification and fails when the
// clear also follows any register access or any write at offset 0x00C.

`timescale 1ns/1ps

module svx_latency_register_tb;
  import svx_pkg::*;

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_LATENCY  = 16'h000C;
  localparam logic [15:0] ADDR_MARGIN   = 16'h0010;
  localparam logic [15:0] ADDR_TRACKS   = 16'h0014;
  localparam logic [15:0] ADDR_EVENTS   = 16'h0018;
  localparam logic [15:0] ADDR_REQUESTS = 16'h001C;
  localparam logic [15:0] ADDR_BIST     = 16'h0020;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0024;
  // engine 0, geometry table, entry 1, high half: offset bits 14:2 = 3
  localparam logic [15:0] ADDR_TABLE    = 16'h800C;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam int          WAIT_CYCLES = 40;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic                    clk;
  logic                    rst_n;
  logic [TRACK_BITS-1:0]   trk0_data;
  logic                    trk0_valid;
  logic                    trk0_ready;
  logic [TRACK_BITS-1:0]   trk1_data;
  logic                    trk1_valid;
  logic                    trk1_ready;
  logic [REQUEST_BITS-1:0] req0_data;
  logic                    req0_valid;
  logic                    req0_ready;
  logic [REQUEST_BITS-1:0] req1_data;
  logic                    req1_valid;
  logic                    req1_ready;
  logic [HIT_BITS-1:0]     hit_in;
  logic [HIT_BITS-1:0]     hit_out;
  logic                    axi_clk;
  logic                    axi_rst_n;
  logic [15:0]             s_axi_awaddr;
  logic                    s_axi_awvalid;
  logic                    s_axi_awready;
  logic [31:0]             s_axi_wdata;
  logic [3:0]              s_axi_wstrb;
  logic                    s_axi_wvalid;
  logic                    s_axi_wready;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready;
  logic [15:0]             s_axi_araddr;
  logic                    s_axi_arvalid;
  logic                    s_axi_arready;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready;
  logic                    tck;
  logic                    tms;
  logic                    tdi;
  logic                    tdo;
  logic                    trst_n;
  logic                    test_mode;
  logic                    scan_en;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;

  svx_top dut (.*);

  // ------------------------------------------------------------------
  // Clocks: axi_clk is clk divided by two, rising edges aligned
  // ------------------------------------------------------------------

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  initial begin
    tck = 1'b0;
    forever #10.0 tck = ~tck;
  end

  // ------------------------------------------------------------------
  // Failures and watchdog
  // ------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %s", text);
  endtask

  initial begin
    #200us;
    $display("BENCH FAIL watchdog expired");
    $finish;
  end

  // ------------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------------

  // Requests change after the falling edge of clk and are sampled on
  // the rising edges of axi_clk.
  task automatic register_write(input logic [15:0] address, input logic [31:0] value,
                                output logic [1:0] response);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    @(negedge clk);
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = value;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axi_clk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   data_done    = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done)    s_axi_wvalid  = 1'b0;
    end
    do @(posedge axi_clk); while (!s_axi_bvalid);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value,
                               output logic [1:0] response);
    @(negedge clk);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) @(posedge axi_clk);
    value    = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] value,
                              input logic [1:0] expected);
    logic [1:0] response;
    register_write(address, value, response);
    if (response !== expected)
      fail($sformatf("write 0x%04h: response %b where %b is due", address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [1:0] expected,
                             output logic [31:0] value);
    logic [1:0] response;
    register_read(address, value, response);
    if (response !== expected)
      fail($sformatf("read 0x%04h: response %b where %b is due", address, response, expected));
  endtask

  // The value read after the first event, and the value read last: each
  // access is judged against the read before it, so one access that
  // clears LATENCY is reported once.
  logic [31:0] first_event;
  logic [31:0] recorded;

  task automatic latency_holds(input string after);
    logic [31:0] value;
    read_expect(ADDR_LATENCY, OKAY, value);
    if (value !== recorded)
      fail($sformatf("LATENCY reads 0x%08h after %s, 0x%08h before it, with no write of LATENCY between",
                     value, after, recorded));
    recorded = value;
  endtask

  // ------------------------------------------------------------------
  // Track streams
  // ------------------------------------------------------------------

  function automatic logic [TRACK_BITS-1:0] track_word(input bit kind, input bit last,
                                                       input logic [7:0] tag,
                                                       input logic [15:0] phi0);
    logic [TRACK_BITS-1:0] word = '0;
    word[TRK_KIND]          = kind;
    word[TRK_LAST]          = last;
    word[TRK_TAG +: 8]      = tag;
    word[TRK_PHI0 +: 16]    = phi0;
    return word;
  endfunction

  // One event: a track on stream 0 and an empty last word on stream 1.
  task automatic send_event(input logic [7:0] tag);
    bit taken0 = 1'b0;
    bit taken1 = 1'b0;
    int cycles = 0;
    @(negedge clk);
    trk0_data  = track_word(1'b1, 1'b1, tag, 16'h1234);
    trk0_valid = 1'b1;
    trk1_data  = track_word(1'b0, 1'b1, tag, 16'h0000);
    trk1_valid = 1'b1;
    while (!(taken0 && taken1)) begin
      @(posedge clk);
      if (trk0_valid && trk0_ready) taken0 = 1'b1;
      if (trk1_valid && trk1_ready) taken1 = 1'b1;
      @(negedge clk);
      if (taken0) trk0_valid = 1'b0;
      if (taken1) trk1_valid = 1'b0;
      cycles++;
      if (cycles > 1000) begin
        fail($sformatf("event %0d not taken in 1000 cycles", tag));
        break;
      end
    end
    repeat (WAIT_CYCLES) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    logic [31:0] value;

    rst_n         = 1'b0;
    axi_rst_n     = 1'b0;
    trst_n        = 1'b0;
    trk0_data     = '0;
    trk0_valid    = 1'b0;
    trk1_data     = '0;
    trk1_valid    = 1'b0;
    req0_ready    = 1'b1;
    req1_ready    = 1'b1;
    hit_in        = '0;
    s_axi_awaddr  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    tms           = 1'b1;
    tdi           = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    $display("check: svx_latency_register_tb, %0d engines, clk period %0.6f ns", NUM_ENGINES, period_ns);

    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    trst_n    = 1'b1;
    repeat (24) @(posedge clk);

    // after the core reset LATENCY reads 0
    read_expect(ADDR_LATENCY, OKAY, value);
    if (value !== 32'd0)
      fail($sformatf("LATENCY reads 0x%08h after the core reset", value));

    // one track records a latency within the limit
    write_expect(ADDR_CONTROL, 32'd1, OKAY);
    send_event(8'd0);
    read_expect(ADDR_LATENCY, OKAY, first_event);
    recorded = first_event;
    $display("check: LATENCY 0x%08h after one track", first_event);
    if (first_event[31:9] !== '0 || first_event[8] !== 1'b0 || first_event[7:0] == 8'd0
        || int'(first_event[7:0]) > LATENCY_LIMIT)
      fail($sformatf("LATENCY reads 0x%08h after one track: max from 1 to %0d and over 0 are due",
                     first_event, LATENCY_LIMIT));

    // reads
    latency_holds("a read of LATENCY");
    latency_holds("two reads of LATENCY");
    read_expect(ADDR_ID, OKAY, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    latency_holds("a read of ID");
    read_expect(ADDR_CONTROL, OKAY, value);
    if (value !== 32'd1) fail($sformatf("CONTROL reads 0x%08h", value));
    latency_holds("a read of CONTROL");
    read_expect(ADDR_STATUS, OKAY, value);
    if (value[1:0] !== 2'b11) fail($sformatf("STATUS reads 0x%08h: run and idle are due", value));
    latency_holds("a read of STATUS");
    read_expect(ADDR_MARGIN, OKAY, value);
    latency_holds("a read of MARGIN");
    read_expect(ADDR_TRACKS, OKAY, value);
    if (value !== 32'd1) fail($sformatf("TRACKS reads 0x%08h", value));
    latency_holds("a read of TRACKS");
    read_expect(ADDR_EVENTS, OKAY, value);
    if (value !== 32'd1) fail($sformatf("EVENTS reads 0x%08h", value));
    latency_holds("a read of EVENTS");
    read_expect(ADDR_REQUESTS, OKAY, value);
    latency_holds("a read of REQUESTS");
    read_expect(ADDR_BIST, OKAY, value);
    latency_holds("a read of BIST");
    read_expect(ADDR_UNMAPPED, SLVERR, value);
    latency_holds("a read of an unmapped offset");

    // writes of other registers
    write_expect(ADDR_MARGIN, 32'd0, OKAY);
    latency_holds("a write of MARGIN");
    write_expect(ADDR_ID, 32'hFFFF_FFFF, SLVERR);
    latency_holds("a refused write of ID");
    write_expect(ADDR_CONTROL, 32'd1, OKAY);
    latency_holds("a write of CONTROL");

    // the table window at offset bits equal to LATENCY's
    write_expect(ADDR_TABLE, 32'd0, SLVERR);
    latency_holds("a refused table write at 0x800C");
    write_expect(ADDR_CONTROL, 32'd0, OKAY);
    latency_holds("a write of CONTROL 0");
    write_expect(ADDR_TABLE, 32'd0, OKAY);
    latency_holds("a table write at 0x800C");
    read_expect(ADDR_TABLE, OKAY, value);
    latency_holds("a table read at 0x800C");

    // a write of LATENCY clears it, and the next event records again
    write_expect(ADDR_LATENCY, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_LATENCY, OKAY, value);
    if (value !== 32'd0)
      fail($sformatf("LATENCY reads 0x%08h after a write of LATENCY", value));
    write_expect(ADDR_CONTROL, 32'd1, OKAY);
    send_event(8'd1);
    read_expect(ADDR_LATENCY, OKAY, value);
    if (value !== first_event)
      fail($sformatf("LATENCY reads 0x%08h after the second event, 0x%08h after the first",
                     value, first_event));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
