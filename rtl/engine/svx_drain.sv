// ====================================================================
// svx_drain.sv: end-of-event drain of a merge bank
// ====================================================================

module svx_drain
  import svx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // end-of-event strobe
  input  logic                    end_valid,
  input  logic                    end_bank,
  input  logic [7:0]              end_tag,

  input  logic [1:0]              bank_busy,
  input  logic [2:0]              sector_index,

  // touched bits
  input  logic [1:0][MODULES-1:0] touched,
  output logic                    clear_enable,
  output logic                    clear_bank,
  output logic [MODULES-1:0]      clear_mask,

  // bank read port
  output logic [1:0]              read_enable,
  output logic [6:0]              read_address,
  input  logic [1:0][58:0]        read_entry,

  // requests
  output logic                    req_valid,
  input  logic                    req_ready,
  output logic [REQUEST_BITS-1:0] req_data,

  output logic [1:0]              bank_release,
  output logic                    active
);

  localparam int FIFO_DEPTH = 4;
  localparam int FILL_BITS  = $clog2(FIFO_DEPTH + 1);
  localparam int WORD_BITS  = 61;
  localparam int GROUPS     = MODULES / 8;

  // ------------------------------------------------------------------
  // Strobe queue
  // ------------------------------------------------------------------

  logic [1:0]      strobe_valid;
  logic [1:0]      strobe_bank;
  logic [1:0][7:0] strobe_tag;
  logic            finish;
  logic [1:0]      kept_valid;
  logic [1:0]      kept_bank;
  logic [1:0][7:0] kept_tag;

  // Two entries suffice, because a third strobe would need the bank of
  // the first, which is released only when its drain is done.
  assign kept_valid = finish ? {1'b0, strobe_valid[1]} : strobe_valid;
  assign kept_bank  = finish ? {1'b0, strobe_bank[1]} : strobe_bank;
  assign kept_tag   = finish ? {8'd0, strobe_tag[1]} : strobe_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_valid <= '0;
      strobe_bank  <= '0;
      strobe_tag   <= '0;
    end else begin
      strobe_valid <= kept_valid;
      strobe_bank  <= kept_bank;
      strobe_tag   <= kept_tag;
      if (end_valid && !kept_valid[0]) begin
        strobe_valid[0] <= 1'b1;
        strobe_bank[0]  <= end_bank;
        strobe_tag[0]   <= end_tag;
      end else if (end_valid) begin
        strobe_valid[1] <= 1'b1;
        strobe_bank[1]  <= end_bank;
        strobe_tag[1]   <= end_tag;
      end
    end
  end

  // ------------------------------------------------------------------
  // Next touched module
  // ------------------------------------------------------------------

  // lowest set bit, found by groups of eight
  function automatic logic [6:0] lowest_module(input logic [MODULES-1:0] bits);
    logic [GROUPS-1:0] group_any;
    logic [3:0]        group;
    logic [7:0]        group_bits;
    logic [2:0]        offset;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    group_bits = bits[8*group +: 8];
    offset = '0;
    for (int i = 7; i >= 0; i--) begin
      if (group_bits[i]) begin
        offset = 3'(i);
      end
    end
    return {group, offset};
  endfunction

  logic                    head_bank;
  logic [7:0]              head_tag;
  logic [MODULES-1:0]      remaining;
  logic                    any_left;
  logic [6:0]              next_module;
  logic                    go;
  logic                    started;
  logic                    credit;
  logic                    issue_module;
  logic                    issue_empty;
  logic [FILL_BITS-1:0]    fill;

  logic                    address_valid;
  logic                    address_empty;
  logic [6:0]              address_module;
  logic                    entry_valid;
  logic                    entry_empty;
  logic                    entry_last;

  assign head_bank   = strobe_bank[0];
  assign head_tag    = strobe_tag[0];
  assign remaining   = touched[head_bank];
  assign any_left    = |remaining;
  assign next_module = lowest_module(remaining);

  // The bank is read only once no track of it is left in the pipeline.
  assign go     = strobe_valid[0] && !bank_busy[head_bank];
  assign credit = FILL_BITS'(fill + address_valid + entry_valid) < FILL_BITS'(FIFO_DEPTH);

  assign issue_module = go && any_left && credit;
  assign issue_empty  = go && !any_left && !started && credit;
  assign finish       = entry_valid && entry_last;

  assign clear_enable = issue_module;
  assign clear_bank   = head_bank;
  assign clear_mask   = remaining & (~remaining + MODULES'(1));

  // ------------------------------------------------------------------
  // Bank read
  // ------------------------------------------------------------------

  // A word is last when no touched bit of the bank is left once its own
  // bit has been cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started        <= 1'b0;
      address_valid  <= 1'b0;
      address_empty  <= 1'b0;
      address_module <= '0;
      entry_valid    <= 1'b0;
      entry_empty    <= 1'b0;
      entry_last     <= 1'b0;
    end else begin
      if (finish) begin
        started <= 1'b0;
      end else if (issue_module || issue_empty) begin
        started <= 1'b1;
      end
      address_valid  <= issue_module || issue_empty;
      address_empty  <= issue_empty;
      address_module <= next_module;
      entry_valid    <= address_valid;
      entry_empty    <= address_empty;
      entry_last     <= address_empty || !any_left;
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_enable[b] = address_valid && !address_empty && head_bank == 1'(b);
    end
  end

  assign read_address = address_module;

  // ------------------------------------------------------------------
  // Request words
  // ------------------------------------------------------------------

  logic [58:0]          word_entry;
  logic [WORD_BITS-1:0] out_word;
  logic [58:0]          out_entry;
  logic                 out_empty;
  logic                 out_last;

  // Every word carries the event's tag from the end strobe, since the
  // entry keeps the tag of the track that first wrote it.
  assign word_entry = {entry_empty ? 51'd0 : read_entry[head_bank][58:8], head_tag};

  svx_request_fifo #(
    .WIDTH (WORD_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (entry_valid),
    .push_data ({word_entry, entry_empty, entry_last}),
    .out_valid (req_valid),
    .out_ready (req_ready),
    .out_data  (out_word),
    .fill      (fill)
  );

  assign {out_entry, out_empty, out_last} = out_word;

  always_comb begin
    req_data                     = '0;
    req_data[REQ_LAST]           = out_last;
    req_data[REQ_EMPTY]          = out_empty;
    req_data[REQ_TAG +: 8]       = out_entry[MRG_TAG +: 8];
    req_data[REQ_SECTOR +: 3]    = sector_index;
    req_data[REQ_MODULE +: 7]    = out_entry[MRG_MODULE +: 7];
    req_data[REQ_STRIP_LO +: 11] = out_entry[MRG_STRIP_LO +: 11];
    req_data[REQ_STRIP_HI +: 11] = out_entry[MRG_STRIP_HI +: 11];
    req_data[REQ_Z_LO +: 11]     = out_entry[MRG_Z_LO +: 11];
    req_data[REQ_Z_HI +: 11]     = out_entry[MRG_Z_HI +: 11];
  end

  // ------------------------------------------------------------------
  // Release
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= '0;
    end else begin
      bank_release <= finish ? 2'(1 << head_bank) : 2'b00;
    end
  end

  assign active = strobe_valid[0] || address_valid || entry_valid || req_valid;

endmodule
