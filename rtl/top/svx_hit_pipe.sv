// ====================================================================
// svx_hit_pipe.sv: three-stage hit bus delay
// ====================================================================

module svx_hit_pipe
  import svx_pkg::*;
(
  input  logic                clk,
  input  logic [HIT_BITS-1:0] hit_in,
  output logic [HIT_BITS-1:0] hit_out
);

  logic [HIT_BITS-1:0] north_stage;
  logic [HIT_BITS-1:0] middle_stage;

  always_ff @(posedge clk) begin
    north_stage  <= hit_in;
    middle_stage <= north_stage;
    hit_out      <= middle_stage;
  end

endmodule
