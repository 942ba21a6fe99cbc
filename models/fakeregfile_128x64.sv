// ====================================================================
// fakeregfile_128x64.sv: behavioural model of the 128 x 64 register file
// ====================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_mask;
  string       stuck_mem;
  int          stuck_bit;

  logic [63:0] read_data;
  int          read_count;
  int          read_number;
  realtime     read_time;
  logic [6:0]  read_addr;
  realtime     write_time;
  logic [6:0]  write_addr;
  int          spoiled_read;
  logic [63:0] spoiled_data;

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
    read_count   = 0;
    read_number  = 0;
    read_time    = -1.0;
    write_time   = -1.0;
    spoiled_read = -1;
    read_mask    = {64{1'b1}};
    stuck_bit    = 0;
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
  // Ports
  // ------------------------------------------------------------------

  // A read and a write of one address at the same time spoil the read.
  // Either block can run first on a shared edge, so each checks the
  // other's blocking time stamp. rdata_out changes only through
  // nonblocking assignments, to avoid a race with flops on the same edge.
  // The spoiled word is X XORed with random bits. It stays X in a
  // four-state simulator and is random in a two-state one, where a plain
  // X would read as a constant.
  /* verilator lint_off BLKSEQ */
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_addr = waddr_in;
      if (read_time == $realtime && read_addr == waddr_in) begin
        spoiled_read <= read_count;
        spoiled_data <= {64{1'bx}} ^ {$urandom, $urandom};
      end
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      read_count   = read_count + 1;
      read_time    = $realtime;
      read_addr    = raddr_in;
      read_number <= read_count;
      if (write_time == $realtime && write_addr == raddr_in)
        read_data <= {64{1'bx}} ^ {$urandom, $urandom};
      else
        read_data <= memory[raddr_in] & read_mask;
    end
  end
  /* verilator lint_on BLKSEQ */

  assign rdata_out = (spoiled_read == read_number) ? spoiled_data : read_data;

endmodule
