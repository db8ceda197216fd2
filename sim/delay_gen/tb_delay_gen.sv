// Testbench of delay_gen against vectors written from the bit-exact model.
module tb_delay_gen;
  import slice_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  string   vector_dir;
  int      stall_percent;
  int      setup_file, tx_file, rx_file, steps_file;
  int      setup_total, tx_total, step_total;
  int      ddq_value, record_value, depths_value;

  logic [24:0]             ddq;
  logic [12:0]             record_length;
  logic [8:0]              depths;

  initial begin
    int params;
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    params = $fopen({vector_dir, "/params.txt"}, "r");
    if (params == 0) $fatal(1, "cannot open %s/params.txt", vector_dir);
    if ($fscanf(params, "%d %d %d %d %d %d", ddq_value, record_value, depths_value, setup_total,
                tx_total, step_total) != 6)
      $fatal(1, "params.txt: expected six numbers");
    $fclose(params);
    setup_file = $fopen({vector_dir, "/setup.hex"}, "r");
    tx_file = $fopen({vector_dir, "/tx.hex"}, "r");
    rx_file = $fopen({vector_dir, "/rx.hex"}, "r");
    steps_file = $fopen({vector_dir, "/steps.txt"}, "r");
    if (setup_file == 0 || tx_file == 0 || rx_file == 0 || steps_file == 0)
      $fatal(1, "cannot open the vector files in %s", vector_dir);
    ddq = 25'(ddq_value);
    record_length = 13'(record_value);
    depths = 9'(depths_value);
  end

  // STALLS
  logic [31:0] lfsr = 32'h1d872b41;
  always_ff @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  function automatic logic pass(input logic [6:0] bits);
    return int'(bits) >= (stall_percent * 128) / 100;
  endfunction

  // DUT
  logic        setup_valid, setup_ready, tx_valid, tx_ready, rx_valid, rx_ready, extra_slot;
  logic [107:0] setup_data;
  tx_quad_t    tx_quad;
  rx_quad_t    rx_quad;

  delay_gen dut (
    .clk, .rst_n, .ddq, .record_length, .depths,
    .setup_valid, .setup_ready, .setup_data,
    .tx_valid, .tx_ready, .tx_quad,
    .rx_valid, .rx_ready, .rx_quad, .extra_slot
  );

  // SETUP AND TRANSMIT STREAMS
  int setup_sent, tx_sent;
  logic tx_loaded;
  logic [107:0] setup_word;
  tx_quad_t tx_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
      setup_sent <= 0;
      tx_valid <= 1'b0;
      tx_loaded <= 1'b0;
      tx_sent <= 0;
    end else begin
      if ((!setup_valid || setup_ready) && setup_sent < setup_total) begin
        if ($fscanf(setup_file, "%h", setup_word) != 1) $fatal(1, "setup.hex ends early");
        setup_data <= setup_word;
        setup_valid <= 1'b1;
        setup_sent <= setup_sent + 1;
      end else if (setup_ready) begin
        setup_valid <= 1'b0;
      end

      if (tx_valid && tx_ready) tx_loaded <= 1'b0;
      if ((!tx_loaded || (tx_valid && tx_ready)) && tx_sent < tx_total) begin
        if ($fscanf(tx_file, "%h", tx_word) != 1) $fatal(1, "tx.hex ends early");
        tx_quad <= tx_word;
        tx_loaded <= 1'b1;
        tx_sent <= tx_sent + 1;
        tx_valid <= pass(lfsr[6:0]);
      end else begin
        tx_valid <= (tx_loaded && !(tx_valid && tx_ready)) && (tx_valid || pass(lfsr[6:0]));
      end
    end
  end

  // RECEIVE CHECK
  int       received, mismatches, idle_clocks;
  rx_quad_t expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      received <= 0;
      mismatches <= 0;
      idle_clocks <= 0;
    end else begin
      rx_ready <= pass(lfsr[13:7]);
      idle_clocks <= idle_clocks + 1;
      if (rx_valid && rx_ready) begin
        idle_clocks <= 0;
        if (received >= tx_total) $fatal(1, "quad %0d beyond the %0d expected", received, tx_total);
        if ($fscanf(rx_file, "%h", expected) != 1) $fatal(1, "rx.hex ends early");
        if (rx_quad !== expected) begin
          mismatches <= mismatches + 1;
          if (mismatches < 10)
            $display("MISMATCH quad %0d tag %h: got %h expected %h", received, expected.tag,
                     rx_quad, expected);
        end
        received <= received + 1;
      end
      if (idle_clocks > 20000) $fatal(1, "no quad for 20000 clocks after %0d of %0d", received,
                                      tx_total);
    end
  end

  // PAIR STEP CLOCKS
  // Clocks in which the walker is not held, from the first clock of a pair or
  // the clock after a B quad up to the next B quad, against twice the largest
  // slot count of the step in the model. Retry slots are counted on the side.
  int   step_clocks, steps_checked, step_mismatches, setup_waits, pairs_started;
  int   extra_clocks, extra_expected, expected_clocks, step_depth;
  logic after_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_clocks <= 0;
      steps_checked <= 0;
      step_mismatches <= 0;
      setup_waits <= 0;
      pairs_started <= 0;
      extra_clocks <= 0;
      extra_expected <= 0;
      step_depth <= 0;
      after_b <= 1'b0;
    end else if (!dut.hold) begin
      after_b <= dut.emit && dut.emit_context;
      extra_clocks <= extra_clocks + int'(extra_slot);
      if (dut.pair_start) begin
        pairs_started <= pairs_started + 1;
        if (!after_b && pairs_started > 0) setup_waits <= setup_waits + 1;
        step_depth <= 0;
      end
      if (dut.emit && dut.emit_context) begin
        if ($fscanf(steps_file, "%d", expected_clocks) != 1) $fatal(1, "steps.txt ends early");
        if (step_clocks + 1 != expected_clocks) begin
          step_mismatches <= step_mismatches + 1;
          if (step_mismatches < 10)
            $display("STEP %0d took %0d clocks, model %0d", steps_checked, step_clocks + 1,
                     expected_clocks);
        end
        if (step_depth >= 2) extra_expected <= extra_expected + expected_clocks - 2;
        step_depth <= step_depth + 1;
        steps_checked <= steps_checked + 1;
        step_clocks <= 0;
      end else begin
        step_clocks <= dut.pair_start ? 1 : step_clocks + 1;
      end
    end
  end

  // FOUR-STATE CHECK
  // Control outputs must be known from the first clock edge of reset on.
  always @(posedge clk)
    if ($time > 10 && (^{setup_ready, tx_ready, rx_valid, dut.hold}) === 1'bx)
      $fatal(1, "unknown control output at %0t: setup_ready %b tx_ready %b rx_valid %b hold %b", $time,
             setup_ready, tx_ready, rx_valid, dut.hold);

  // RESET AND END
  // +reset_at=N resets the unit after N quads, in mid-traffic, and the
  // streams start again from their first word in the clock after reset.
  int reset_at;

  initial begin
    repeat (4) @(posedge clk);
    if (setup_ready || tx_ready || rx_valid) $fatal(1, "a port is ready or valid in reset");
    @(negedge clk) rst_n = 1'b1;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (received == reset_at);
      @(negedge clk) rst_n = 1'b0;
      repeat (3) @(negedge clk);
      if (setup_ready || tx_ready || rx_valid) $fatal(1, "a port is ready or valid in reset");
      $rewind(setup_file);
      $rewind(tx_file);
      $rewind(rx_file);
      $rewind(steps_file);
      rst_n = 1'b1;
      $display("reset after %0d quads", reset_at);
    end
    wait (received == tx_total);
    repeat (200) @(posedge clk);
    if (rx_valid) $fatal(1, "a quad beyond the expected ones");
    $display("quads %0d compared, %0d mismatches", received, mismatches);
    $display("pair steps %0d checked, %0d off the slot rule", steps_checked, step_mismatches);
    $display("retry clocks %0d, model %0d", extra_clocks, extra_expected);
    $display("walker idle waiting for setup %0d times", setup_waits);
    if (mismatches != 0 || step_mismatches != 0 || steps_checked != step_total
        || extra_clocks != extra_expected)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
