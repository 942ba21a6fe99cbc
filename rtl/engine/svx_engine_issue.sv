// ====================================================================
// svx_engine_issue.sv: holding register, track products and issue
// ====================================================================

module svx_engine_issue
  import svx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // track broadcast
  input  logic [PAYLOAD_BITS-1:0] word0,
  input  logic [PAYLOAD_BITS-1:0] word1,
  input  logic                    take,
  input  logic                    stream,
  input  logic                    bank,
  output logic                    ready_after_idle,

  // issue stage
  output logic                    issue_valid,
  output logic [1:0]              issue_layer,
  output logic                    issue_bank,
  output logic [7:0]              issue_tag,
  output logic [15:0]             issue_phi0,
  output logic signed [15:0]      issue_z0,
  output logic signed [15:0]      issue_curv,
  output logic signed [15:0]      issue_d0,
  output logic signed [15:0]      issue_cot,
  output logic signed [15:0]      issue_p_cd,
  output logic signed [13:0]      issue_p_cct,
  output logic [15:0]             issue_abs_d0,
  output logic [4:0]              issue_cbin,
  output logic [1:0]              next_layer,

  output logic [1:0]              bank_busy
);

  // ------------------------------------------------------------------
  // Holding register
  // ------------------------------------------------------------------

  logic                    hold_valid;
  logic                    hold_bank;
  logic [PAYLOAD_BITS-1:0] hold_word;
  logic                    move;
  logic                    hold_valid_next;

  assign move            = hold_valid && (!issue_valid || issue_layer == 2'd3);
  assign hold_valid_next = take || (hold_valid && !move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_bank  <= 1'b0;
      hold_word  <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      if (take) begin
        hold_bank <= bank;
        hold_word <= stream ? word1 : word0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Track products
  // ------------------------------------------------------------------

  logic [15:0]        hold_curv;
  logic [15:0]        hold_d0;
  logic [15:0]        hold_cot;
  logic signed [7:0]  c8;
  logic signed [7:0]  d8;
  logic signed [7:0]  t8;
  logic signed [15:0] c8_squared;
  logic [6:0]         p_cc_high;
  logic signed [15:0] p_cd;
  logic signed [13:0] p_cct;
  logic [15:0]        abs_curv;
  logic [5:0]         curv_bin;
  logic [15:0]        abs_d0;
  logic [4:0]         cbin;

  assign hold_curv = hold_word[PAY_CURV +: 16];
  assign hold_d0   = hold_word[PAY_D0 +: 16];
  assign hold_cot  = hold_word[PAY_COT +: 16];

  assign c8 = $signed(hold_curv[15:8]);
  assign d8 = $signed(hold_d0[15:8]);
  assign t8 = $signed(hold_cot[15:8]);

  // p_cc is at most 16384, so p_cc[14:8] is p_cc >> 8, and p_cct lies
  // within -8192 to 8128, which 14 bits hold
  assign c8_squared = c8 * c8;
  assign p_cc_high  = 7'(c8_squared >>> 8);
  assign p_cd       = c8 * d8;
  assign p_cct      = $signed({1'b0, p_cc_high}) * t8;

  assign abs_curv = hold_curv[15] ? 16'(-hold_curv) : hold_curv;
  assign abs_d0   = hold_d0[15] ? 16'(-hold_d0) : hold_d0;
  assign curv_bin = 6'(abs_curv >> 10);
  assign cbin     = curv_bin[5] ? 5'd31 : curv_bin[4:0];

  // ------------------------------------------------------------------
  // Issue stage
  // ------------------------------------------------------------------

  logic       issue_valid_next;
  logic [1:0] issue_layer_next;

  assign issue_valid_next = move || (issue_valid && issue_layer != 2'd3);
  assign issue_layer_next = move ? 2'd0 : issue_layer + 2'd1;
  assign next_layer       = issue_layer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_layer  <= 2'd0;
      issue_bank   <= 1'b0;
      issue_tag    <= '0;
      issue_phi0   <= '0;
      issue_z0     <= '0;
      issue_curv   <= '0;
      issue_d0     <= '0;
      issue_cot    <= '0;
      issue_p_cd   <= '0;
      issue_p_cct  <= '0;
      issue_abs_d0 <= '0;
      issue_cbin   <= '0;
    end else begin
      issue_valid <= issue_valid_next;
      issue_layer <= issue_layer_next;
      if (move) begin
        issue_bank   <= hold_bank;
        issue_tag    <= hold_word[PAY_TAG +: 8];
        issue_phi0   <= hold_word[PAY_PHI0 +: 16];
        issue_z0     <= $signed(hold_word[PAY_Z0 +: 16]);
        issue_curv   <= $signed(hold_curv);
        issue_d0     <= $signed(hold_d0);
        issue_cot    <= $signed(hold_cot);
        issue_p_cd   <= p_cd;
        issue_p_cct  <= p_cct;
        issue_abs_d0 <= abs_d0;
        issue_cbin   <= cbin;
      end
    end
  end

  // ------------------------------------------------------------------
  // Take predictions
  // ------------------------------------------------------------------

  // A track is taken only on an edge after which it moves on at once, so
  // the holding register must be empty and the issue stage then idle or
  // at layer 3. The flag is formed from the state that the coming edge
  // loads and holds for the edge after it, when nothing is taken on the
  // coming edge. A take fills the holding register for the edge after,
  // so a second track can never follow on that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_after_idle <= 1'b1;
    else
      ready_after_idle <= !hold_valid_next && (!issue_valid_next || issue_layer_next != 2'd0);
  end

  // ------------------------------------------------------------------
  // Bank occupancy
  // ------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_busy[b] = (hold_valid && hold_bank == 1'(b)) || (issue_valid && issue_bank == 1'(b));
    end
  end

endmodule
