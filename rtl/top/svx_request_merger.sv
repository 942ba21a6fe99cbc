// ====================================================================
// svx_request_merger.sv: engine request streams onto one port
// ====================================================================

module svx_request_merger
  import svx_pkg::*;
#(
  parameter int FIRST = 0,
  parameter int COUNT = MERGER_A_SIZE
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     framing_clear,

  // engine requests, all engines; only FIRST to FIRST+COUNT-1 are read
  input  logic [NUM_ENGINES-1:0]                   eng_req_valid,
  input  logic [NUM_ENGINES-1:0][REQUEST_BITS-1:0] eng_req_data,
  output logic [NUM_ENGINES-1:0]                   eng_req_ready,

  // request port
  output logic                                     req_valid,
  input  logic                                     req_ready,
  output logic [REQUEST_BITS-1:0]                  req_data,
  output logic                                     request_sent
);

  localparam int INDEX_BITS = (COUNT > 1) ? $clog2(COUNT) : 1;

  // ------------------------------------------------------------------
  // Engine words
  // ------------------------------------------------------------------

  logic [COUNT-1:0]                   own_valid;
  logic [COUNT-1:0][REQUEST_BITS-1:0] own_data;

  always_comb begin
    for (int p = 0; p < COUNT; p++) begin
      own_valid[p] = eng_req_valid[FIRST + p];
      own_data[p]  = eng_req_data[FIRST + p];
    end
  end

  // other merger's engines
  logic unused_engines;
  always_comb begin
    unused_engines = 1'b0;
    for (int e = 0; e < NUM_ENGINES; e++)
      if ((e < FIRST) || (e >= FIRST + COUNT))
        unused_engines = unused_engines ^ eng_req_valid[e] ^ (^eng_req_data[e]);
  end

  // ------------------------------------------------------------------
  // Selection
  // ------------------------------------------------------------------

  logic [INDEX_BITS-1:0]   current_q;
  logic                    hold_valid_q;
  logic                    hold_final_q;
  logic [REQUEST_BITS-1:1] hold_data_q;
  logic                    closing_q;
  logic [1:0]              out_count_q;
  logic                    port_open_q;
  logic [7:0]              port_tag_q;

  logic                    out_space;
  logic                    take_ready;
  logic                    current_valid;
  logic [REQUEST_BITS-1:0] current_data;
  logic                    current_final;
  logic                    consume;
  logic                    accept;
  logic                    accept_final;
  logic [REQUEST_BITS-1:1] accept_data;
  logic                    finish_empty;
  logic [7:0]              finish_tag;
  logic [INDEX_BITS-1:0]   next_current;

  // The current engine's ready depends on registers alone, so that no
  // path runs from one engine's request word to another engine's ready
  // across the spine. An engine with nothing to send costs one cycle.
  assign out_space  = out_count_q != 2'd2;
  assign take_ready = rst_n && !closing_q && out_space && !(hold_valid_q && hold_final_q);

  always_comb begin
    current_valid = 1'b0;
    current_data  = '0;
    for (int p = 0; p < COUNT; p++) begin
      if (current_q == INDEX_BITS'(p)) begin
        current_valid = own_valid[p];
        current_data  = own_data[p];
      end
    end
  end

  assign current_final = current_q == INDEX_BITS'(COUNT - 1);
  assign consume       = take_ready && current_valid;
  assign accept        = consume && !current_data[REQ_EMPTY];
  assign accept_final  = current_data[REQ_LAST] && current_final;
  assign accept_data   = current_data[REQUEST_BITS-1:1];
  assign finish_empty  = consume && current_data[REQ_EMPTY] && current_data[REQ_LAST] && current_final;
  assign finish_tag    = current_data[REQ_TAG +: 8];

  always_comb begin
    next_current = current_q;
    if (consume && current_data[REQ_LAST])
      next_current = current_final ? '0 : current_q + INDEX_BITS'(1);
  end

  always_comb begin
    eng_req_ready = '0;
    for (int p = 0; p < COUNT; p++)
      eng_req_ready[FIRST + p] = take_ready && (current_q == INDEX_BITS'(p));
  end

  // ------------------------------------------------------------------
  // Held word
  // ------------------------------------------------------------------

  // The newest request word is held back until the next one arrives or
  // the event ends, because only then is it known whether it is last.
  logic                    hold_out;
  logic                    push;
  logic [REQUEST_BITS-1:0] push_data;

  assign hold_out = hold_valid_q && (accept || finish_empty || (hold_final_q && out_space));
  assign push     = closing_q ? (rst_n && out_space) : (hold_out || finish_empty);

  always_comb begin
    if (closing_q)
      push_data = {{(REQUEST_BITS - REQ_TAG - 8){1'b0}}, port_tag_q, 1'b1, 1'b1};
    else if (hold_out)
      push_data = {hold_data_q, hold_final_q || finish_empty};
    else
      push_data = {{(REQUEST_BITS - REQ_TAG - 8){1'b0}}, finish_tag, 1'b1, 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_q    <= '0;
      hold_valid_q <= 1'b0;
      hold_final_q <= 1'b0;
      hold_data_q  <= '0;
    end else begin
      current_q <= next_current;
      if (accept) begin
        hold_valid_q <= 1'b1;
        hold_final_q <= accept_final;
        hold_data_q  <= accept_data;
      end else if (hold_out) begin
        hold_valid_q <= 1'b0;
        hold_final_q <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Output queue
  // ------------------------------------------------------------------

  // Two entries, with the head driving the port straight from flops.
  logic [REQUEST_BITS-1:0] head_q;
  logic [REQUEST_BITS-1:0] second_q;
  logic                    pop;

  assign req_valid = (out_count_q != 2'd0) && rst_n;
  assign req_data  = head_q;
  assign pop       = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count_q <= '0;
      head_q      <= '0;
      second_q    <= '0;
    end else begin
      out_count_q <= out_count_q + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        if (out_count_q == 2'd2)
          head_q <= second_q;
        else if (push)
          head_q <= push_data;
      end else if (push) begin
        if (out_count_q == 2'd0)
          head_q <= push_data;
        else
          second_q <= push_data;
      end
    end
  end

  // ------------------------------------------------------------------
  // Port framing
  // ------------------------------------------------------------------

  // Open flag and tag survive a core reset alone. An event left open on
  // the port is closed by an empty last word before anything else.
  logic sent_q;

  always_ff @(posedge clk) begin
    if (framing_clear) begin
      port_open_q <= 1'b0;
      port_tag_q  <= '0;
    end else if (pop) begin
      port_open_q <= !head_q[REQ_LAST];
      port_tag_q  <= head_q[REQ_TAG +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      closing_q <= port_open_q && !framing_clear;
    else if (push)
      closing_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sent_q <= 1'b0;
    else
      sent_q <= pop && !head_q[REQ_EMPTY];
  end

  assign request_sent = sent_q;

endmodule
