// Register-only stand-in for root_walker, used to time the scheduler's own logic apart from the walker.
module root_walker
  import slice_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic [8:0]                       depths,
  input  logic [24:0]                      ddq,
  input  logic                             pair_ready,
  output logic                             pair_taken,
  output logic                             pair_start,
  output logic                             emit,
  output logic                             emit_context,
  output logic [NUM_LANES-1:0][17:0]       emit_d,
  output logic                             walker_empty,

  input  logic                             clk_walker,
  input  logic                             rst_walker_n,
  output logic [2:0]                       load_index,
  input  logic [40:0]                      load_q0,
  input  logic [40:0]                      load_dq0
);

  // Every input reaches a register, so no logic in front of the walker is
  // removed, and every output comes from a register. The store is read on
  // the walker clock, as in the walker.
  logic [17:0] folded, loaded;

  always_ff @(posedge clk_walker) begin
    if (!rst_walker_n) load_index <= '0;
    else               load_index <= load_index + 3'd1;
    loaded <= 18'(load_q0) ^ 18'(load_q0 >> 18) ^ 18'(load_q0 >> 36)
              ^ 18'(load_dq0) ^ 18'(load_dq0 >> 18) ^ 18'(load_dq0 >> 36);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit <= 1'b0;
      emit_context <= 1'b0;
      pair_taken <= 1'b0;
      pair_start <= 1'b0;
      walker_empty <= 1'b0;
    end else if (!hold) begin
      emit <= !emit;
      emit_context <= emit ? !emit_context : emit_context;
      pair_taken <= pair_ready && folded[1];
      pair_start <= pair_ready && folded[2];
      walker_empty <= folded[0];
    end
    folded <= loaded ^ 18'(ddq) ^ 18'(ddq >> 18) ^ 18'(depths);
    for (int lane = 0; lane < NUM_LANES; lane++) emit_d[lane] <= folded + 18'(lane);
  end

endmodule
