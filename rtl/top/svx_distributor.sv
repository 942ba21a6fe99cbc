// ====================================================================
// svx_distributor.sv: track input registers and engine dispatch
// ====================================================================

module svx_distributor
  import svx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          framing_clear,

  // track streams
  input  logic [TRACK_BITS-1:0]         trk0_data,
  input  logic                          trk0_valid,
  output logic                          trk0_ready,
  input  logic [TRACK_BITS-1:0]         trk1_data,
  input  logic                          trk1_valid,
  output logic                          trk1_ready,

  // control
  input  logic                          run,
  input  logic [15:0]                   margin,
  input  logic                          bist_busy,

  // engines
  input  logic [NUM_ENGINES-1:0]        eng_ready_after_idle,
  input  logic [NUM_ENGINES-1:0][1:0]   eng_release,
  input  logic [NUM_ENGINES-1:0]        eng_idle,
  output logic [PAYLOAD_BITS-1:0]       bcast_word0,
  output logic [PAYLOAD_BITS-1:0]       bcast_word1,
  output logic [NUM_ENGINES-1:0]        eng_take,
  output logic [NUM_ENGINES-1:0]        eng_stream,
  output logic [NUM_ENGINES-1:0]        eng_bank,
  output logic                          end_valid,
  output logic                          end_bank,
  output logic [7:0]                    end_tag,

  // status and counters
  output logic [1:0]                    track_taken,
  output logic                          event_ended,
  output logic                          tag_mismatch,
  output logic                          idle,
  output logic [1:0][7:0]               track_age
);

  // ------------------------------------------------------------------
  // Port words
  // ------------------------------------------------------------------

  logic [1:0][TRACK_BITS-1:0] port_data;
  logic [1:0]                 port_valid;
  logic [1:0]                 ready_q;
  logic [1:0]                 take_in;
  logic [1:0]                 kind_in;
  logic [1:0]                 last_in;
  logic [1:0][7:0]            tag_in;
  logic [1:0][15:0]           phi0_in;

  assign port_data  = {trk1_data, trk0_data};
  assign port_valid = {trk1_valid, trk0_valid};

  // The handshake is gated by the synchronized reset so that no word is
  // taken while the core is held in reset.
  assign trk0_ready = ready_q[0] && rst_n;
  assign trk1_ready = ready_q[1] && rst_n;
  assign take_in    = port_valid & {trk1_ready, trk0_ready};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      kind_in[s] = port_data[s][TRK_KIND];
      last_in[s] = port_data[s][TRK_LAST];
      tag_in[s]  = port_data[s][TRK_TAG +: 8];
      phi0_in[s] = port_data[s][TRK_PHI0 +: 16];
    end
  end

  // reserved word bits
  logic unused_inputs;
  assign unused_inputs = ^{trk0_data[TRACK_BITS-1:TRK_COT+16], trk1_data[TRACK_BITS-1:TRK_COT+16]};

  // ------------------------------------------------------------------
  // Sectors and events
  // ------------------------------------------------------------------

  logic [1:0][NUM_ENGINES-1:0] need;
  logic [1:0]                  dropping;
  logic [1:0]                  drop_final;
  logic [1:0]                  open;
  logic [1:0]                  admit_now;
  logic [1:0]                  admit_next;
  logic [1:0]                  event_bank;
  logic [1:0]                  leave_last;
  logic                        settled;

  svx_distributor_sector u_sector (
    .clk    (clk),
    .rst_n  (rst_n),
    .margin (margin),
    .phi0   (phi0_in),
    .need   (need)
  );

  svx_distributor_events u_events (
    .clk           (clk),
    .rst_n         (rst_n),
    .framing_clear (framing_clear),
    .run           (run),
    .bist_busy     (bist_busy),
    .take          (take_in),
    .take_last     (last_in),
    .take_tag      (tag_in),
    .leave_last    (leave_last),
    .dropping      (dropping),
    .drop_final    (drop_final),
    .open          (open),
    .admit_now     (admit_now),
    .admit_next    (admit_next),
    .bank          (event_bank),
    .eng_release   (eng_release),
    .end_valid     (end_valid),
    .end_bank      (end_bank),
    .end_tag       (end_tag),
    .tag_mismatch  (tag_mismatch),
    .settled       (settled)
  );

  assign event_ended = end_valid;

  // ------------------------------------------------------------------
  // Input registers
  // ------------------------------------------------------------------

  logic [1:0][PAYLOAD_BITS-1:0] word_q;
  logic [1:0][NUM_ENGINES-1:0]  mask_q;
  logic [1:0]                   last_q;
  logic [1:0]                   bank_q;
  logic [1:0][7:0]              age_q;
  logic                         older1_q;
  logic [NUM_ENGINES-1:0]       take_q;
  logic [NUM_ENGINES-1:0]       stream_q;

  logic [1:0][NUM_ENGINES-1:0]  new_mask;
  logic [1:0][NUM_ENGINES-1:0]  held_mask;
  logic [NUM_ENGINES-1:0]       available;

  // engines still to take each word after this edge's takes
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      new_mask[s] = need[s] & {NUM_ENGINES{kind_in[s] && !dropping[s]}};
      for (int e = 0; e < NUM_ENGINES; e++)
        held_mask[s][e] = mask_q[s][e] && !(take_q[e] && (stream_q[e] == s[0]));
      leave_last[s] = last_q[s] && (held_mask[s] == '0);
    end
  end

  // Engine slot on the next edge. An engine that takes a track on this
  // edge can never take another on the next one.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      available[e] = !take_q[e] && eng_ready_after_idle[e];
  end

  // ------------------------------------------------------------------
  // Arbitration
  // ------------------------------------------------------------------

  logic [1:0][NUM_ENGINES-1:0] want;
  logic [1:0][NUM_ENGINES-1:0] grant;
  logic                        older1;

  // Older word first. Words taken on one edge go stream 0 first.
  assign older1 = !take_in[1] && (take_in[0] || older1_q);

  always_comb begin
    for (int s = 0; s < 2; s++)
      want[s] = take_in[s] ? new_mask[s] : held_mask[s];
    grant[0] = available & want[0] & ~(want[1] & {NUM_ENGINES{older1}});
    grant[1] = available & want[1] & ~(want[0] & {NUM_ENGINES{!older1}});
  end

  // ------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------

  // The ready decision is written out per case, so that from the port
  // pins only the phi0 comparators, one reduction and the final select
  // remain. It relies on the held word being gone whenever ready was
  // high, so a word taken from the port never meets a word held in its
  // own register.
  logic [1:0][NUM_ENGINES-1:0] free_new;
  logic [1:0][NUM_ENGINES-1:0] free_held;
  logic [1:0]                  leave_new;
  logic [1:0]                  leave_held;
  logic [1:0]                  ready_new;
  logic [1:0]                  ready_held;
  logic [1:0]                  ready_d;

  always_comb begin
    free_new[0]  = available & ~held_mask[1];
    free_new[1]  = available & ~held_mask[0] & ~(new_mask[0] & {NUM_ENGINES{take_in[0]}});
    free_held[0] = available & ~(held_mask[1] & {NUM_ENGINES{older1_q}});
    free_held[1] = available & ~(held_mask[0] & {NUM_ENGINES{!older1_q}});
    for (int s = 0; s < 2; s++) begin
      leave_new[s]  = &(~new_mask[s] | free_new[s]);
      leave_held[s] = &(~held_mask[s] | free_held[s]);
      if (dropping[s]) begin
        ready_new[s]  = !last_in[s] || !drop_final[s] || admit_now[s];
        ready_held[s] = 1'b1;
      end else begin
        ready_new[s]  = leave_new[s] && (!last_in[s] || admit_next[s]);
        ready_held[s] = leave_held[s] && (open[s] || admit_now[s]);
      end
      ready_d[s] = take_in[s] ? ready_new[s] : ready_held[s];
    end
  end

  // ------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q    <= '0;
      word_q     <= '0;
      mask_q     <= '0;
      last_q     <= '0;
      bank_q     <= '0;
      age_q      <= '0;
      older1_q   <= 1'b0;
      take_q     <= '0;
      stream_q   <= '0;
    end else begin
      ready_q  <= ready_d;
      mask_q   <= want;
      older1_q <= older1;
      for (int s = 0; s < 2; s++) begin
        if (take_in[s]) begin
          word_q[s] <= port_data[s][TRK_TAG +: PAYLOAD_BITS];
          last_q[s] <= last_in[s] && !dropping[s];
          bank_q[s] <= event_bank[s];
          age_q[s]  <= 8'd1;
        end else begin
          last_q[s] <= last_q[s] && !leave_last[s];
          if (age_q[s] != 8'hFF)
            age_q[s] <= age_q[s] + 8'd1;
        end
      end
      take_q   <= grant[0] | grant[1];
      stream_q <= grant[1];
    end
  end

  assign bcast_word0 = word_q[0];
  assign bcast_word1 = word_q[1];
  assign eng_take    = take_q;
  assign eng_stream  = stream_q;
  assign track_age   = age_q;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++)
      eng_bank[e] = bank_q[stream_q[e]];
  end

  // ------------------------------------------------------------------
  // Counters and idle
  // ------------------------------------------------------------------

  logic [1:0] track_taken_q;
  logic       idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_taken_q <= '0;
      idle_q        <= 1'b0;
    end else begin
      track_taken_q <= take_in & kind_in & ~dropping;
      idle_q        <= settled && (want == '0) && (last_q == '0) && (take_q == '0)
                    && ((take_in & ~dropping) == '0) && (eng_idle == '1);
    end
  end

  assign track_taken = track_taken_q;
  assign idle        = idle_q;

endmodule
