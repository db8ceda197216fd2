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
  localparam int INTERP_BITS  = SAMPLE_BITS + FRAC_BITS;           // y
  localparam int PRODUCT_BITS = INTERP_BITS + WEIGHT_BITS - 1;     // P = y w
  localparam int SUM_BITS     = PRODUCT_BITS + 4;                  // sum of 16 products
  localparam int LANE_MAX     = (1 << (LANE_BITS - 1)) - 1;

  // |y| <= 2^17 and w <= 2^16, so P fits S34 and the sum of 16 fits S38.

  typedef logic signed [SAMPLE_BITS-1:0]  sample_t;
  typedef logic signed [DIFF_BITS-1:0]    diff_t;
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

  // The datapath registers load in every clock. The valid and control
  // pipeline marks the stages that hold a pixel.

  // DIFFERENCE
  // An inactive channel gets a zero weight, so its product is zero whatever
  // its samples.
  diff_t                   difference[NUM_CHANNELS];
  logic    [FRAC_BITS-1:0] fraction1 [NUM_CHANNELS];
  sample_t                 base1     [NUM_CHANNELS];
  weight_t                 weight1   [NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      difference[c] <= DIFF_BITS'(in_sample1[c]) - DIFF_BITS'(in_sample0[c]);
      fraction1[c]  <= in_frac[c];
      base1[c]      <= in_sample0[c];
      weight1[c]    <= in_active[c] ? in_weight[c] : '0;
    end

  // FRACTION PRODUCT
  // Both operands and the product are registered, so the multiplier shares
  // no path with other logic. The product is kept to the width of y and
  // wraps, which is exact because y fits.
  interp_t slope  [NUM_CHANNELS];   // f (x[k+1] - x[k])
  sample_t base2  [NUM_CHANNELS];
  weight_t weight2[NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      slope[c]   <= INTERP_BITS'(difference[c] * $signed({1'b0, fraction1[c]}));
      base2[c]   <= base1[c];
      weight2[c] <= weight1[c];
    end

  // INTERPOLATION
  // The low bits of y are those of the product, so the add covers only the
  // sample bits.
  interp_t interpolated[NUM_CHANNELS];
  weight_t weight3     [NUM_CHANNELS];

  always_ff @(posedge clk)
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      interpolated[c] <= {base2[c] + slope[c][INTERP_BITS-1:FRAC_BITS], slope[c][FRAC_BITS-1:0]};
      weight3[c]      <= weight2[c];
    end

  // APODIZATION
  product_t product[NUM_CHANNELS];

  always_comb
    for (int c = 0; c < NUM_CHANNELS; c++)
      product[c] = PRODUCT_BITS'(interpolated[c] * $signed({1'b0, weight3[c]}));

  // ADDER TREE
  // Every adder ends in a register. Two chained adders in one stage are
  // merged by synthesis into a LUT compressor that is larger than both.
  // The extra register on total brings the sum to stage 8 of the control
  // pipeline. It sits here because the datapath is narrowest after the last
  // adder.
  logic signed [PRODUCT_BITS:0]   sum8[8];
  logic signed [PRODUCT_BITS+1:0] sum4[4];
  logic signed [PRODUCT_BITS+2:0] sum2[2];
  logic signed [SUM_BITS-1:0]     sum1;
  logic signed [SUM_BITS-1:0]     total;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++)
      sum8[i] <= (PRODUCT_BITS + 1)'(product[2*i]) + (PRODUCT_BITS + 1)'(product[2*i+1]);
    for (int i = 0; i < 4; i++)
      sum4[i] <= (PRODUCT_BITS + 2)'(sum8[2*i]) + (PRODUCT_BITS + 2)'(sum8[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum2[i] <= (PRODUCT_BITS + 3)'(sum4[2*i]) + (PRODUCT_BITS + 3)'(sum4[2*i+1]);
    sum1  <= SUM_BITS'(sum2[0]) + SUM_BITS'(sum2[1]);
    total <= sum1;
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
