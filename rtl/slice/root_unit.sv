// Pipelined integer square root, one root per clock, two result bits per stage.
module root_unit #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [35:0]         in_value,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,          // ten clocks after in_valid
  output logic [17:0]         out_root,           // floor(sqrt(in_value))
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int STAGES = 9;

  // INPUT REGISTER
  logic [STAGES:0]                 valid;
  logic [STAGES:0][TAG_BITS-1:0]   tag;
  logic [35:0]                     value;

  always_ff @(posedge clk) begin
    if (!rst_n) valid[0] <= 1'b0;
    else        valid[0] <= in_valid;
    tag[0] <= in_tag;
    value <= in_value;
  end

  // ITERATIONS
  // Iteration j brings down bits 35 - 2j and 34 - 2j and decides root bit
  // 17 - j. Before it the root has j bits and the remainder at most j + 1,
  // so every compare is short. A register follows every odd iteration.
  for (genvar j = 0; j < 18; j++) begin : g_iteration
    logic [35-2*j:0] rest_in;                // value bits not yet brought down
    logic [j+2:0]    trial_value;            // remainder and two new bits
    logic [j+2:0]    trial_root;             // 4 root + 1
    logic [j:0]      root_next;
    logic            take;

    if (j == 0) begin : g_first
      assign rest_in = value;
      assign trial_value = {1'b0, rest_in[35:34]};
      assign trial_root = 3'b001;
      assign root_next = take;
    end else if (j % 2 == 0) begin : g_after_register
      assign rest_in = g_iteration[j-1].g_register.g_carry.rest_q;
      assign trial_value = {g_iteration[j-1].g_register.g_carry.remainder_q, rest_in[35-2*j -: 2]};
      assign trial_root = {1'b0, g_iteration[j-1].g_register.root_q, 2'b01};
      assign root_next = {g_iteration[j-1].g_register.root_q, take};
    end else begin : g_direct
      assign rest_in = g_iteration[j-1].g_carry.rest_next;
      assign trial_value = {g_iteration[j-1].g_carry.remainder_next, rest_in[35-2*j -: 2]};
      assign trial_root = {1'b0, g_iteration[j-1].root_next, 2'b01};
      assign root_next = {g_iteration[j-1].root_next, take};
    end

    assign take = trial_value >= trial_root;

    if (j < 17) begin : g_carry
      logic [j+1:0]    remainder_next;
      logic [33-2*j:0] rest_next;

      assign remainder_next = take ? (j+2)'(trial_value - trial_root) : trial_value[j+1:0];
      assign rest_next = rest_in[33-2*j:0];
    end

    if (j % 2 == 1) begin : g_register
      logic [j:0]      root_q;

      always_ff @(posedge clk) begin
        if (!rst_n) valid[(j+1)/2] <= 1'b0;
        else        valid[(j+1)/2] <= valid[(j-1)/2];
        tag[(j+1)/2] <= tag[(j-1)/2];
        root_q <= root_next;
      end

      if (j < 17) begin : g_carry
        logic [j+1:0]    remainder_q;
        logic [33-2*j:0] rest_q;

        always_ff @(posedge clk) begin
          remainder_q <= g_iteration[j].g_carry.remainder_next;
          rest_q <= g_iteration[j].g_carry.rest_next;
        end
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_root = g_iteration[17].g_register.root_q;
  assign out_tag = tag[STAGES];

endmodule
