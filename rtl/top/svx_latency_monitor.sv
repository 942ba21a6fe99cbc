// ====================================================================
// svx_latency_monitor.sv: track latency maximum and limit flag
// ====================================================================

module svx_latency_monitor
  import svx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clear,

  // dispatch and commit
  input  logic [NUM_ENGINES-1:0]        eng_take,
  input  logic [NUM_ENGINES-1:0]        eng_stream,
  input  logic [1:0][7:0]               track_age,
  input  logic [NUM_ENGINES-1:0]        lat_done,

  // LATENCY register
  output logic [7:0]                    latency_max,
  output logic                          latency_over
);

  // An engine holds at most four tracks between its take and the
  // layer-3 commit: one in the holding register and three in issue and
  // the pipeline behind it, at one take every four edges.
  localparam int DEPTH      = 4;
  localparam int POINTER    = $clog2(DEPTH);
  localparam int LEAVES     = 2 ** $clog2(NUM_ENGINES);

  // ------------------------------------------------------------------
  // Age queues
  // ------------------------------------------------------------------

  // Every entry ages each cycle, saturating at 255. Entries out of use
  // age too, which is harmless and saves the per-entry enables.
  logic [NUM_ENGINES-1:0][DEPTH-1:0][7:0]  age_q;
  logic [NUM_ENGINES-1:0][POINTER-1:0]     head_q;
  logic [NUM_ENGINES-1:0][POINTER-1:0]     tail_q;
  logic [NUM_ENGINES-1:0][POINTER:0]       count_q;
  logic [NUM_ENGINES-1:0]                  push;
  logic [NUM_ENGINES-1:0]                  pop;
  logic [NUM_ENGINES-1:0][7:0]             push_age;

  function automatic logic [7:0] saturate_increment(input logic [7:0] value);
    return (value == 8'hFF) ? value : value + 8'd1;
  endfunction

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      pop[e]      = lat_done[e] && (count_q[e] != '0);
      push[e]     = eng_take[e] && ((count_q[e] != (POINTER + 1)'(DEPTH)) || pop[e]);
      push_age[e] = saturate_increment(track_age[eng_stream[e]]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!rst_n) begin
        age_q[e]   <= '0;
        head_q[e]  <= '0;
        tail_q[e]  <= '0;
        count_q[e] <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++)
          age_q[e][i] <= saturate_increment(age_q[e][i]);
        if (push[e]) begin
          age_q[e][tail_q[e]] <= push_age[e];
          tail_q[e]           <= tail_q[e] + 1'b1;
        end
        if (pop[e])
          head_q[e] <= head_q[e] + 1'b1;
        count_q[e] <= count_q[e] + (POINTER + 1)'(push[e]) - (POINTER + 1)'(pop[e]);
      end
    end
  end

  // ------------------------------------------------------------------
  // Finished tracks
  // ------------------------------------------------------------------

  logic [NUM_ENGINES-1:0][7:0] latency_q;
  logic                        over_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      latency_q   <= '0;
      over_seen_q <= 1'b0;
    end else begin
      over_seen_q <= 1'b0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        latency_q[e] <= pop[e] ? age_q[e][head_q[e]] : 8'd0;
        if (pop[e] && (age_q[e][head_q[e]] > 8'(LATENCY_LIMIT)))
          over_seen_q <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Maximum and flag
  // ------------------------------------------------------------------

  logic [2*LEAVES-1:1][7:0] tree;
  logic [7:0]               max_q;
  logic                     over_q;

  always_comb begin
    tree[2*LEAVES-1:LEAVES] = '0;
    for (int e = 0; e < NUM_ENGINES; e++)
      tree[LEAVES + e] = latency_q[e];
    for (int i = LEAVES - 1; i >= 1; i--)
      tree[i] = (tree[2*i] > tree[2*i + 1]) ? tree[2*i] : tree[2*i + 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      max_q  <= '0;
      over_q <= 1'b0;
    end else begin
      if (tree[1] > max_q)
        max_q <= tree[1];
      if (over_seen_q)
        over_q <= 1'b1;
    end
  end

  assign latency_max  = max_q;
  assign latency_over = over_q;

endmodule
