// Pixel lane: interpolation, apodization, channel sum, gate and rounding of one line.
module pixel_lane
  import slice_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [4:0]                     lane_shift,      // 1 to 31, taken with each quad

  // GATHER SIDE
  input  logic [NUM_CHANNELS-1:0]        fetch_valid,
  input  lane_fetch_t [NUM_CHANNELS-1:0] fetch,
  output logic                           fetch_take,

  // ACCUMULATOR SIDE
  output logic                           pixel_valid,
  output lane_pixel_t                    pixel
);

  localparam int DIFF_BITS    = SAMPLE_BITS + 1;                   // x[k+1] - x[k]
  localparam int PAIR_BITS    = DIFF_BITS + 2;                     // (f mod 4) (x[k+1] - x[k])
  localparam int INTERP_BITS  = SAMPLE_BITS + FRAC_BITS;           // y
  localparam int PRODUCT_BITS = INTERP_BITS + WEIGHT_BITS - 1;     // P = y w
  localparam int SUM_BITS     = PRODUCT_BITS + 4;                  // sum of 16 products
  localparam int LANE_MAX     = (1 << (LANE_BITS - 1)) - 1;

  // |y| <= 2^17 and w <= 2^16, so P fits S34 and the sum of 16 fits S38.
  if (FRAC_BITS != 6) begin : fraction_width
    $error("pixel_lane: the interpolation adders are laid out for a 6-bit fraction");
  end

  typedef logic signed [SAMPLE_BITS-1:0]  sample_t;
  typedef logic signed [DIFF_BITS-1:0]    diff_t;
  typedef logic signed [PAIR_BITS-1:0]    pair_t;
  typedef logic signed [INTERP_BITS-1:0]  interp_t;
  typedef logic signed [PRODUCT_BITS-1:0] product_t;
  typedef logic        [WEIGHT_BITS-1:0]  weight_t;

  // Pixel controls, one entry per pipeline stage
  typedef struct packed {
    quad_tag_t             tag;
    logic                  gate;
    logic [4:0]            scale;        // lane shift less one
  } control_t;

  localparam int STAGES = 9;

  logic     [STAGES-1:0] valid;
  control_t [STAGES-1:0] control;

  // The pop goes back to all 16 gather units in the same clock, so it is
  // built from their valid flags alone.
  assign fetch_take = &fetch_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid <= '0;
    else        valid <= {valid[STAGES-2:0], fetch_take};

  always_ff @(posedge clk) begin
    if (fetch_take) begin
      control[0].tag   <= fetch[0].tag;
      control[0].gate  <= fetch[0].gate;
      control[0].scale <= lane_shift - 5'd1;
    end
    for (int s = 1; s < STAGES; s++)
      if (valid[s-1]) control[s] <= control[s-1];
  end

  // INPUT
  logic    [NUM_CHANNELS-1:0] in_active;
  logic    [FRAC_BITS-1:0]    in_frac   [NUM_CHANNELS];
  weight_t                    in_weight [NUM_CHANNELS];
  sample_t                    in_sample0[NUM_CHANNELS];
  sample_t                    in_sample1[NUM_CHANNELS];

  always_ff @(posedge clk)
    if (fetch_take)
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        in_active[c]  <= fetch[c].active;
        in_frac[c]    <= fetch[c].frac;
        in_weight[c]  <= fetch[c].weight;
        in_sample0[c] <= fetch[c].sample0;
        in_sample1[c] <= fetch[c].sample1;
      end

  // The interpolation and adder stages load in every clock. The valid and
  // control pipeline marks the stages that hold a pixel, and the term
  // registers need their reset input free for the fraction bits.

  // FRACTION TERMS
  // y = 64 x[k] + sum of 2^i (x[k+1] - x[k]) over the set fraction bits i.
  // Each term register is cleared by its fraction bit, which maps onto the
  // flop's synchronous reset instead of a gate per bit. An inactive channel
  // gets a zero weight, so its product is zero whatever its samples.
  diff_t   term   [NUM_CHANNELS][FRAC_BITS];
  sample_t base1  [NUM_CHANNELS];
  weight_t weight1[NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int i = 0; i < FRAC_BITS; i++)
        term[c][i] <= in_frac[c][i] ? DIFF_BITS'(in_sample1[c]) - DIFF_BITS'(in_sample0[c]) : '0;
      base1[c]   <= in_sample0[c];
      weight1[c] <= in_active[c] ? in_weight[c] : '0;
    end

  // TERM PAIRS
  pair_t   pair   [NUM_CHANNELS][FRAC_BITS/2];
  sample_t base2  [NUM_CHANNELS];
  weight_t weight2[NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int j = 0; j < FRAC_BITS / 2; j++)
        pair[c][j] <= PAIR_BITS'(term[c][2*j]) + (PAIR_BITS'(term[c][2*j+1]) <<< 1);
      base2[c]   <= base1[c];
      weight2[c] <= weight1[c];
    end

  // Every adder ends in a register. Two chained adders in one stage are
  // merged by synthesis into a LUT compressor that is larger than both.

  // INTERPOLATION
  // The upper half is kept to the 14 bits that reach y. It wraps, which is
  // exact because y fits.
  logic signed [PAIR_BITS+1:0]   lower  [NUM_CHANNELS];   // (f mod 16) d
  logic signed [INTERP_BITS-5:0] upper  [NUM_CHANNELS];   // (y - lower) / 16
  weight_t                       weight3[NUM_CHANNELS];
  interp_t                       interpolated[NUM_CHANNELS];
  weight_t                       weight4[NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      lower[c]        <= (PAIR_BITS + 2)'(pair[c][0]) + ((PAIR_BITS + 2)'(pair[c][1]) <<< 2);
      upper[c]        <= (INTERP_BITS - 4)'(pair[c][2]) + ((INTERP_BITS - 4)'(base2[c]) <<< 2);
      weight3[c]      <= weight2[c];
      interpolated[c] <= INTERP_BITS'(lower[c]) + (INTERP_BITS'(upper[c]) <<< 4);
      weight4[c]      <= weight3[c];
    end

  // APODIZATION
  product_t product[NUM_CHANNELS];

  always_comb
    for (int c = 0; c < NUM_CHANNELS; c++)
      product[c] = PRODUCT_BITS'(interpolated[c] * $signed({1'b0, weight4[c]}));

  // ADDER TREE
  logic signed [PRODUCT_BITS:0]   sum8[8];
  logic signed [PRODUCT_BITS+1:0] sum4[4];
  logic signed [PRODUCT_BITS+2:0] sum2[2];
  logic signed [SUM_BITS-1:0]     total;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      sum8[i] <= (PRODUCT_BITS + 1)'(product[2*i]) + (PRODUCT_BITS + 1)'(product[2*i+1]);
    for (int i = 0; i < 4; i++)
      sum4[i] <= (PRODUCT_BITS + 2)'(sum8[2*i]) + (PRODUCT_BITS + 2)'(sum8[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum2[i] <= (PRODUCT_BITS + 3)'(sum4[2*i]) + (PRODUCT_BITS + 3)'(sum4[2*i+1]);
    total <= SUM_BITS'(sum2[0]) + SUM_BITS'(sum2[1]);
  end

  // ROUNDING
  // With s = sh + 2, floor((x + 2^(s-1)) / 2^s) is floor(x / 2^s) plus bit
  // s - 1 of x. The shifter forms only the window of bits s - 1 to s + 13,
  // and every bit it drops above the window must equal the sign, or the
  // result saturates.
  localparam int SHIFTED_BITS = SUM_BITS - (FRAC_BITS - 4);

  logic [4:0]                     scale;
  logic                           sign;
  logic signed [SHIFTED_BITS-1:0] shifted[6] /* verilator split_var */;  // [k] after the shift by 2^k
  logic [5:0]                     beyond /* verilator split_var */;  // a dropped bit differs from the sign
  logic signed [LANE_BITS-1:0]    rounded;
  logic                           wrapped;        // the increment passed the maximum

  assign scale      = control[8].scale;
  assign sign       = total[SUM_BITS-1];
  assign shifted[5] = total[SUM_BITS-1:FRAC_BITS-4];
  assign beyond[5]  = 1'b0;

  for (genvar k = 4; k >= 0; k--) begin : shifter
    localparam int KEEP = LANE_BITS + (1 << k) - 1;    // bits that later shifts can still use
    logic signed [SHIFTED_BITS-1:0] moved;

    assign moved      = scale[k] ? shifted[k+1] >>> (1 << k) : shifted[k+1];
    assign shifted[k] = {{(SHIFTED_BITS - KEEP){sign}}, moved[KEEP-1:0]};
    assign beyond[k]  = beyond[k+1] || moved[SHIFTED_BITS-1:KEEP] != {(SHIFTED_BITS - KEEP){sign}};
  end

  assign rounded = shifted[0][LANE_BITS:1] + LANE_BITS'(shifted[0][0]);
  assign wrapped = !shifted[0][LANE_BITS] && rounded[LANE_BITS-1];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pixel_valid <= 1'b0;
    else        pixel_valid <= valid[8];

  always_ff @(posedge clk)
    if (valid[8]) begin
      pixel.tag <= control[8].tag;
      if (!control[8].gate)          pixel.value <= '0;
      else if (beyond[0] && sign)    pixel.value <= LANE_BITS'(-(LANE_MAX + 1));
      else if (beyond[0] || wrapped) pixel.value <= LANE_BITS'(LANE_MAX);
      else                           pixel.value <= rounded;
    end

`ifndef SYNTHESIS
  // CHECKS
  // The checks start once a reset has ended, because two-state simulation starts every
  // flop at random, reset synchronizers included.
  logic reset_seen;
  logic checks_on;

  initial reset_seen = 1'b0;
  always @(posedge clk or negedge rst_n)
    if (!rst_n) reset_seen <= 1'b1;
  assign checks_on = reset_seen && rst_n;

  // one quad across the channels
  always @(posedge clk)
    if (checks_on && fetch_take)
      for (int c = 1; c < NUM_CHANNELS; c++)
        if (fetch[c].tag != fetch[0].tag || fetch[c].gate != fetch[0].gate)
          $error("pixel_lane: channel %0d carries tag %h gate %0d, channel 0 tag %h gate %0d",
                 c, fetch[c].tag, fetch[c].gate, fetch[0].tag, fetch[0].gate);

  // weights above 1.0 overflow the S34 products
  always @(posedge clk)
    if (checks_on && fetch_take)
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (fetch[c].active && fetch[c].weight > WEIGHT_BITS'(1 << (WEIGHT_BITS - 1)))
          $error("pixel_lane: channel %0d weight %0d above 1.0", c, fetch[c].weight);
`endif

endmodule
