// ====================================================================
// svx_distributor_sector.sv: engines needed by each incoming track
// ====================================================================

module svx_distributor_sector
  import svx_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [15:0]                        margin,
  input  logic [1:0][15:0]                   phi0,
  output logic [1:0][NUM_ENGINES-1:0]        need
);

`ifdef SVX_SIX_ENGINES

  // ------------------------------------------------------------------
  // Window bounds
  // ------------------------------------------------------------------

  // Engine e takes the tracks from B(e) - m' to B(e+1) + m', where m' is
  // the margin clamped at the neighbouring sector's size. The clamp keeps
  // every window below three sectors, so that it never wraps onto itself.
  // The bounds are formed a cycle ahead, so the track pins see only one
  // compare against a register.
  function automatic logic [16:0] sector_size(input int s);
    return sector_base(s + 1) - sector_base(s);
  endfunction

  logic [NUM_ENGINES-1:0][15:0] low_next;
  logic [NUM_ENGINES-1:0][15:0] high_next;
  logic [NUM_ENGINES-1:0]       wrap_next;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [16:0] below;
      logic [16:0] above;
      logic [16:0] first;
      logic [17:0] last;
      below = ({1'b0, margin} > sector_size((e + NUM_ENGINES - 1) % NUM_ENGINES))
            ? sector_size((e + NUM_ENGINES - 1) % NUM_ENGINES) : {1'b0, margin};
      above = ({1'b0, margin} > sector_size((e + 1) % NUM_ENGINES))
            ? sector_size((e + 1) % NUM_ENGINES) : {1'b0, margin};
      first = sector_base(e) - below;
      last  = {1'b0, sector_base(e + 1)} + {1'b0, above};
      low_next[e]  = first[15:0];
      high_next[e] = last[15:0];
      wrap_next[e] = (below > sector_base(e)) || (last >= 18'd65536);
    end
  end

  logic [NUM_ENGINES-1:0][15:0] low_q;
  logic [NUM_ENGINES-1:0][15:0] high_q;
  logic [NUM_ENGINES-1:0]       wrap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        low_q[e]  <= 16'(sector_base(e));
        high_q[e] <= 16'(sector_base(e + 1));
        wrap_q[e] <= e == NUM_ENGINES - 1;
      end
    end else begin
      low_q  <= low_next;
      high_q <= high_next;
      wrap_q <= wrap_next;
    end
  end

  // ------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        need[s][e] = wrap_q[e] ? (phi0[s] >= low_q[e]) || (phi0[s] < high_q[e])
                               : (phi0[s] >= low_q[e]) && (phi0[s] < high_q[e]);
      end
    end
  end

`else

  localparam int SECTOR_BITS = $clog2(NUM_ENGINES);
  localparam int OFFSET_BITS = 16 - SECTOR_BITS;
  localparam int SECTOR_SIZE = 1 << OFFSET_BITS;

  // The sector is the top bits of phi0 only while the engine count is a
  // power of two.
  if ((1 << SECTOR_BITS) != NUM_ENGINES) begin : g_engine_count
    $error("svx_distributor_sector: NUM_ENGINES %0d is not a power of two", NUM_ENGINES);
  end

  // ------------------------------------------------------------------
  // Margin thresholds
  // ------------------------------------------------------------------

  // A track is shared downwards when its offset in the sector is below
  // the margin, and upwards when it is at least the sector size minus
  // the margin. The second threshold is negative, and every track
  // shares upwards, for a margin above the sector size.
  logic [15:0] start_q;
  logic [16:0] end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= '0;
      end_q   <= 17'(SECTOR_SIZE);
    end else begin
      start_q <= margin;
      end_q   <= 17'(SECTOR_SIZE) - {1'b0, margin};
    end
  end

  // ------------------------------------------------------------------
  // Sector and neighbours
  // ------------------------------------------------------------------

  logic [1:0][NUM_ENGINES-1:0] home;
  logic [1:0]                  near_start;
  logic [1:0]                  near_end;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      home[s]       = '0;
      home[s][phi0[s][15 -: SECTOR_BITS]] = 1'b1;
      near_start[s] = 16'(phi0[s][OFFSET_BITS-1:0]) < start_q;
      near_end[s]   = end_q[16] || (16'(phi0[s][OFFSET_BITS-1:0]) >= end_q[15:0]);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        need[s][e] = home[s][e]
                   || (home[s][(e + 1) % NUM_ENGINES] && near_start[s])
                   || (home[s][(e + NUM_ENGINES - 1) % NUM_ENGINES] && near_end[s]);
      end
    end
  end

`endif

endmodule
