// Four-lane delay walker that tracks exact square roots along two interleaved line groups.
module delay_walker
  import slice_pkg::*;
#(
  parameter int WINDOW = 2                                  // 2 receive, 4 transmit
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hold,                // freeze this clock
  input  logic [8:0]                   depths,              // 1 .. 384
  input  logic [24:0]                  ddq,                 // 2 dr^2, 2^-16

  // NEXT PAIR
  input  logic                         pair_ready,
  output logic                         pair_taken,
  output logic [2:0]                   load_index,          // {context, lane}
  input  logic [17:0]                  load_d0,
  input  logic [17:0]                  load_d1,
  input  logic [35:0]                  load_q0,
  input  logic [35:0]                  load_dq0,

  // QUADS
  output logic                         pair_start,
  output logic                         emit,
  output logic                         emit_context,        // 0 A, 1 B
  output logic [NUM_LANES-1:0][17:0]   emit_d,
  output logic                         extra_slot
);

  localparam int D_BITS = 18;
  localparam int Q_BITS = 36;
  localparam int X_BITS = 32;
  localparam int E_BITS = 12;                               // e, |e| <= 512
  localparam int Y_BITS = 20;                               // prediction before the clamp
  localparam int TESTS  = 2 * WINDOW + 2;
  localparam int T_BITS = D_BITS + $clog2(TESTS) + 2;       // t (2 D_p + t)
  localparam int O_BITS = $clog2(2 * WINDOW + 2) + 2;       // slot offset
  localparam logic [D_BITS-1:0] FLOOR = D_BITS'(WINDOW);

  // t (2 d + t) as shifts of d, because synth_ecp5 turns a product by a
  // constant into a multiplier.
  function automatic logic signed [T_BITS-1:0] threshold(input logic [D_BITS-1:0] d, input int t);
    logic signed [T_BITS-1:0] sum;
    int twice;
    twice = t < 0 ? -2 * t : 2 * t;
    sum = T_BITS'(t * t);
    for (int b = 0; b < 5; b++)
      if (((twice >> b) & 1) == 1) begin
        if (t < 0) sum = sum - (T_BITS'(d) << b);
        else sum = sum + (T_BITS'(d) << b);
      end
    return sum;
  endfunction

  // SEQUENCER
  // A is in stage two at even positions and B at odd ones. The pipeline only
  // moves on running clocks, and every step has an even number of clocks,
  // so a pair always starts with A in stage two.
  logic                  running;
  logic                  init_step;                          // depth 0
  logic                  first_step;                         // depth 1
  logic [2:0]            position;
  logic [8:0]            depth;
  logic                  end_a, end_b;
  logic                  done_a, done_b;                     // every lane accepted
  logic                  advance, step_end, emit_b, last_depth;

  assign advance = running && !hold;
  assign end_a = !init_step && (first_step || (done_a && done_b));
  assign step_end = position[0] ? end_b : end_a;
  assign emit = running && (init_step ? position[2:1] == 2'd3 : step_end);
  assign emit_context = position[0];
  assign emit_b = emit && position[0];
  assign last_depth = depth + 9'd1 == depths;
  assign extra_slot = advance && !init_step && !step_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      init_step <= 1'b0;
      first_step <= 1'b0;
      position <= '0;
      depth <= '0;
      end_b <= 1'b0;
    end else if (!running) begin
      if (pair_ready) begin
        running <= 1'b1;
        init_step <= 1'b1;
        first_step <= 1'b0;
        position <= '0;
        depth <= '0;
      end
    end else if (!hold) begin
      position <= position + 3'd1;
      if (!position[0]) end_b <= end_a;
      if (emit_b) begin
        // pair_ready still shows the pair taken in this clock when depths = 1
        if (last_depth) begin
          running <= pair_ready && !init_step;
          init_step <= pair_ready && !init_step;
          first_step <= 1'b0;
          position <= '0;
          depth <= '0;
        end else begin
          init_step <= 1'b0;
          first_step <= init_step;
          depth <= depth + 9'd1;
        end
      end
    end
  end

  // LOADS
  // Entry {context, lane} is read in the clock its context leaves stage two
  // and enters stage one as depth 1 accepted, with the prediction for depth 2.
  logic                        load;
  logic [E_BITS-1:0]           load_e;
  logic signed [Y_BITS-1:0]    load_guess;
  logic [D_BITS-1:0]           load_prediction;
  logic [Q_BITS-1:0]           load_q, load_dq;

  assign load = init_step;
  assign load_index = {position[0], position[2:1]};
  assign pair_start = advance && init_step && position == 3'd0;
  assign pair_taken = advance && init_step && position == 3'd7;

  always_comb begin
    load_e = E_BITS'(load_d1) - E_BITS'(load_d0);
    load_guess = (Y_BITS'(load_d1) << 1) - Y_BITS'(load_d0);
    if (load_guess < Y_BITS'(WINDOW)) load_prediction = FLOOR;
    else if (load_guess[Y_BITS-1:D_BITS] != '0) load_prediction = '1;
    else load_prediction = load_guess[D_BITS-1:0];
    load_q = load_q0 + (load_dq0 << 1) + Q_BITS'(ddq);
    load_dq = load_dq0 + (Q_BITS'(ddq) << 1);
  end

  // Depth 0 leaves while the last lane is read, so its distances come from
  // the reads of the last six clocks and the one of this clock.
  logic [D_BITS-1:0] first_d [1:6];

  always_ff @(posedge clk)
    if (advance) begin
      first_d[1] <= load_d0;
      for (int k = 2; k <= 6; k++) first_d[k] <= first_d[k-1];
    end

  // LANES
  logic [NUM_LANES-1:0] lane_done;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    // stage one inputs
    logic                           one_done;
    logic [D_BITS-1:0]              one_d, one_guess;        // D(i), D_p
    logic [E_BITS-1:0]              one_e;
    logic [Q_BITS-1:0]              one_q, one_dq;           // Q and dQ of the tested depth

    // stage two inputs
    logic                           two_done;
    logic [D_BITS-1:0]              two_d, two_guess;
    logic [E_BITS-1:0]              two_e, two_gap;          // D_p - D(i)
    logic [Q_BITS-1:0]              two_q, two_dq;
    logic [X_BITS-1:0]              two_square;
    logic [TESTS-1:0][T_BITS-1:0]   two_threshold;
    logic signed [Y_BITS-1:0]       two_base;                // 3 D_p - 2 D(i) - e
    logic                           two_floor, two_near;

    // STAGE ONE
    logic [X_BITS-1:0]              square;                 // D_p^2 modulo 2^32
    logic [TESTS-1:0][T_BITS-1:0]   threshold_next;
    logic [Y_BITS-1:0]              gap;

    assign square = one_guess * one_guess;
    assign gap = Y_BITS'(one_guess) - Y_BITS'(one_d);

    always_comb
      for (int k = 0; k < TESTS; k++) threshold_next[k] = threshold(one_guess, k - WINDOW);

    always_ff @(posedge clk)
      if (advance) begin
        two_done <= one_done;
        two_d <= one_d;
        two_guess <= one_guess;
        two_e <= one_e;
        two_gap <= gap[E_BITS-1:0];
        two_q <= one_q;
        two_dq <= one_dq;
        two_square <= square;
        two_threshold <= threshold_next;
        two_base <= $signed(Y_BITS'(one_guess) + (gap << 1) - Y_BITS'($signed(one_e)));
        two_floor <= one_guess == FLOOR;
        two_near <= one_guess < D_BITS'(3 * WINDOW + 1);
      end

    // STAGE TWO
    // pass(t) is Qt >= (D_p + t)^2 as X >= t (2 D_p + t). The thresholds fit
    // T_BITS, so only the low bits of X are compared once X is in range.
    logic [X_BITS-1:0]              difference;
    logic                           in_range;
    logic [TESTS-1:0]               pass;
    logic [TESTS:0]                 count;                   // one-hot c
    logic signed [O_BITS-1:0]       offset;
    logic                           accept, evaluate;
    logic [D_BITS-1:0]              moved, bounded;
    logic signed [Y_BITS-1:0]       prediction;

    assign difference = two_q[Q_BITS-1:4] - two_square;
    assign in_range = &difference[X_BITS-1:T_BITS-1] || ~|difference[X_BITS-1:T_BITS-1];

    always_comb begin
      for (int k = 0; k < TESTS; k++)
        pass[k] = in_range ? $signed(difference[T_BITS-1:0]) >= $signed(two_threshold[k])
                           : !difference[X_BITS-1];
      // D_p + t <= 0 happens only at D_p = W, t = -W
      pass[0] = pass[0] || two_floor;

      count[0] = !pass[0];
      for (int k = 1; k < TESTS; k++) count[k] = pass[k-1] && !pass[k];
      count[TESTS] = pass[TESTS-1];

      // retries move by 2W + 1, an accept by c - W - 1
      offset = '0;
      for (int k = 0; k <= TESTS; k++)
        if (count[k])
          offset = k == 0 ? O_BITS'(-(2 * WINDOW + 1))
                 : k == TESTS ? O_BITS'(2 * WINDOW + 1) : O_BITS'(k - WINDOW - 1);
      accept = !count[0] && !count[TESTS];
      evaluate = !two_done || step_end;

      moved = two_guess + D_BITS'(offset);
      prediction = two_base + Y_BITS'(offset) + Y_BITS'(offset <<< 1);
      if (prediction < Y_BITS'(WINDOW)) bounded = FLOOR;
      else if (prediction[Y_BITS-1:D_BITS] != '0) bounded = '1;
      else bounded = prediction[D_BITS-1:0];
    end

    always_ff @(posedge clk)
      if (advance) begin
        if (load && position[2:1] == lane) begin
          one_done <= 1'b1;
          one_d <= load_d1;
          one_guess <= load_prediction;
          one_e <= load_e;
          one_q <= load_q;
          one_dq <= load_dq;
        end else begin
          one_done <= two_done;
          one_d <= two_d;
          one_guess <= two_guess;
          one_e <= two_e;
          one_q <= two_q;
          one_dq <= two_dq;
          if (evaluate) begin
            one_done <= accept;
            if (accept) begin
              one_d <= moved;
              one_guess <= bounded;
              one_e <= two_gap + E_BITS'(offset);
              one_q <= two_q + two_dq;
              one_dq <= two_dq + Q_BITS'(ddq);
            end else if (count[0] && two_near) begin
              one_guess <= FLOOR;
            end else begin
              one_guess <= moved;
            end
          end
        end
      end

    assign lane_done[lane] = (load && position[2:1] == lane) || !evaluate || accept;

    // QUAD OUT
    if (lane == NUM_LANES - 1) begin : g_last
      assign emit_d[lane] = init_step ? load_d0 : two_d;
    end else begin : g_early
      assign emit_d[lane] = init_step ? first_d[6 - 2 * lane] : two_d;
    end
  end

  // The other context's flag is one clock old when a context ends its step.
  always_ff @(posedge clk)
    if (!rst_n) begin
      done_a <= 1'b0;
      done_b <= 1'b0;
    end else if (advance) begin
      if (position[0]) done_b <= &lane_done;
      else done_a <= &lane_done;
    end

endmodule
