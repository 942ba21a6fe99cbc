// ====================================================================
// svx_distributor_events.sv: event framing, admission and end strobes
// ====================================================================

module svx_distributor_events
  import svx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          framing_clear,
  input  logic                          run,
  input  logic                          bist_busy,

  // port transfers
  input  logic [1:0]                    take,
  input  logic [1:0]                    take_last,
  input  logic [1:0][7:0]               take_tag,
  input  logic [1:0]                    leave_last,

  // stream state
  output logic [1:0]                    dropping,
  output logic [1:0]                    drop_final,
  output logic [1:0]                    open,
  output logic [1:0]                    admit_now,
  output logic [1:0]                    admit_next,
  output logic [1:0]                    bank,

  // engines
  input  logic [NUM_ENGINES-1:0][1:0]   eng_release,
  output logic                          end_valid,
  output logic                          end_bank,
  output logic [7:0]                    end_tag,
  output logic                          tag_mismatch,
  output logic                          settled
);

  // ------------------------------------------------------------------
  // Framing state
  // ------------------------------------------------------------------

  // Kept through a core reset, because the resync drop is worked out
  // from where each input stood when the reset came. The event count
  // saturates at 3 and only matters while the other input has sent
  // nothing since the framing was cleared.
  logic [1:0]      frame_open_q;
  logic [1:0]      frame_seen_q;
  logic [1:0][7:0] frame_tag_q;
  logic [1:0][1:0] frame_events_q;

  always_ff @(posedge clk) begin
    if (framing_clear) begin
      frame_open_q   <= '0;
      frame_seen_q   <= '0;
      frame_tag_q    <= '0;
      frame_events_q <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take[s]) begin
          frame_open_q[s] <= !take_last[s];
          frame_seen_q[s] <= 1'b1;
          frame_tag_q[s]  <= take_tag[s];
          if (!frame_open_q[s] && (frame_events_q[s] != 2'd3))
            frame_events_q[s] <= frame_events_q[s] + 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Resync drop
  // ------------------------------------------------------------------

  // The admission rules let the latest tags of the two inputs differ by
  // up to two events, and the input two behind is then closed. So the
  // newer tag is t0 when t0 - t1 is 1 or 2 modulo 256, and every input
  // drops one event per step behind plus the rest of its open event.
  logic [7:0]      tag_lead;
  logic [7:0]      newest_tag;
  logic [1:0][7:0] distance;
  logic [1:0][1:0] behind;
  logic [1:0][1:0] drop_target;
  logic [1:0][1:0] drop_q;

  always_comb begin
    tag_lead   = frame_tag_q[0] - frame_tag_q[1];
    newest_tag = ((tag_lead == 8'd1) || (tag_lead == 8'd2)) ? frame_tag_q[0] : frame_tag_q[1];
    for (int s = 0; s < 2; s++) begin
      distance[s] = newest_tag - frame_tag_q[s];
      if (frame_seen_q[s] && frame_seen_q[1 - s])
        behind[s] = (distance[s] > 8'd2) ? 2'd2 : distance[s][1:0];
      else if (frame_seen_q[1 - s])
        behind[s] = frame_events_q[1 - s];
      else
        behind[s] = 2'd0;
      drop_target[s] = behind[s] + {1'b0, frame_open_q[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!rst_n)
        drop_q[s] <= framing_clear ? 2'd0 : drop_target[s];
      else if (take[s] && take_last[s] && dropping[s])
        drop_q[s] <= drop_q[s] - 2'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dropping[s]   = drop_q[s] != 2'd0;
      drop_final[s] = drop_q[s] == 2'd1;
      open[s]       = frame_open_q[s] && !dropping[s];
    end
  end

  // ------------------------------------------------------------------
  // Event counts and last tags
  // ------------------------------------------------------------------

  // Counts are modulo 8. A stream runs at most two closed events ahead
  // of the strobes, so every difference used below stays in 0 to 3.
  logic [1:0][2:0] taken_count_q;
  logic [1:0][2:0] left_count_q;
  logic [2:0]      end_count_q;
  logic [1:0][1:0][7:0] last_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_count_q <= '0;
      left_count_q  <= '0;
      last_tag_q    <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take[s] && take_last[s] && !dropping[s]) begin
          taken_count_q[s] <= taken_count_q[s] + 3'd1;
          last_tag_q[s][taken_count_q[s][0]] <= take_tag[s];
        end
        if (leave_last[s])
          left_count_q[s] <= left_count_q[s] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++)
      bank[s] = taken_count_q[s][0];
  end

  // ------------------------------------------------------------------
  // End of event
  // ------------------------------------------------------------------

  logic                          end_due;
  logic                          end_valid_q;
  logic                          end_bank_q;
  logic [7:0]                    end_tag_q;
  logic                          mismatch_q;
  logic [NUM_ENGINES-1:0][1:0]   outstanding_q;

  assign end_due = (left_count_q[0] != end_count_q) && (left_count_q[1] != end_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_count_q <= '0;
      end_valid_q <= 1'b0;
      end_bank_q  <= 1'b0;
      end_tag_q   <= '0;
      mismatch_q  <= 1'b0;
    end else begin
      end_valid_q <= end_due;
      mismatch_q  <= end_due && (last_tag_q[0][end_count_q[0]] != last_tag_q[1][end_count_q[0]]);
      if (end_due) begin
        end_count_q <= end_count_q + 3'd1;
        end_bank_q  <= end_count_q[0];
        end_tag_q   <= last_tag_q[0][end_count_q[0]];
      end
    end
  end

  // bank in use from its strobe to its release
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      for (int b = 0; b < 2; b++) begin
        if (!rst_n)
          outstanding_q[e][b] <= 1'b0;
        else
          outstanding_q[e][b] <= (outstanding_q[e][b] && !eng_release[e][b])
                              || (end_due && (end_count_q[0] == b[0]));
      end
    end
  end

  assign end_valid    = end_valid_q;
  assign end_bank     = end_bank_q;
  assign end_tag      = end_tag_q;
  assign tag_mismatch = mismatch_q;

  // ------------------------------------------------------------------
  // Admission
  // ------------------------------------------------------------------

  logic [1:0] bank_busy;

  always_comb begin
    bank_busy = '0;
    for (int e = 0; e < NUM_ENGINES; e++)
      bank_busy = bank_busy | outstanding_q[e];
  end

  // Event k may open on stream s once event k-2 has ended and every
  // engine has released its bank, and while run is set or the other
  // stream has opened event k already.
  function automatic logic admit(input int s, input logic [2:0] event_index);
    logic [2:0] after_end;
    logic [2:0] other_lead;
    logic       other_opened;
    after_end    = event_index - end_count_q;
    other_lead   = taken_count_q[1 - s] - event_index;
    other_opened = (other_lead == 3'd1) || (other_lead == 3'd2)
                || ((other_lead == 3'd0) && open[1 - s]);
    return (after_end <= 3'd1) && !bank_busy[event_index[0]] && !bist_busy
        && (run || other_opened);
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      admit_now[s]  = admit(s, taken_count_q[s]);
      admit_next[s] = admit(s, taken_count_q[s] + 3'd1);
    end
  end

  // ------------------------------------------------------------------
  // Between events
  // ------------------------------------------------------------------

  assign settled = (taken_count_q[0] == end_count_q) && (taken_count_q[1] == end_count_q)
                && !open[0] && !open[1] && (bank_busy == 2'b00) && !end_valid_q;

endmodule
