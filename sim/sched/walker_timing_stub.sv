// Register-only stand-in for delay_walker, used to time the scheduler's own logic apart from the walker.
module delay_walker
  import slice_pkg::*;
#(
  parameter int WINDOW = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             hold,
  input  logic [8:0]                       depths,
  input  logic [24:0]                      ddq,
  input  logic                             pair_ready,
  output logic                             pair_taken,
  output logic [2:0]                       load_index,
  input  logic [17:0]                      load_d0,
  input  logic [17:0]                      load_d1,
  input  logic [35:0]                      load_q0,
  input  logic [35:0]                      load_dq0,
  output logic                             pair_start,
  output logic                             emit,
  output logic                             emit_context,
  output logic [NUM_LANES-1:0][17:0]       emit_d,
  output logic                             extra_slot
);

  // Every input reaches a register, so no logic in front of the walker is
  // removed, and every output comes from a register.
  logic [17:0] folded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_index <= '0;
      emit <= 1'b0;
      emit_context <= 1'b0;
      pair_taken <= 1'b0;
      pair_start <= 1'b0;
      extra_slot <= 1'b0;
    end else if (!hold) begin
      load_index <= load_index + 3'd1;
      emit <= !emit;
      emit_context <= emit ? !emit_context : emit_context;
      pair_taken <= pair_ready && load_index == 3'd7;
      pair_start <= pair_ready && load_index == 3'd0;
      extra_slot <= folded[0] && WINDOW > 2;
    end
    folded <= load_d0 ^ load_d1 ^ 18'(load_q0) ^ 18'(load_q0 >> 18) ^ 18'(load_dq0)
              ^ 18'(load_dq0 >> 18) ^ 18'(ddq) ^ 18'(ddq >> 18) ^ 18'(depths);
    for (int lane = 0; lane < NUM_LANES; lane++) emit_d[lane] <= folded + 18'(lane);
  end

endmodule
