// ====================================================================
// svx_bist_sequencer.sv: memory BIST start and collection
// ====================================================================

module svx_bist_sequencer
  import svx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // start request from the TAP, one tck period high
  input  logic                   start_toggle,

  // core state
  input  logic                   run,
  input  logic                   idle,

  // engines
  output logic                   bist_select,
  output logic                   bist_start,
  input  logic [NUM_ENGINES-1:0] bist_done,
  input  logic [NUM_ENGINES-1:0] bist_fail,

  // status
  output logic                   running,
  output logic                   rejected,
  output logic [NUM_ENGINES-1:0] done_vector,
  output logic [NUM_ENGINES-1:0] fail_vector
);

  // ------------------------------------------------------------------
  // Start request
  // ------------------------------------------------------------------

  logic start_level;
  logic start_previous;
  logic start_request;

  svx_sync u_sync_start (
    .clk (clk),
    .d   (start_toggle),
    .q   (start_level)
  );

  // A request still high when the core reset releases is not a new one,
  // so the edge detector resets to 1.
  always_ff @(posedge clk) begin
    if (!rst_n)
      start_previous <= 1'b1;
    else
      start_previous <= start_level;
  end

  assign start_request = start_level & ~start_previous;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  logic busy;
  logic refused;

  assign refused = busy | run | ~idle;

  // The engines clear done on the edge that takes bist_start, so the
  // vectors follow bist_done only from the cycle after it. busy falls a
  // cycle after the vectors settle, because the TAP samples running and
  // the vectors through separate synchronizers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      bist_start  <= 1'b0;
      rejected    <= 1'b0;
      done_vector <= '0;
      fail_vector <= '0;
    end else begin
      bist_start <= 1'b0;
      rejected   <= start_request & refused;

      if (start_request && !refused) begin
        busy        <= 1'b1;
        bist_start  <= 1'b1;
        done_vector <= '0;
        fail_vector <= '0;
      end else if (busy && !bist_start) begin
        done_vector <= bist_done;
        fail_vector <= bist_fail & bist_done;
        if (&done_vector)
          busy <= 1'b0;
      end
    end
  end

  assign bist_select = busy;
  assign running     = busy;

endmodule
