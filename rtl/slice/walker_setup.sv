// Receive walker setup on three multipliers.
module walker_setup (
  input  logic               clk,
  input  logic               rst_n,

  // EMISSION CONSTANTS, STABLE FROM START TO THE LAST WORD
  input  logic               start,             // one clock, after the centres
  input  logic [15:0]        r0,                // U12.4
  input  logic [15:0]        dr,                // U8.8
  input  logic [3:0]         pairs,             // line-group pairs of the emission
  output logic [24:0]        ddq,               // 2 dr^2, 2^-16
  output logic [39:0]        dq_step,           // 2 r0 dr + dr^2, 2^-16

  // CENTRES, ONE WORD PER CLOCK BEFORE START
  input  logic               centre_write,
  input  logic [4:0]         centre_index,      // {channel, y}
  input  logic signed [17:0] centre_data,       // S13.4

  // DIRECTIONS, READ IN THE CLOCK OF THE INDEX
  input  logic [3:0]         directions_ready,
  output logic [3:0]         directions_read,   // pairs whose setups have all been issued
  output logic [3:0]         direction_index,   // {pair parity, line}
  input  logic [35:0]        direction_word,    // {u_y, u_x}, S1.16

  // RECEIVE WALKER WORDS, LINE BY LINE, CHANNELS IN TURN
  output logic               word_valid,
  input  logic               word_ready,
  output logic [107:0]       word               // {26'b0, dQ0, Q0}, 41 bits signed each
);

  localparam int CENTRES = 16;
  localparam int WORDS = 16;                     // output FIFO

  // MULTIPLIERS
  // Two clocks from operands to product. A setup takes two clocks: the even
  // clock forms u_x c_x and u_y c_y, the odd clock r0 b in two limbs and
  // dr b_hi, and the even clock after it dr b_lo.
  logic signed [17:0]        next_a [3];
  logic signed [17:0]        next_b [3];
  logic signed [17:0]        operand_a [3];
  logic signed [17:0]        operand_b [3];
  logic signed [35:0]        product [3];

  for (genvar m = 0; m < 3; m++) begin : g_multiplier
    always_ff @(posedge clk) begin
      operand_a[m] <= next_a[m];
      operand_b[m] <= next_b[m];
      product[m] <= operand_a[m] * operand_b[m];
    end
  end

  function automatic logic signed [17:0] positive(input logic [16:0] value);
    return {1'b0, value};
  endfunction

  // CENTRE SQUARES
  // Each centre word is squared as it arrives, x before y of the same channel.
  logic signed [17:0]        centre_x [CENTRES];
  logic signed [17:0]        centre_y [CENTRES];
  logic [35:0]               centre_squared [CENTRES];   // |c|^2, 2^-8
  logic [1:0]                square_valid;
  logic [4:0]                square_index [2];
  logic [35:0]               square_x;

  always_ff @(posedge clk)
    if (centre_write) begin
      if (centre_index[0]) centre_y[centre_index[4:1]] <= centre_data;
      else                 centre_x[centre_index[4:1]] <= centre_data;
    end

  always_ff @(posedge clk) begin
    if (!rst_n) square_valid <= '0;
    else        square_valid <= {square_valid[0], centre_write};
    square_index[0] <= centre_index;
    square_index[1] <= square_index[0];
    if (square_valid[1] && !square_index[1][0]) square_x <= 36'(product[0]);
  end

  always_ff @(posedge clk)
    if (square_valid[1] && square_index[1][0])
      centre_squared[square_index[1][4:1]] <= square_x + 36'(product[0]);

  // EMISSION CONSTANTS
  // r0^2, r0 dr and dr^2 on the third multiplier in the clocks after start.
  logic [4:0]                constant_step;
  logic [31:0]               r0_squared;                     // 2^-8
  logic [31:0]               r0_dr;                          // 2^-12
  logic [31:0]               dr_squared;                     // 2^-16

  always_ff @(posedge clk) begin
    if (!rst_n) constant_step <= '0;
    else        constant_step <= {constant_step[3:0], start};
    if (constant_step[1]) r0_squared <= 32'(product[2]);
    if (constant_step[2]) r0_dr <= 32'(product[2]);
    if (constant_step[3]) dr_squared <= 32'(product[2]);
    if (constant_step[4]) begin
      dq_step <= {3'b0, r0_dr, 5'b0} + 40'(dr_squared);
      ddq <= 25'({dr_squared, 1'b0});
    end
  end

  // RECEIVE SEQUENCE
  logic                      slot_phase;                     // 0 in the clock of an issue
  logic                      running;
  logic [3:0]                pair;
  logic [2:0]                line;
  logic [3:0]                channel;
  logic [4:0]                outstanding;                    // issued and not yet taken
  logic                      issue_receive;
  logic                      word_take;
  logic                      last_setup;

  assign direction_index = {pair[0], line};
  assign issue_receive = !slot_phase && running && pair < directions_ready
                         && outstanding != 5'(WORDS);
  assign last_setup = channel == 4'd15 && line == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
      running <= 1'b0;
      directions_read <= '0;
    end else begin
      slot_phase <= !slot_phase;
      if (start) begin
        running <= pairs != 4'd0;
        pair <= '0;
        line <= '0;
        channel <= '0;
        directions_read <= '0;
      end else if (issue_receive) begin
        channel <= channel + 4'd1;
        if (channel == 4'd15) line <= line + 3'd1;
        if (last_setup) begin
          pair <= pair + 4'd1;
          directions_read <= pair + 4'd1;
          if (pair + 4'd1 == pairs) running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) outstanding <= '0;
    else        outstanding <= outstanding + 5'(issue_receive) - 5'(word_take);
  end

  // SLOT PIPELINE
  // issued[k] and slot_channel[k] belong to the setup issued k clocks ago
  logic [7:1]                issued;
  logic [3:0]                slot_channel [1:5];

  always_ff @(posedge clk) begin
    if (!rst_n) issued <= '0;
    else        issued <= {issued[6:1], issue_receive};
    slot_channel[1] <= channel;
    for (int k = 2; k <= 5; k++) slot_channel[k] <= slot_channel[k-1];
  end

  // OPERANDS
  logic signed [34:0]        b;                              // u_x c_x + u_y c_y, 2^-20
  logic signed [17:0]        b_high;
  logic signed [17:0]        b_low;

  assign b_high = 18'(b >>> 17);
  assign b_low = positive(b[16:0]);

  always_comb begin
    next_a[0] = 18'(direction_word[17:0]);
    next_b[0] = centre_x[channel];
    next_a[1] = 18'(direction_word[35:18]);
    next_b[1] = centre_y[channel];
    next_a[2] = {2'b0, dr};
    next_b[2] = b_low;
    if (slot_phase) begin
      next_a[0] = {2'b0, r0};
      next_b[0] = b_high;
      next_a[1] = {2'b0, r0};
      next_b[1] = b_low;
      next_b[2] = b_high;
    end
    if (centre_write) begin
      next_a[0] = centre_data;
      next_b[0] = centre_data;
    end
    if (start) begin
      next_a[2] = {2'b0, r0};
      next_b[2] = {2'b0, r0};
    end else if (constant_step[0]) begin
      next_a[2] = {2'b0, r0};
      next_b[2] = {2'b0, dr};
    end else if (constant_step[1]) begin
      next_b[2] = {2'b0, dr};
    end
  end

  // Q0 AND DQ0
  // rnd16(2 r0 b) = floor((r0 b + 2^6) / 2^7) = p0 2^10 + (p1 >> 7) + p1[6] with
  // r0 b = p0 2^17 + p1, and rnd16(2 dr b) = floor((dr b + 2^10) / 2^11). Every
  // distance is below 4,096 lambda, so Q stays below 2^40 and Q_BITS holds it
  // with its sign.
  localparam int Q_BITS = 41;

  logic signed [Q_BITS-1:0]  r0_term;
  logic [36:0]               base;                           // r0^2 + |c|^2, 2^-8
  logic signed [35:0]        dr_high;
  logic signed [Q_BITS-1:0]  q0, dq0;                        // 2^-16

  always_ff @(posedge clk) begin
    if (!slot_phase) b <= 35'(product[0] + product[1]);
    if (issued[5]) begin
      r0_term <= (Q_BITS'(product[0]) <<< 10) + Q_BITS'(product[1] >>> 7) + Q_BITS'(product[1][6]);
      base <= 37'(r0_squared) + 37'(centre_squared[slot_channel[5]]);
      dr_high <= product[2];
    end
    if (issued[6]) begin
      q0 <= Q_BITS'({base, 8'b0}) - r0_term;
      dq0 <= Q_BITS'(dq_step)
             - Q_BITS'(((54'(dr_high) <<< 17) + 54'(product[2]) + 54'sd1024) >>> 11);
    end
  end

  // RECEIVE WORDS
  // Written straight from the slot pipeline, because the delay generators
  // form every root from Q themselves.
  logic [2*Q_BITS-1:0]       words [WORDS];
  logic [3:0]                word_write, word_read;
  logic [4:0]                word_count;
  logic                      word_push;

  assign word_push = issued[7];
  assign word_take = word_valid && word_ready;
  assign word_valid = word_count != '0;
  assign word = {26'b0, words[word_read]};

  always_ff @(posedge clk)
    if (word_push) words[word_write] <= {dq0, q0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
    end else begin
      word_write <= word_write + 4'(word_push);
      word_read <= word_read + 4'(word_take);
      word_count <= word_count + 5'(word_push) - 5'(word_take);
    end
  end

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
    if (checks_on && word_push && word_count == 5'(WORDS))
      $error("walker_setup: receive word written into a full FIFO");
    if (checks_on && centre_write && (outstanding != '0 || issued != '0))
      $error("walker_setup: centres written while setups are in flight");
  end
`endif

endmodule
