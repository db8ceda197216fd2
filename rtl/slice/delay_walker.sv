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
  localparam int E_BITS = 11;                               // e, |e| <= 513
  localparam int Y_BITS = 20;                               // prediction before the clamp
  localparam int TESTS  = 2 * WINDOW + 2;
  localparam int C_BITS = D_BITS + $clog2(WINDOW + 1) + 2;  // X in the window compares
  localparam int O_BITS = $clog2(2 * WINDOW + 2) + 2;       // slot offset
  localparam int U_BITS = E_BITS + 1;
  localparam int L_BITS = $clog2(WINDOW + 1);
  localparam logic [D_BITS-1:0] FLOOR = D_BITS'(WINDOW);

  // W <= D_p <= 2^18 - 1
  function automatic logic [D_BITS-1:0] clamp(input logic signed [Y_BITS-1:0] value);
    logic under, over;
    under = value[Y_BITS-1]
            || (value[Y_BITS-2:L_BITS] == '0 && value[L_BITS-1:0] < L_BITS'(WINDOW));
    over = !value[Y_BITS-1] && value[Y_BITS-2:D_BITS] != '0;
    return under ? FLOOR : over ? '1 : value[D_BITS-1:0];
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
  logic [NUM_LANES-1:0]  lane_done;

  assign advance = running && !hold;
  assign end_a = !init_step && (first_step || (done_a && done_b));
  assign step_end = position[0] ? end_b : end_a;
  assign emit = running && (init_step ? position[2:1] == 2'd3 : step_end);
  assign emit_context = position[0];
  assign emit_b = emit && position[0];
  assign last_depth = depth + 9'd1 == depths;
  assign extra_slot = advance && !init_step && !step_end;

  // Step end of the context that enters stage two in the next clock. It
  // repeats the next-state terms of the sequencer below, so the two must
  // change together.
  logic                  init_next, first_next, end_next;

  always_comb begin
    init_next = init_step;
    first_next = first_step;
    if (emit_b) begin
      init_next = last_depth && pair_ready && !init_step;
      first_next = !last_depth && init_step;
    end
    end_next = position[0] ? !init_next && (first_next || (done_a && &lane_done)) : end_a;
  end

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
  logic [Q_BITS-1:0]           dq_step;                     // load value or ddQ

  assign load = init_step;
  assign load_index = {position[0], position[2:1]};
  assign pair_start = advance && init_step && position == 3'd0;
  assign pair_taken = advance && init_step && position == 3'd7;

  always_comb begin
    load_e = E_BITS'(load_d1) - E_BITS'(load_d0);
    load_guess = (Y_BITS'(load_d1) << 1) - Y_BITS'(load_d0);
    load_prediction = clamp(load_guess);
    load_q = load_q0 + {load_dq0[Q_BITS-2:0], 1'b0} + Q_BITS'(ddq);
    load_dq = load_dq0 + (Q_BITS'(ddq) << 1);
    dq_step = load ? load_dq : Q_BITS'(ddq);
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

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    // stage one inputs
    logic                           one_done;
    logic [D_BITS-1:0]              one_d, one_guess;        // D(i), D_p
    logic [E_BITS-1:0]              one_e;
    logic [Q_BITS-1:0]              one_q, one_dq;
    logic [Q_BITS-1:0]              one_q_step;              // dQ after an accept
    logic [Q_BITS-1:0]              one_dq_step;             // ddQ after an accept, dQ at a load
    logic [E_BITS-1:0]              one_d_step;              // e after an accept

    // stage two inputs
    logic                           two_done;
    logic [D_BITS-1:0]              two_d, two_guess;
    logic [E_BITS-1:0]              two_e, two_gap;          // D_p - D(i)
    logic [Q_BITS-1:0]              two_q, two_dq;           // Q and dQ of the tested depth
    logic                           two_accept;
    logic signed [O_BITS-1:0]       two_offset;              // c - W - 1
    logic signed [U_BITS-1:0]       two_bend;                // 2 (D_p - D(i)) - e, accepts only
    logic signed [O_BITS-1:0]       two_shift;               // 3 o accept, o retry, 0 hold

    // STAGE ONE
    // Q, dQ and D take the step of an accept here, a clock late. The step
    // registers are zero otherwise, so the accept needs no multiplexer, and
    // a load clears Q and dQ and sends dQ through the ddQ path.
    logic [Q_BITS-1:0]              q, dq;
    logic [D_BITS-1:0]              d;
    logic [X_BITS-1:0]              square;                 // D_p^2 modulo 2^32
    logic [X_BITS-1:0]              difference;             // X
    logic signed [C_BITS-1:0]       x;
    logic                           in_range;
    logic [TESTS-1:0]               pass;
    logic [E_BITS-1:0]              gap;
    logic signed [C_BITS-1:0]       guess, minus_one;

    assign q = one_q + one_q_step;
    assign dq = one_dq + one_dq_step;
    assign d = one_d + D_BITS'($signed(one_d_step));
    assign square = one_guess * one_guess;
    assign difference = q[Q_BITS-1:4] - square;
    assign x = $signed(difference[C_BITS-1:0]);
    assign in_range = &difference[X_BITS-1:C_BITS-1] || ~|difference[X_BITS-1:C_BITS-1];
    assign gap = E_BITS'(one_guess) - E_BITS'(d);
    assign guess = C_BITS'(one_guess);
    assign minus_one = guess - C_BITS'(1);

    // WINDOW TESTS
    // pass(t) is X >= t (2 D_p + t), each the sign of one sum. Even t test
    // F = floor(X / 2^(s+1)) for t = 2^s m. A constant goes into a near
    // multiple of D_p or into bits appended to both operands, where
    // {F, 0} - {u, 1} < 0 means F <= u. Windows up to 4 are covered.
    for (genvar k = 0; k < TESTS; k++) begin : g_test
      localparam int T = k - WINDOW;
      logic test;

      if (T == 0) begin : g_zero
        assign test = !difference[X_BITS-1];
      end else begin : g_sum
        logic signed [C_BITS:0] sum;

        if (T == 1) begin : g_plus1
          assign sum = (C_BITS + 1)'(x) - (C_BITS + 1)'({guess, 1'b1});
        end else if (T == 2) begin : g_plus2
          assign sum = (C_BITS + 1)'($signed({x[C_BITS-1:2], 1'b0})) - (C_BITS + 1)'({guess, 1'b1});
        end else if (T == 3) begin : g_plus3
          logic signed [C_BITS-1:0] triple;                                   // 3 D_p + 4
          assign triple = {guess[C_BITS-3:0], 2'b11} - minus_one;
          assign sum = (C_BITS + 1)'(x) - (C_BITS + 1)'({triple, 1'b1});
        end else if (T == 4) begin : g_plus4
          logic signed [C_BITS-1:0] plus_one;
          assign plus_one = guess + C_BITS'(1);
          assign sum = (C_BITS + 1)'($signed({x[C_BITS-1:3], 1'b0})) - (C_BITS + 1)'({plus_one, 1'b1});
        end else if (T == 5) begin : g_plus5
          logic signed [C_BITS-1:0] minus_two, triple, quintuple;               // 3 D_p - 5, 5 D_p + 12
          assign minus_two = guess - C_BITS'(2);
          assign triple = {minus_two[C_BITS-2:0], 1'b1} + minus_two;
          assign quintuple = {guess[C_BITS-4:0], 3'b111} - triple;
          assign sum = (C_BITS + 1)'(x) - (C_BITS + 1)'({quintuple, 1'b1});
        end else if (T == -1) begin : g_minus1
          assign sum = (C_BITS + 1)'(x) + (C_BITS + 1)'({minus_one, 1'b1});
        end else if (T == -2) begin : g_minus2
          assign sum = (C_BITS + 1)'(x >>> 2) + (C_BITS + 1)'(minus_one);
        end else if (T == -3) begin : g_minus3
          logic signed [C_BITS-1:0] minus_two, triple;                          // 3 D_p - 5
          assign minus_two = guess - C_BITS'(2);
          assign triple = {minus_two[C_BITS-2:0], 1'b1} + minus_two;
          assign sum = (C_BITS + 1)'(x) + (C_BITS + 1)'({triple, 1'b1});
        end else begin : g_minus4
          logic signed [C_BITS-1:0] minus_two;
          assign minus_two = guess - C_BITS'(2);
          assign sum = (C_BITS + 1)'(x >>> 3) + (C_BITS + 1)'(minus_two);
        end
        assign test = in_range ? !sum[C_BITS] : !difference[X_BITS-1];
      end

      // D_p + t <= 0 happens only at D_p = W, t = -W
      if (k == 0) begin : g_floor
        assign pass[k] = test || one_guess == FLOOR;
      end else begin : g_pass
        assign pass[k] = test;
      end
    end

    // COUNT
    // Retries move D_p by 2W + 1, an accept takes D_p + c - W - 1. The step
    // end of the next clock is known, so the move of D_p is registered
    // already masked and stage two has no multiplexer before its adders.
    logic [TESTS:0]                 count;                   // one-hot c
    logic signed [O_BITS-1:0]       offset, triple, shift;
    logic                           accept, evaluate_next, step_next;

    always_comb begin
      count[0] = !pass[0];
      for (int k = 1; k < TESTS; k++) count[k] = pass[k-1] && !pass[k];
      count[TESTS] = pass[TESTS-1];
      offset = '0;
      triple = '0;
      for (int k = 0; k <= TESTS; k++) begin
        offset |= {O_BITS{count[k]}} & (k == 0 ? O_BITS'(-(2 * WINDOW + 1))
                  : k == TESTS ? O_BITS'(2 * WINDOW + 1) : O_BITS'(k - WINDOW - 1));
        if (k > 0 && k < TESTS) triple |= {O_BITS{count[k]}} & O_BITS'(3 * (k - WINDOW - 1));
      end
      accept = !count[0] && !count[TESTS];
      evaluate_next = !one_done || end_next;
      step_next = evaluate_next && accept;
      shift = step_next ? triple : evaluate_next ? offset : '0;
    end

    always_ff @(posedge clk)
      if (advance) begin
        two_done <= one_done;
        two_d <= d;
        two_guess <= one_guess;
        two_e <= one_e;
        two_gap <= gap;
        two_q <= q;
        two_dq <= dq;
        two_accept <= accept;
        two_offset <= offset;
        two_bend <= '0;
        if (step_next) two_bend <= (U_BITS'($signed(gap)) <<< 1) - U_BITS'($signed(one_e));
        two_shift <= shift;
      end

    // STAGE TWO
    // An accept moves D_p to the prediction D_p + 2 (D_p - D) - e + 3 o.
    logic                           evaluate, step;
    logic signed [U_BITS-1:0]       move;
    logic signed [Y_BITS-1:0]       prediction;
    logic                           under, over;

    always_comb begin
      evaluate = !two_done || step_end;
      step = evaluate && two_accept;
      move = two_bend + U_BITS'(two_shift);
      prediction = Y_BITS'(two_guess) + Y_BITS'(move);

      // A retry below W lands on W, and a held guess is already inside the clamp.
      under = prediction[Y_BITS-1]
              || (prediction[Y_BITS-2:L_BITS] == '0 && prediction[L_BITS-1:0] < L_BITS'(WINDOW));
      over = !prediction[Y_BITS-1] && prediction[Y_BITS-2:D_BITS] != '0;
    end

    always_ff @(posedge clk)
      if (advance) begin
        one_done <= lane_done[lane];
        one_q_step <= '0;
        one_dq_step <= '0;
        one_d_step <= '0;
        if (step || (load && position[2:1] == lane)) one_dq_step <= dq_step;
        if (load && position[2:1] == lane) begin
          one_d <= load_d1;
          one_guess <= load_prediction;
          one_e <= load_e;
          one_q <= load_q;
          one_dq <= '0;
        end else begin
          one_d <= two_d;
          one_q <= two_q;
          one_dq <= two_dq;
          if (under) one_guess <= FLOOR;
          else one_guess <= over ? '1 : prediction[D_BITS-1:0];
          if (step) begin
            one_e <= two_gap + E_BITS'(two_offset);
            one_d_step <= two_gap + E_BITS'(two_offset);
            one_q_step <= two_dq;
          end else begin
            one_e <= two_e;
          end
        end
      end

    assign lane_done[lane] = (load && position[2:1] == lane) || !evaluate || two_accept;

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
