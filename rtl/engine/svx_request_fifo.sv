// ====================================================================
// svx_request_fifo.sv: request words waiting for the output
// ====================================================================

module svx_request_fifo #(
  parameter int WIDTH = 61,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  output logic [$clog2(DEPTH+1)-1:0] fill
);

  // Entries shift toward slot 0, which drives the output directly.
  logic [DEPTH-1:0]       slot_valid;
  logic [DEPTH*WIDTH-1:0] slot_data;
  logic                   pop;
  logic [DEPTH-1:0]       kept_valid;
  logic [DEPTH*WIDTH-1:0] kept_data;
  logic [DEPTH-1:0]       filled_below;
  logic [DEPTH-1:0]       load;

  assign pop = slot_valid[0] && out_ready;

  assign kept_valid = pop ? slot_valid >> 1 : slot_valid;
  assign kept_data  = pop ? slot_data >> WIDTH : slot_data;

  // a push goes to the lowest free slot
  assign filled_below = {kept_valid[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = push && !kept_valid[i] && filled_below[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_data  <= '0;
    end else begin
      slot_valid <= kept_valid | load;
      for (int i = 0; i < DEPTH; i++) begin
        slot_data[i*WIDTH +: WIDTH] <= load[i] ? push_data : kept_data[i*WIDTH +: WIDTH];
      end
    end
  end

  assign out_valid = slot_valid[0];
  assign out_data  = slot_data[WIDTH-1:0];

  always_comb begin
    fill = '0;
    for (int i = 0; i < DEPTH; i++) begin
      fill = fill + $bits(fill)'(slot_valid[i]);
    end
  end

endmodule
