// ====================================================================
// fakeram7_128x64.sv: behavioural model of the 128 x 64 SRAM
// ====================================================================

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];
  logic [63:0] read_mask;
  string       stuck_mem;
  int          stuck_bit;

  // ------------------------------------------------------------------
  // Stuck bit from plusargs
  // ------------------------------------------------------------------

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // stuck_mem may list several patterns separated by commas
  function automatic bit named(string text, string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first && contains(text, list.substr(first, i - 1)))
          return 1'b1;
        first = i + 1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    read_mask = {64{1'b1}};
    stuck_bit = 0;
    if ($value$plusargs("stuck_mem=%s", stuck_mem) && stuck_mem.len() > 0) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      if (stuck_bit < 0 || stuck_bit > 63)
        $fatal(1, "%m: stuck_bit %0d is outside 0 to 63", stuck_bit);
      if (named($sformatf("%m"), stuck_mem)) begin
        read_mask[stuck_bit] = 1'b0;
        $display("%m: data bit %0d stuck at 0", stuck_bit);
      end
    end
  end

  // ------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in] & read_mask;
    end
  end

endmodule
