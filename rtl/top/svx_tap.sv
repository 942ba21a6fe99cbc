// ====================================================================
// svx_tap.sv: IEEE 1149.1 test access port
// ====================================================================

module svx_tap
  import svx_pkg::*;
(
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // high for one tck period after each MBIST start
  output logic                   mbist_start_toggle,

  // status from the clk domain
  input  logic                   bist_running,
  input  logic [NUM_ENGINES-1:0] bist_done,
  input  logic [NUM_ENGINES-1:0] bist_fail,
  input  logic                   bist_rejected
);

  // ------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_CAPTURE       = 4'b0101;
  localparam logic [3:0]  IR_IDCODE        = 4'b0001;
  localparam logic [3:0]  IR_MBIST         = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS  = 4'b1001;
  localparam int          STATUS_BITS      = 2 * MAX_ENGINES + 2;

  // ------------------------------------------------------------------
  // Status synchronizers
  // ------------------------------------------------------------------

  logic                   running_sync;
  logic [NUM_ENGINES-1:0] done_sync;
  logic [NUM_ENGINES-1:0] fail_sync;
  logic                   rejected_sync;

  svx_sync u_sync_running (
    .clk (tck),
    .d   (bist_running),
    .q   (running_sync)
  );

  svx_sync u_sync_rejected (
    .clk (tck),
    .d   (bist_rejected),
    .q   (rejected_sync)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    svx_sync u_sync_done (
      .clk (tck),
      .d   (bist_done[e]),
      .q   (done_sync[e])
    );

    svx_sync u_sync_fail (
      .clk (tck),
      .d   (bist_fail[e]),
      .q   (fail_sync[e])
    );
  end

  // ------------------------------------------------------------------
  // Controller
  // ------------------------------------------------------------------

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // ------------------------------------------------------------------
  // Instruction register
  // ------------------------------------------------------------------

  // The instruction is updated on the rising edge that leaves Update-IR,
  // half a period after the standard's falling edge. No data register
  // acts in between, so the difference cannot be seen at the pins.
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= IR_CAPTURE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR)
        ir_shift <= IR_CAPTURE;
      else if (state == SHIFT_IR)
        ir_shift <= {tdi, ir_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= IR_IDCODE;
      else if (state == UPDATE_IR)
        instruction <= ir_shift;
    end
  end

  // ------------------------------------------------------------------
  // Data registers
  // ------------------------------------------------------------------

  logic                   select_idcode;
  logic                   select_mbist;
  logic                   select_status;
  logic [31:0]            idcode_shift;
  logic [STATUS_BITS-1:0] status_shift;

  // shared by MBIST and BYPASS, which both capture 0
  logic                   bit_shift;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_mbist  = instruction == IR_MBIST;
  assign select_status = instruction == IR_MBIST_STATUS;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      idcode_shift <= 32'd0;
      status_shift <= '0;
      bit_shift    <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        idcode_shift <= IDCODE_VALUE;
      if (select_status)
        status_shift <= {rejected_sync, MAX_ENGINES'(fail_sync), MAX_ENGINES'(done_sync), running_sync};
      bit_shift    <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        idcode_shift <= {tdi, idcode_shift[31:1]};
      if (select_status)
        status_shift <= {tdi, status_shift[STATUS_BITS-1:1]};
      bit_shift    <= tdi;
    end
  end

  // ------------------------------------------------------------------
  // MBIST start
  // ------------------------------------------------------------------

  // A pulse rather than a toggle, so that clearing this flop with trst_n
  // can never look like a start request to the clk domain.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      mbist_start_toggle <= 1'b0;
    else
      mbist_start_toggle <= (state == UPDATE_DR) & select_mbist & bit_shift;
  end

  // ------------------------------------------------------------------
  // TDO on the falling edge
  // ------------------------------------------------------------------

  logic tdo_next;

  always_comb begin
    if (state == SHIFT_IR)
      tdo_next = ir_shift[0];
    else if (state != SHIFT_DR)
      tdo_next = 1'b0;
    else if (select_idcode)
      tdo_next = idcode_shift[0];
    else if (select_status)
      tdo_next = status_shift[0];
    else
      tdo_next = bit_shift;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdo_next;
  end

endmodule
