// Testbench of crossing_search on edge cases and random forms against a depth-by-depth reference.
module crossing_tb;

  localparam int LATENCY = 10;
  localparam int RANDOM_FORMS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               start_valid = 1'b0;
  logic signed [43:0] start = '0;
  logic               step_valid = 1'b0;
  logic signed [33:0] step = '0;
  logic [2:0]         step_line = '0;
  logic               result_valid;
  logic [2:0]         result_line;
  logic [10:0]        result;

  crossing_search dut (.*);

  // REFERENCE
  function automatic logic [10:0] reference(input longint first_value, input longint increment);
    bit     falling, pass;
    longint last;
    falling = increment < 0;
    last = 0;
    for (longint i = 0; i < 512; i++) begin
      pass = (first_value + i * increment < 0) != falling;
      if (pass) last = i;
    end
    pass = (first_value < 0) != falling;
    return {falling, pass, 9'(last)};
  endfunction

  // FORMS
  // Zeros on a depth and between depths, both signs of the step, a zero step
  // and the widest L0 and step.
  longint starts [$];
  longint steps [$];

  task automatic add(input longint first_value, input longint increment);
    starts.push_back(first_value);
    steps.push_back(increment);
  endtask

  initial begin
    longint increment, depth;
    add(0, 0);
    add(-1, 0);
    add(1, 0);
    add(0, 1);
    add(0, -1);
    add(-1, 1);
    add(1, -1);
    add(-511, 1);
    add(-512, 1);
    add(511, -1);
    add(512, -1);
    add(-(longint'(1) << 41), (longint'(1) << 33) - 1);
    add((longint'(1) << 41) - 1, -(longint'(1) << 33));
    add(-(longint'(1) << 41), -(longint'(1) << 33));
    add((longint'(1) << 41) - 1, (longint'(1) << 33) - 1);
    for (int n = 0; n < RANDOM_FORMS; n++) begin
      increment = longint'($urandom_range(1 << 19)) * (n % 3 == 0 ? 1 : 1 + $urandom_range(4095));
      if (n % 2 == 1) increment = -increment;
      depth = $urandom_range(600);
      case (n % 4)
        0: add(-depth * increment, increment);
        1: add(-depth * increment + 1, increment);
        2: add(-depth * increment - 1, increment);
        default: add({$urandom, $urandom} % (longint'(1) << 41)
                     * ($urandom_range(1) == 0 ? 1 : -1), increment);
      endcase
    end
  end

  // DRIVER AND CHECKER
  int     errors = 0;
  int     checked = 0;
  bit     corrupt;

  task automatic check(input int index);
    logic [10:0] expected;
    int clocks;
    start_valid = 1'b1;
    start = 44'(starts[index]);
    @(posedge clk);
    #1;
    start_valid = 1'b0;
    step_valid = 1'b1;
    step = 34'(steps[index]);
    step_line = 3'(index);
    clocks = 0;
    do begin
      @(posedge clk);
      #1;
      step_valid = 1'b0;
      clocks++;
    end while (!result_valid && clocks < 2 * LATENCY);
    expected = reference(starts[index], steps[index]);
    if (corrupt && index == 7) expected = expected ^ 11'd1;
    if (!result_valid || clocks != LATENCY) begin
      errors++;
      $display("ERROR form %0d: result %0d clocks after the step, expected %0d", index, clocks,
               LATENCY);
    end else if (result !== expected || result_line !== 3'(index)) begin
      errors++;
      if (errors < 10)
        $display("ERROR L0 %0d, step %0d: line %0d {%b, %b, %0d}, expected {%b, %b, %0d}",
                 starts[index], steps[index], result_line, result[10], result[9],
                 result[8:0], expected[10], expected[9], expected[8:0]);
    end
    checked++;
  endtask

  initial begin
    corrupt = $test$plusargs("corrupt");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int index = 0; index < starts.size(); index++) check(index);
    $display("%0d forms checked, %0d errors", checked, errors);
    if (errors != 0 || checked < RANDOM_FORMS) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
