// ====================================================================
// svx_mbist.sv: March C- test of the engine's four macros
// ====================================================================

module svx_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        select,
  output logic        done,
  output logic        fail,

  // geometry table
  output logic        geo_ce,
  output logic        geo_we,
  output logic [6:0]  geo_addr,
  output logic [63:0] geo_wdata,
  input  logic [63:0] geo_rdata,

  // scattering table
  output logic        scat_ce,
  output logic        scat_we,
  output logic [6:0]  scat_addr,
  output logic [63:0] scat_wdata,
  input  logic [63:0] scat_rdata,

  // merge bank 0
  output logic        bank0_ren,
  output logic [6:0]  bank0_raddr,
  input  logic [63:0] bank0_rdata,
  output logic        bank0_wen,
  output logic [6:0]  bank0_waddr,
  output logic [63:0] bank0_wdata,

  // merge bank 1
  output logic        bank1_ren,
  output logic [6:0]  bank1_raddr,
  input  logic [63:0] bank1_rdata,
  output logic        bank1_wen,
  output logic [6:0]  bank1_waddr,
  output logic [63:0] bank1_wdata
);

  // ------------------------------------------------------------------
  // March C- elements
  // ------------------------------------------------------------------

  typedef struct packed {
    logic read;
    logic read_value;
    logic write;
    logic write_value;
    logic down;
  } march_element_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  function automatic march_element_t march_element(input logic [2:0] index);
    march_element_t element;
    case (index)
      3'd0:    element = '{read: 1'b0, read_value: 1'b0, write: 1'b1, write_value: 1'b0, down: 1'b0};
      3'd1:    element = '{read: 1'b1, read_value: 1'b0, write: 1'b1, write_value: 1'b1, down: 1'b0};
      3'd2:    element = '{read: 1'b1, read_value: 1'b1, write: 1'b1, write_value: 1'b0, down: 1'b0};
      3'd3:    element = '{read: 1'b1, read_value: 1'b0, write: 1'b1, write_value: 1'b1, down: 1'b1};
      3'd4:    element = '{read: 1'b1, read_value: 1'b1, write: 1'b1, write_value: 1'b0, down: 1'b1};
      default: element = '{read: 1'b1, read_value: 1'b0, write: 1'b0, write_value: 1'b0, down: 1'b0};
    endcase
    return element;
  endfunction

  // ------------------------------------------------------------------
  // Sequence state
  // ------------------------------------------------------------------

  logic [2:0]     element_index;
  logic [6:0]     address;
  logic           write_phase;
  logic           running;
  logic           finishing;
  logic           checking;
  logic           expected;

  march_element_t current;
  logic           next_down;
  logic           read_now;
  logic           write_now;
  logic           address_done;
  logic           last_address;
  logic [63:0]    expected_word;
  logic           mismatch;

  always_comb begin
    current   = march_element(element_index);
    next_down = march_element(element_index + 3'd1).down;

    // a read and a write of one address take two cycles
    read_now     = running & current.read & ~write_phase;
    write_now    = running & current.write & (write_phase | ~current.read);
    address_done = write_now | (read_now & ~current.write);
    last_address = current.down ? (address == 7'd0) : (address == 7'd127);

    expected_word = {64{expected}};
    mismatch      = (geo_rdata   != expected_word)
                  | (scat_rdata  != expected_word)
                  | (bank0_rdata != expected_word)
                  | (bank1_rdata != expected_word);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_index <= 3'd0;
      address       <= 7'd0;
      write_phase   <= 1'b0;
      running       <= 1'b0;
      finishing     <= 1'b0;
      checking      <= 1'b0;
      expected      <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
    end else if (start && select) begin
      element_index <= 3'd0;
      address       <= 7'd0;
      write_phase   <= 1'b0;
      running       <= 1'b1;
      finishing     <= 1'b0;
      checking      <= 1'b0;
      done          <= 1'b0;
      fail          <= 1'b0;
    end else begin

      // read data arrives the cycle after its sampling edge
      checking  <= read_now;
      expected  <= current.read_value;
      fail      <= fail | (checking & mismatch);
      finishing <= 1'b0;
      if (finishing)
        done <= 1'b1;

      // address and element
      if (read_now && current.write)
        write_phase <= 1'b1;
      if (address_done) begin
        write_phase <= 1'b0;
        if (!last_address)
          address <= current.down ? address - 7'd1 : address + 7'd1;
        else if (element_index != LAST_ELEMENT) begin
          element_index <= element_index + 3'd1;
          address       <= next_down ? 7'd127 : 7'd0;
        end else begin
          running   <= 1'b0;
          finishing <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Macro ports
  // ------------------------------------------------------------------

  // The banks read an address one edge before writing it, never on the
  // same edge, because their read data would then be undefined.
  assign geo_ce      = read_now | write_now;
  assign geo_we      = write_now;
  assign geo_addr    = address;
  assign geo_wdata   = {64{current.write_value}};

  assign scat_ce     = read_now | write_now;
  assign scat_we     = write_now;
  assign scat_addr   = address;
  assign scat_wdata  = {64{current.write_value}};

  assign bank0_ren   = read_now;
  assign bank0_raddr = address;
  assign bank0_wen   = write_now;
  assign bank0_waddr = address;
  assign bank0_wdata = {64{current.write_value}};

  assign bank1_ren   = read_now;
  assign bank1_raddr = address;
  assign bank1_wen   = write_now;
  assign bank1_waddr = address;
  assign bank1_wdata = {64{current.write_value}};

endmodule
