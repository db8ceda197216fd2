// Testbench of root_unit on every square and its neighbours and on random values, with random freezes.
module root_tb;

  localparam int LATENCY = 10;
  localparam int RANDOM_VALUES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic        enable = 1'b0;
  logic        in_valid = 1'b0;
  logic [35:0] in_value = '0;
  logic [15:0] in_tag = '0;
  logic        out_valid;
  logic [17:0] out_root;
  logic [15:0] out_tag;

  root_unit #(.TAG_BITS(16)) dut (.*);

  // REFERENCE
  // The double root is within one of the integer root for 36-bit values and
  // is corrected by exact products.
  function automatic longint reference(input longint value);
    longint root;
    root = longint'($floor($sqrt(real'(value))));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  // STIMULUS QUEUE
  longint values [$];
  longint sent [$];
  int     errors = 0;
  int     checked = 0;
  longint enabled_clocks = 0;                     // clocks in which the registers moved
  longint issue_clock [$];                         // enabled_clocks when the value was taken
  bit     corrupt;

  initial begin
    longint square;
    corrupt = $test$plusargs("corrupt");
    values.push_back(0);
    values.push_back(1);
    values.push_back(2);
    values.push_back(3);
    values.push_back(4);
    values.push_back((longint'(1) << 36) - 1);
    values.push_back(longint'(1) << 35);
    values.push_back((longint'(1) << 34) - 1);
    for (longint root = 2; root < (longint'(1) << 18); root++) begin
      square = root * root;
      values.push_back(square - 1);
      values.push_back(square);
    end
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      square = longint'(1) << (2 * bit_index);
      values.push_back(square);
      values.push_back(square - 1);
    end
    values.push_back(longint'(262143) * 262143);
    values.push_back(longint'(262143) * 262143 - 1);
    for (int n = 0; n < RANDOM_VALUES; n++)
      values.push_back({$urandom, $urandom} & ((longint'(1) << (n % 36 + 1)) - 1));
  end

  // DRIVER
  // Values go in back to back with random gaps, tagged with their index. The
  // enable drops in one clock of four at random, and an offered value waits
  // until an enabled clock takes it.
  int next = 0;

  always @(posedge clk) begin
    longint value;
    if (enable) enabled_clocks <= enabled_clocks + 1;
    if (!in_valid || enable) begin
      if (in_valid) begin
        sent.push_back(values[next - 1]);
        issue_clock.push_back(enabled_clocks);
      end
      if (rst_n && next < values.size() && $urandom_range(3) != 0) begin
        value = values[next];
        in_valid <= 1'b1;
        in_value <= value[35:0];
        in_tag <= 16'(next);
        next <= next + 1;
      end else begin
        in_valid <= 1'b0;
      end
    end
    enable <= $urandom_range(3) != 0;
  end

  // CHECKER
  // A root is taken in an enabled clock, as the ring writes its FIFO.
  always @(posedge clk) begin
    if (out_valid && enable) begin
      longint value, expected, issued;
      if (sent.size() == 0) begin
        errors++;
        $display("ERROR a root came out with nothing sent");
      end else begin
        value = sent.pop_front();
        issued = issue_clock.pop_front();
        expected = reference(value);
        if (corrupt && value == (longint'(1) << 36) - 1) expected = expected - 1;
        if (enabled_clocks - issued != LATENCY) begin
          errors++;
          $display("ERROR root of %0d came %0d enabled clocks after the input, expected %0d",
                   value, enabled_clocks - issued, LATENCY);
        end
        if (longint'(out_root) != expected) begin
          errors++;
          if (errors < 10)
            $display("ERROR isqrt(%0d) = %0d, expected %0d", value, out_root, expected);
        end
        if (out_tag != 16'(checked)) begin
          errors++;
          if (errors < 10) $display("ERROR root %0d carries tag %0d", checked, out_tag);
        end
      end
      checked++;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    wait (checked == values.size() && values.size() > 0);
    repeat (2 * LATENCY + 4) @(posedge clk);
    if (out_valid) begin
      errors++;
      $display("ERROR a root came out with nothing sent");
    end
    $display("%0d roots checked, %0d errors", checked, errors);
    if (errors != 0 || checked < RANDOM_VALUES) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  // A value takes under two clocks on average with the gaps and freezes.
  initial begin
    wait (values.size() > 0);
    repeat (4 * values.size() + 1000) @(posedge clk);
    $fatal(1, "FAIL: time-out after %0d roots", checked);
  end

endmodule
