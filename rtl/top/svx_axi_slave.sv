// ====================================================================
// svx_axi_slave.sv: AXI4-Lite register port on axi_clk
// ====================================================================

module svx_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // register file
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:2] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_response,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ------------------------------------------------------------------
  // Channel selection
  // ------------------------------------------------------------------

  logic write_ready;
  logic read_ready;
  logic request;
  logic write_valid;
  logic read_valid;
  logic read_turn;
  logic idle;
  logic write_waiting;
  logic pick_read;
  logic pick_write;
  logic write_accept;
  logic read_accept;
  logic request_end;

  // reads and writes alternate when both wait
  assign idle          = ~write_ready & ~read_ready & ~request & ~write_valid & ~read_valid;
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign pick_read     = s_axi_arvalid & (~write_waiting | read_turn);
  assign pick_write    = write_waiting & ~pick_read;

  // A ready raised just before the core reset reaches this side is
  // withdrawn at the outputs, so no handshake is counted on that edge.
  assign write_accept = write_ready & core_rst_n & write_waiting;
  assign read_accept  = read_ready & core_rst_n & s_axi_arvalid;
  assign request_end  = request & (reg_response | ~core_rst_n);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
      read_turn   <= 1'b0;
    end else begin
      write_ready <= idle & core_rst_n & pick_write;
      read_ready  <= idle & core_rst_n & pick_read;
      if (write_accept) begin
        read_turn <= 1'b1;
      end else if (read_accept) begin
        read_turn <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Request to the register file
  // ------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request     <= 1'b0;
      reg_write   <= 1'b0;
      reg_address <= '0;
      reg_wdata   <= '0;
    end else begin
      if (write_accept) begin
        request     <= s_axi_wstrb == 4'hF;
        reg_write   <= 1'b1;
        reg_address <= s_axi_awaddr[15:2];
        reg_wdata   <= s_axi_wdata;
      end else if (read_accept) begin
        request     <= 1'b1;
        reg_write   <= 1'b0;
        reg_address <= s_axi_araddr[15:2];
      end else if (request_end) begin
        request <= 1'b0;
      end
    end
  end

  assign reg_request = request;

  // ------------------------------------------------------------------
  // Responses
  // ------------------------------------------------------------------

  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  logic        failed;

  // the core reset overrides any answer of the register file
  assign failed = ~core_rst_n | reg_error;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_valid    <= 1'b0;
      write_response <= RESP_OKAY;
      read_valid     <= 1'b0;
      read_response  <= RESP_OKAY;
      read_data      <= '0;
    end else begin
      if (write_accept && s_axi_wstrb != 4'hF) begin
        write_valid    <= 1'b1;
        write_response <= RESP_SLVERR;
      end else if (request_end && reg_write) begin
        write_valid    <= 1'b1;
        write_response <= failed ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        write_valid <= 1'b0;
      end

      if (request_end && !reg_write) begin
        read_valid    <= 1'b1;
        read_response <= failed ? RESP_SLVERR : RESP_OKAY;
        read_data     <= core_rst_n ? reg_rdata : '0;
      end else if (s_axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  // Handshake outputs are gated by the synchronized AXI reset so that they
  // drop at once when it asserts, before the registers clear.
  assign s_axi_awready = write_ready & core_rst_n & axi_rst_n;
  assign s_axi_wready  = write_ready & core_rst_n & axi_rst_n;
  assign s_axi_arready = read_ready & core_rst_n & axi_rst_n;
  assign s_axi_bvalid  = write_valid & axi_rst_n;
  assign s_axi_rvalid  = read_valid & axi_rst_n;
  assign s_axi_bresp   = write_response;
  assign s_axi_rresp   = read_response;
  assign s_axi_rdata   = read_data;

  logic unused_address_bits;

  assign unused_address_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
