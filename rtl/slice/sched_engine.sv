// Line geometry of the plane scheduler on one multiplier: directions, crossing form and opening-angle gate.
module sched_engine (
  input  logic                      clk,
  input  logic                      rst_n,

  // EMISSION CONSTANTS, STABLE FROM START TO THE LAST PAIR
  input  logic                      start,
  input  logic [15:0]               r0,                  // U12.4
  input  logic [15:0]               dr,                  // U8.8
  input  logic [17:0]               tan2,                // U2.16
  input  logic signed [17:0]        source_x,            // S13.4
  input  logic signed [17:0]        source_y,
  input  logic signed [17:0]        source_z,
  input  logic [2:0]                pairs_per_plane,     // lines / 8

  // TRIGONOMETRY, ONE CLOCK READ
  output logic                      trig_read,
  output logic [7:0]                trig_index,
  input  logic signed [17:0]        trig_data,

  // DIRECTIONS, TWO PAIRS BUFFERED
  input  logic [3:0]                directions_sent,     // pairs read by the receive setup so far
  output logic [3:0]                directions_ready,    // pairs computed so far
  input  logic [3:0]                receive_index,
  output logic [35:0]               receive_word,        // {u_y, u_x}

  // DIRECTION OF EACH LINE, FOR THE TRANSMIT SETUP
  output logic                      line_valid,
  input  logic                      line_taken,
  output logic                      line_first,          // line 0 of a pair
  output logic [53:0]               line_direction,      // {u_z, u_y, u_x}

  // GATE AND CROSSING SETUP OF THE NEXT PAIR, INDEXED {CONTEXT, LANE}
  output logic                      gate_pending,
  input  logic                      gate_taken,
  input  logic                      transmit_free,       // the transmit store can take a pair
  output logic [7:0][45:0]          gate_g0,             // G0 - 1, 2^-12
  output logic [7:0][40:0]          gate_g1,
  output logic [7:0][35:0]          gate_g2,
  output logic [7:0][10:0]          crossing             // {falling, first, last}
);

  localparam int ACC_BITS = 72;

  // OPERANDS AND DESTINATIONS
  typedef enum logic [4:0] {
    A_NONE, A_STH, A_D, A_R0, A_VX, A_VY, A_VZ, A_UX, A_UY,
    A_N1, A_N0, A_Z2, A_Z1, A_Z0, A_Y2, A_Y1, A_Y0, A_A1, A_A0, A_B1, A_B0,
    A_C2, A_C1, A_C0, A_X2, A_X1, A_X0, A_Q2, A_Q1, A_Q0
  } a_select_t;

  typedef enum logic [4:0] {
    B_NONE, B_CPHI, B_SPHI, B_D, B_R0, B_VX, B_VY, B_VZ, B_UX, B_UY, B_UZ,
    B_W1, B_W0, B_E1, B_E0, B_ONE, B_MINUS_ONE, B_MINUS_2_13, B_MINUS_2_16
  } b_select_t;

  typedef enum logic [1:0] {KEEP, LOAD, ADD, SHIFT} mode_t;

  typedef enum logic [3:0] {
    D_NONE, D_UX, D_UY, D_DD, D_Z, D_C7, D_Y, D_L0, D_LSTEP,
    D_A, D_B, D_G2, D_X0, D_X1, D_G0, D_G1
  } dest_t;

  typedef struct packed {
    a_select_t a;
    b_select_t b;
    mode_t     mode;
    dest_t     dest;
  } micro_t;

  function automatic micro_t op(input a_select_t a, input b_select_t b, input mode_t mode,
                                input dest_t dest);
    micro_t m;
    m.a = a;
    m.b = b;
    m.mode = mode;
    m.dest = dest;
    return m;
  endfunction

  // EMISSION PROGRAM
  // DD = dr^2, Z = -2 T v_z, then 2C = Z v_z + (v_x^2 + v_y^2) 2^17, c' = rnd17(2C)
  localparam int EMISSION_STEPS = 14;

  function automatic micro_t emission_program(input logic [5:0] step);
    case (step)
      6'd0:    return op(A_D,  B_D,  LOAD,  D_DD);
      6'd1:    return op(A_N1, B_VZ, LOAD,  D_NONE);
      6'd2:    return op(A_N0, B_VZ, SHIFT, D_Z);
      6'd6:    return op(A_Z2, B_VZ, LOAD,  D_NONE);
      6'd7:    return op(A_Z1, B_VZ, SHIFT, D_NONE);
      6'd8:    return op(A_VX, B_VX, ADD,   D_NONE);
      6'd9:    return op(A_VY, B_VY, ADD,   D_NONE);
      6'd10:   return op(A_Z0, B_VZ, SHIFT, D_C7);
      default: return op(A_NONE, B_NONE, KEEP, D_NONE);
    endcase
  endfunction

  // LINE PROGRAM
  // Wide values are split into 17-bit limbs and summed by Horner's rule,
  // highest weight first, so every sum is exact before its rounding. Each
  // value is read no earlier than four steps after its last product.
  localparam int LINE_STEPS = 38;

  function automatic micro_t line_program(input logic [5:0] step);
    case (step)
      // Y = -2 T u_z
      6'd0:    return op(A_N1, B_UZ, LOAD,  D_NONE);
      6'd1:    return op(A_N0, B_UZ, SHIFT, D_Y);
      // L0 = (r0 u_z - v_z 2^16) 2^4, Lstep = dr u_z
      6'd2:    return op(A_R0, B_UZ, LOAD,  D_NONE);
      6'd3:    return op(A_VZ, B_MINUS_2_16, ADD, D_L0);
      6'd4:    return op(A_D,  B_UZ, LOAD,  D_LSTEP);
      // a' = rnd25(Y u_z + (u_x^2 + u_y^2) 2^17)
      6'd5:    return op(A_Y2, B_UZ, LOAD,  D_NONE);
      6'd6:    return op(A_Y1, B_UZ, SHIFT, D_NONE);
      6'd7:    return op(A_UX, B_UX, ADD,   D_NONE);
      6'd8:    return op(A_UY, B_UY, ADD,   D_NONE);
      6'd9:    return op(A_Y0, B_UZ, SHIFT, D_A);
      // b' = rnd21(Y v_z + (u_x v_x + u_y v_y) 2^17)
      6'd10:   return op(A_Y2, B_VZ, LOAD,  D_NONE);
      6'd11:   return op(A_Y1, B_VZ, SHIFT, D_NONE);
      6'd12:   return op(A_UX, B_VX, ADD,   D_NONE);
      6'd13:   return op(A_UY, B_VY, ADD,   D_NONE);
      6'd14:   return op(A_Y0, B_VZ, SHIFT, D_B);
      // G2 = rnd27(a' dr^2)
      6'd15:   return op(A_A1, B_E1, LOAD,  D_NONE);
      6'd16:   return op(A_A1, B_E0, SHIFT, D_NONE);
      6'd17:   return op(A_A0, B_E1, ADD,   D_NONE);
      6'd18:   return op(A_A0, B_E0, SHIFT, D_G2);
      // X0 = r0 a' - 2^13 b'
      6'd19:   return op(A_A1, B_R0, LOAD,  D_NONE);
      6'd20:   return op(A_B1, B_MINUS_2_13, ADD, D_NONE);
      6'd21:   return op(A_A0, B_R0, SHIFT, D_NONE);
      6'd22:   return op(A_B0, B_MINUS_2_13, ADD, D_X0);
      // X1 = a' (32 r0 + dr) - 2^17 b'
      6'd23:   return op(A_A1, B_W1, LOAD,  D_NONE);
      6'd24:   return op(A_B1, B_MINUS_ONE, ADD, D_NONE);
      6'd25:   return op(A_A1, B_W0, SHIFT, D_NONE);
      6'd26:   return op(A_A0, B_W1, ADD,   D_NONE);
      6'd27:   return op(A_B0, B_MINUS_ONE, ADD, D_NONE);
      6'd28:   return op(A_A0, B_W0, SHIFT, D_X1);
      // G0 - 1 = rnd20(r0 X0 + c' 2^24) - 1
      6'd29:   return op(A_C2, B_ONE, LOAD,  D_NONE);
      6'd30:   return op(A_X2, B_R0, SHIFT, D_NONE);
      6'd31:   return op(A_C1, B_ONE, ADD,   D_NONE);
      6'd32:   return op(A_X1, B_R0, SHIFT, D_NONE);
      6'd33:   return op(A_C0, B_ONE, ADD,   D_NONE);
      6'd34:   return op(A_X0, B_R0, SHIFT, D_G0);
      // G1 = rnd28(dr X1)
      6'd35:   return op(A_Q2, B_D,  LOAD,  D_NONE);
      6'd36:   return op(A_Q1, B_D,  SHIFT, D_NONE);
      default: return op(A_Q0, B_D,  SHIFT, D_G1);
    endcase
  endfunction

  // SEQUENCER
  typedef enum logic [2:0] {IDLE, EMISSION, WAIT_DIRECTIONS, DIRECTIONS, WAIT_GATE, LINES} phase_t;

  localparam int DIRECTION_STEPS = 23;
  localparam int DRAIN = 3;

  phase_t                           phase;
  logic [5:0]                       step;
  logic [2:0]                       line;
  logic [3:0]                       pair;                // within the emission
  logic [2:0]                       pair_in_plane;
  logic                             plane;
  logic [3:0]                       pairs_total;
  logic                             last_pair;
  micro_t                           micro;

  assign pairs_total = {pairs_per_plane, 1'b0};
  assign last_pair = pair + 4'd1 == pairs_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      line <= '0;
      pair <= '0;
      pair_in_plane <= '0;
      plane <= 1'b0;
      directions_ready <= '0;
      gate_pending <= 1'b0;
    end else begin
      step <= step + 6'd1;
      if (gate_taken) gate_pending <= 1'b0;

      case (phase)
        IDLE: begin
          step <= '0;
          if (start) begin
            phase <= EMISSION;
            pair <= '0;
            pair_in_plane <= '0;
            plane <= 1'b0;
            directions_ready <= '0;
          end
        end

        EMISSION:
          if (step == 6'(EMISSION_STEPS - 1)) phase <= WAIT_DIRECTIONS;

        // Slot pair mod 2 is free once pair - 2 has been broadcast.
        WAIT_DIRECTIONS: begin
          step <= '0;
          if (pair < directions_sent + 4'd2) phase <= DIRECTIONS;
        end

        DIRECTIONS:
          if (step == 6'(DIRECTION_STEPS - 1)) begin
            directions_ready <= directions_ready + 4'd1;
            phase <= WAIT_GATE;
          end

        WAIT_GATE: begin
          step <= '0;
          line <= '0;
          if ((!gate_pending || gate_taken) && transmit_free) phase <= LINES;
        end

        default: begin
          if (line == 3'd7 && step == 6'(LINE_STEPS + DRAIN - 1)) begin
            gate_pending <= 1'b1;
            pair <= pair + 4'd1;
            if (last_pair) begin
              phase <= IDLE;
            end else begin
              phase <= WAIT_DIRECTIONS;
              if (pair_in_plane + 3'd1 == pairs_per_plane) begin
                pair_in_plane <= '0;
                plane <= 1'b1;
              end else begin
                pair_in_plane <= pair_in_plane + 3'd1;
              end
            end
          end else if (step == 6'(LINE_STEPS - 1) && line != 3'd7) begin
            step <= '0;
            line <= line + 3'd1;
          end
        end
      endcase
    end
  end

  // DIRECTION STEPS
  // Reads: cos phi, sin phi, then sin theta and cos theta of each line. Line
  // k issues its two products in steps 4 + 2k and 5 + 2k.
  logic [3:0]                       direction_read;
  logic [2:0]                       direction_line;

  assign direction_read = 4'(step - 6'd2);
  assign direction_line = 3'((step - 6'd4) >> 1);
  assign trig_read = phase == DIRECTIONS && step <= 6'd17;
  assign trig_index = step <= 6'd1 ? {6'h18, plane, step[0]}
                    : {1'b0, pair_in_plane, direction_read};

  always_comb begin
    micro = op(A_NONE, B_NONE, KEEP, D_NONE);
    case (phase)
      EMISSION: micro = emission_program(step);
      DIRECTIONS:
        if (step >= 6'd4 && step <= 6'd19)
          micro = step[0] ? op(A_STH, B_SPHI, LOAD, D_UY) : op(A_STH, B_CPHI, LOAD, D_UX);
      LINES:
        if (step < 6'(LINE_STEPS)) micro = line_program(step);
      default: ;
    endcase
  end

  // EMISSION REGISTERS
  logic signed [19:0]               minus_two_tan2;      // 2^-16
  logic [21:0]                      r_sum;               // 32 r0 + dr, 2^-8
  logic signed [32:0]               dr_squared;          // 2^-16
  logic signed [37:0]               z_term;              // -2 T v_z, 2^-20
  logic signed [44:0]               c7;                  // c' 2^7, 2^-15

  always_ff @(posedge clk)
    if (start && phase == IDLE) begin
      minus_two_tan2 <= -$signed({1'b0, tan2, 1'b0});
      r_sum <= {1'b0, r0, 5'd0} + {6'd0, dr};
    end

  // PAIR REGISTERS
  logic signed [17:0]               cos_phi, sin_phi, sin_theta;
  logic [17:0]                      direction_x [16];
  logic [17:0]                      direction_y [16];
  logic [17:0]                      direction_z [16];
  logic                             parity;

  assign parity = pair[0];

  always_ff @(posedge clk) begin
    if (phase == DIRECTIONS) begin
      if (step == 6'd1) cos_phi <= trig_data;
      if (step == 6'd2) sin_phi <= trig_data;
      if (step >= 6'd3 && step <= 6'd18 && step[0]) sin_theta <= trig_data;
    end
  end

  always_ff @(posedge clk)
    if (phase == DIRECTIONS && step >= 6'd4 && step <= 6'd19 && !step[0])
      direction_z[{parity, direction_line}] <= trig_data;

  assign receive_word = {direction_y[receive_index], direction_x[receive_index]};

  // LINE REGISTERS
  logic signed [17:0]               u_x, u_y, u_z;
  logic signed [37:0]               y_term;              // -2 T u_z, 2^-32
  logic signed [29:0]               a_gate;              // a', 2^-24
  logic signed [34:0]               b_gate;              // b', 2^-16
  logic signed [47:0]               x0_term;
  logic signed [51:0]               x1_term;

  always_ff @(posedge clk)
    if ((phase == LINES && step == 6'd14 && line != 3'd7) || phase == WAIT_GATE) begin
      u_x <= direction_x[{parity, phase == LINES ? line + 3'd1 : 3'd0}];
      u_y <= direction_y[{parity, phase == LINES ? line + 3'd1 : 3'd0}];
      u_z <= direction_z[{parity, phase == LINES ? line + 3'd1 : 3'd0}];
    end

  // The line program reads u for the last time in step 13, so the next line's
  // direction is loaded in step 14 and offered to the transmit setup from step
  // 15, ahead of its line.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else if (phase == LINES && step == 6'd0 && line == 3'd0) begin
      line_valid <= 1'b1;
      line_first <= 1'b1;
    end else if (phase == LINES && step == 6'd15 && line != 3'd7) begin
      line_valid <= 1'b1;
      line_first <= 1'b0;
    end else if (line_taken) begin
      line_valid <= 1'b0;
    end
  end

  assign line_direction = {u_z, u_y, u_x};

  // OPERAND SELECTION
  function automatic logic signed [17:0] positive(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  logic signed [17:0]               operand_a, operand_b;
  logic signed [17:0]               next_a, next_b;

  always_comb begin
    case (micro.a)
      A_STH:   next_a = sin_theta;
      A_D:     next_a = {2'b0, dr};
      A_R0:    next_a = {2'b0, r0};
      A_VX:    next_a = source_x;
      A_VY:    next_a = source_y;
      A_VZ:    next_a = source_z;
      A_UX:    next_a = u_x;
      A_UY:    next_a = u_y;
      A_N1:    next_a = 18'(minus_two_tan2 >>> 17);
      A_N0:    next_a = positive(minus_two_tan2[16:0]);
      A_Z2:    next_a = 18'(z_term >>> 34);
      A_Z1:    next_a = positive(z_term[33:17]);
      A_Z0:    next_a = positive(z_term[16:0]);
      A_Y2:    next_a = 18'(y_term >>> 34);
      A_Y1:    next_a = positive(y_term[33:17]);
      A_Y0:    next_a = positive(y_term[16:0]);
      A_A1:    next_a = 18'(a_gate >>> 17);
      A_A0:    next_a = positive(a_gate[16:0]);
      A_B1:    next_a = 18'(b_gate >>> 17);
      A_B0:    next_a = positive(b_gate[16:0]);
      A_C2:    next_a = 18'(c7 >>> 34);
      A_C1:    next_a = positive(c7[33:17]);
      A_C0:    next_a = positive(c7[16:0]);
      A_X2:    next_a = 18'(x0_term >>> 34);
      A_X1:    next_a = positive(x0_term[33:17]);
      A_X0:    next_a = positive(x0_term[16:0]);
      A_Q2:    next_a = 18'(x1_term >>> 34);
      A_Q1:    next_a = positive(x1_term[33:17]);
      A_Q0:    next_a = positive(x1_term[16:0]);
      default: next_a = '0;
    endcase

    case (micro.b)
      B_CPHI:        next_b = cos_phi;
      B_SPHI:        next_b = sin_phi;
      B_D:           next_b = {2'b0, dr};
      B_R0:          next_b = {2'b0, r0};
      B_VX:          next_b = source_x;
      B_VY:          next_b = source_y;
      B_VZ:          next_b = source_z;
      B_UX:          next_b = u_x;
      B_UY:          next_b = u_y;
      B_UZ:          next_b = u_z;
      B_W1:          next_b = 18'(r_sum >> 17);
      B_W0:          next_b = positive(r_sum[16:0]);
      B_E1:          next_b = 18'(dr_squared >>> 17);
      B_E0:          next_b = positive(dr_squared[16:0]);
      B_ONE:         next_b = 18'sd1;
      B_MINUS_ONE:   next_b = -18'sd1;
      B_MINUS_2_13:  next_b = -18'sd8192;
      B_MINUS_2_16:  next_b = -18'sd65536;
      default:       next_b = '0;
    endcase
  end

  // MULTIPLIER AND ACCUMULATOR
  // Products arrive two clocks after their operands, the accumulator takes
  // them in the third clock and a destination is written in the fourth.
  logic signed [35:0]               product;
  logic signed [ACC_BITS-1:0]       acc;
  mode_t                            mode_one, mode_two;
  dest_t                            dest_one, dest_two, dest_three;
  logic [3:0]                       index_one, index_two, index_three;
  logic [3:0]                       micro_index;

  assign micro_index = phase == DIRECTIONS ? {parity, 3'((step - 6'd4) >> 1)} : {1'b0, line};

  always_ff @(posedge clk) begin
    operand_a <= next_a;
    operand_b <= next_b;
    product <= operand_a * operand_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_one <= KEEP;
      mode_two <= KEEP;
      dest_one <= D_NONE;
      dest_two <= D_NONE;
      dest_three <= D_NONE;
    end else begin
      mode_one <= micro.mode;
      mode_two <= mode_one;
      dest_one <= micro.dest;
      dest_two <= dest_one;
      dest_three <= dest_two;
    end
  end

  always_ff @(posedge clk) begin
    index_one <= micro_index;
    index_two <= index_one;
    index_three <= index_two;
  end

  // One adder for every mode
  logic signed [ACC_BITS-1:0]       acc_base;

  always_comb
    case (mode_two)
      ADD:     acc_base = acc;
      SHIFT:   acc_base = acc <<< 17;
      default: acc_base = '0;
    endcase

  always_ff @(posedge clk)
    if (mode_two != KEEP) acc <= acc_base + ACC_BITS'(product);

  // ROUNDING AND STORES
  // rnd_n(acc) = floor((acc + 2^(n-1)) / 2^n) on one shared adder
  logic [ACC_BITS-1:0]              half;
  logic signed [ACC_BITS-1:0]       rounded;

  always_comb begin
    case (dest_three)
      D_UX, D_UY: half = ACC_BITS'(1) << 15;
      D_C7:       half = ACC_BITS'(1) << 16;
      D_A:        half = ACC_BITS'(1) << 24;
      D_B:        half = ACC_BITS'(1) << 20;
      D_G2:       half = ACC_BITS'(1) << 26;
      D_G0:       half = -(ACC_BITS'(1) << 19);   // rounds G0 - 1
      D_G1:       half = ACC_BITS'(1) << 27;
      default:    half = '0;
    endcase
  end

  assign rounded = acc + half;

  always_ff @(posedge clk) begin
    case (dest_three)
      D_UX:    direction_x[index_three] <= 18'(rounded >>> 16);
      D_UY:    direction_y[index_three] <= 18'(rounded >>> 16);
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    case (dest_three)
      D_DD:    dr_squared <= 33'(rounded);
      D_Z:     z_term <= 38'(rounded);
      D_C7:    c7 <= 45'(rounded >>> 17) <<< 7;
      D_Y:     y_term <= 38'(rounded);
      D_A:     a_gate <= 30'(rounded >>> 25);
      D_B:     b_gate <= 35'(rounded >>> 21);
      D_X0:    x0_term <= 48'(rounded);
      D_X1:    x1_term <= 52'(rounded);
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    case (dest_three)
      D_G2:    gate_g2[index_three[2:0]] <= 36'(rounded >>> 27);
      D_G0:    gate_g0[index_three[2:0]] <= 46'(rounded >>> 20);
      D_G1:    gate_g1[index_three[2:0]] <= 41'(rounded >>> 28);
      default: ;
    endcase
  end

  // CROSSING SEARCH
  // The depths with L(i) < 0 form a prefix or a suffix of the line, so one
  // search per line replaces an add per depth in every lane.
  logic                             crossing_valid;
  logic [2:0]                       crossing_line;
  logic [10:0]                      crossing_word;

  crossing_search u_crossing (
    .clk, .rst_n,
    .start_valid(dest_three == D_L0), .start(44'(rounded <<< 4)),
    .step_valid(dest_three == D_LSTEP), .step(34'(rounded)), .step_line(index_three[2:0]),
    .result_valid(crossing_valid), .result_line(crossing_line), .result(crossing_word)
  );

  always_ff @(posedge clk)
    if (crossing_valid) crossing[crossing_line] <= crossing_word;

`ifndef SYNTHESIS
  // CHECKS
  // The checks start once a reset has ended, because two-state simulation starts every
  // flop at random, reset synchronizers included.
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;
  always @(posedge clk)
    if (!rst_n) reset_seen <= 1'b1;
  assign checks_on = reset_seen && rst_n;

  always @(posedge clk) begin
    if (checks_on && phase == LINES && gate_pending && !gate_taken && step == 6'd0 && line == 3'd0)
      $error("sched_engine: gate store written while the walker has not taken it");
    if (checks_on && line_valid && !line_taken
        && ((phase == LINES && step == 6'd14 && line != 3'd7) || phase == WAIT_GATE))
      $error("sched_engine: line direction replaced before the transmit setup took it");
  end
`endif

endmodule

// Last depth of 0 .. 511 on one side of the zero of a linear form L(i) = L0 + i step.
/* verilator lint_off DECLFILENAME */
module crossing_search (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic signed [43:0] start,             // L0, at most 42 bits
  input  logic               step_valid,        // the clock after start_valid
  input  logic signed [33:0] step,
  input  logic [2:0]         step_line,

  output logic               result_valid,      // ten clocks after step_valid
  output logic [2:0]         result_line,
  output logic [10:0]        result             // {falling, first, last}
);

  // pass(i) = (L(i) < 0) xor falling holds on a prefix of 0 .. 511, with
  // falling set for a negative step. first is pass(0) and last the largest
  // passing depth, 0 where none passes. Depth i + 2^k is tried from the last
  // passing depth i, k from 8 down. 44 bits hold L(i) of every depth tried.
  logic signed [43:0]        value;             // L at the depth reached
  logic signed [43:0]        stride;            // step 2^k
  logic signed [43:0]        sum;
  logic                      searching;
  logic                      pass;
  logic                      falling, first;
  logic [7:0]                last;
  logic [3:0]                count;

  assign sum = value + stride;
  assign pass = sum[43] ^ falling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= searching && count == 4'd0;
      if (step_valid) begin
        searching <= 1'b1;
        count <= 4'd8;
      end else if (searching) begin
        count <= count - 4'd1;
        if (count == 4'd0) searching <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      value <= start;
    end else if (step_valid) begin
      stride <= 44'(step) <<< 8;
      falling <= step[33];
      first <= value[43] ^ step[33];
      result_line <= step_line;
    end else if (searching) begin
      if (pass) value <= sum;
      stride <= stride >>> 1;
      last <= {last[6:0], pass};
      if (count == 4'd0) result <= {falling, first, last, pass};
    end
  end

endmodule
