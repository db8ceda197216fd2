// Pipelined non-restoring integer square root, one root per enabled clock, two result bits per stage.
module root_unit #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                enable,             // low freezes every register

  input  logic                in_valid,
  input  logic [35:0]         in_value,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,          // ten enabled clocks after in_valid
  output logic [17:0]         out_root,           // floor(sqrt(in_value))
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int ITERATIONS = 18;
  localparam int STAGES     = ITERATIONS / 2;
  localparam int REST_BITS  = ITERATIONS + 2;     // signed remainder, widest iteration

  // PIPELINE REGISTERS
  // Register 0 is the input. Register s holds the state after iteration 2s - 1.
  logic [STAGES:0]                 valid;
  logic [TAG_BITS-1:0]             tag          [STAGES+1];
  logic [35:0]                     value        [STAGES];
  logic [REST_BITS-1:0]            remainder    [1:STAGES-1];
  logic [17:0]                     root         [1:STAGES];
  logic [17:0]                     root_flipped [1:STAGES-1];  // root ^ subtract of iteration 2s

  // ITERATION RESULTS
  logic [REST_BITS-1:0]            remainder_next [ITERATIONS];
  logic [17:0]                     root_next      [ITERATIONS];

  // ITERATIONS
  // A non-negative remainder takes 4 root + 1 off, a negative one adds
  // 4 root + 3, so every iteration is a single adder with no compare and no
  // restore. The root bit is the sign of the new remainder. The remainder of
  // iteration j lies in [-2^(j+2), 2^(j+2)), so a j + 3 bit adder gives it
  // exactly, although 4 times the previous remainder can be wider.
  for (genvar j = 0; j < ITERATIONS; j++) begin : g_iteration
    localparam int WIDTH = j + 3;

    /* verilator lint_off UNUSEDSIGNAL */
    logic [REST_BITS-1:0] remainder_in;                  // sign unused after a register
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0]          root_in;
    logic [1:0]           bits;
    logic [WIDTH-1:0]     operand, sum;

    if (j == 0) begin : g_first
      assign remainder_in = '0;
      assign root_in      = '0;
    end else if (j % 2 == 0) begin : g_registered
      assign remainder_in = remainder[j/2];
      assign root_in      = root[j/2];
    end else begin : g_chained
      assign remainder_in = remainder_next[j-1];
      assign root_in      = root_next[j-1];
    end

    assign bits = value[j/2][35-2*j -: 2];

    // -(4 root + 1) is {~root, 2'b11} in two's complement. After a register
    // the flipped root was formed a clock earlier, so its adder has no LUT in
    // front.
    if (j % 2 == 0 && j > 0) begin : g_early
      assign operand = {(WIDTH-2)'(root_flipped[j/2]), 2'b11};
    end else begin : g_late
      logic subtract;
      assign subtract = !remainder_in[REST_BITS-1];
      assign operand  = {(WIDTH-2)'(root_in) ^ {(WIDTH-2){subtract}}, 2'b11};
    end

    assign sum = {remainder_in[WIDTH-3:0], bits} + operand;

    assign remainder_next[j] = REST_BITS'($signed(sum));
    assign root_next[j]      = 18'({root_in, !sum[WIDTH-1]});
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      valid <= '0;
    else if (enable) valid <= {valid[STAGES-1:0], in_valid};

  always_ff @(posedge clk)
    if (enable) begin
      tag[0]   <= in_tag;
      value[0] <= in_value;
      for (int s = 1; s <= STAGES; s++) begin
        tag[s]  <= tag[s-1];
        root[s] <= root_next[2*s-1];
      end
      for (int s = 1; s < STAGES; s++) begin
        value[s]        <= value[s-1];
        remainder[s]    <= remainder_next[2*s-1];
        root_flipped[s] <= root_next[2*s-1] ^ {18{!remainder_next[2*s-1][REST_BITS-1]}};
      end
    end

  assign out_valid = valid[STAGES];
  assign out_root  = root[STAGES];
  assign out_tag   = tag[STAGES];

endmodule
