// Testbench of delay_gen against vectors written from the bit-exact model.
`timescale 1ns/1ps
module tb_delay_gen;
  import slice_pkg::*;

  localparam real CORE_HALF_PERIOD = 10.0;            // 50 MHz

  // CLOCKS AND RESETS
  // +ratio is the walker clock over the core clock, +phase the delay of the
  // walker clock's first edge in ns.
  real        ratio, phase;
  logic       clk = 1'b0;
  logic       clk_walker = 1'b0;
  logic       rst_n = 1'b0;
  logic       rst_walker_n;
  logic [1:0] walker_release;
  longint     clock_count = 0;

  always #(CORE_HALF_PERIOD) clk = ~clk;
  always @(posedge clk) clock_count <= clock_count + 1;

  initial begin
    if (!$value$plusargs("ratio=%f", ratio)) ratio = 2.0;
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    if (ratio < 1.0 || ratio > 4.0) $fatal(1, "+ratio=%f outside 1 to 4", ratio);
    #(phase);
    forever #(CORE_HALF_PERIOD / ratio) clk_walker = ~clk_walker;
  end

  // walker reset release
  always_ff @(posedge clk_walker or negedge rst_n)
    if (!rst_n) walker_release <= '0;
    else        walker_release <= {walker_release[0], 1'b1};

  assign rst_walker_n = walker_release[1];

  // VECTORS
  string   vector_dir;
  int      stall_percent, tx_stall_percent;
  bit      rate_check, dry_check, tx_dry_check;
  int      setup_file, tx_file, rx_file;
  int      setup_total, tx_total, pairs_total;
  int      ddq_value, record_value, depths_value;

  logic [24:0]             ddq;
  logic [12:0]             record_length;
  logic [8:0]              depths;

  task automatic open_vectors(input string dir);
    int params;
    params = $fopen({dir, "/params.txt"}, "r");
    if (params == 0) $fatal(1, "cannot open %s/params.txt", dir);
    if ($fscanf(params, "%d %d %d %d %d %d", ddq_value, record_value, depths_value, setup_total,
                tx_total, pairs_total) != 6)
      $fatal(1, "params.txt: expected six numbers");
    $fclose(params);
    if (tx_total != 2 * depths_value * pairs_total || setup_total != 16 * pairs_total)
      $fatal(1, "params.txt: %0d quads and %0d setup words do not make %0d pairs of %0d depths",
             tx_total, setup_total, pairs_total, depths_value);
    setup_file = $fopen({dir, "/setup.hex"}, "r");
    tx_file = $fopen({dir, "/tx.hex"}, "r");
    rx_file = $fopen({dir, "/rx.hex"}, "r");
    if (setup_file == 0 || tx_file == 0 || rx_file == 0)
      $fatal(1, "cannot open the vector files in %s", dir);
    ddq = 25'(ddq_value);
    record_length = 13'(record_value);
    depths = 9'(depths_value);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("tx_stall=%d", tx_stall_percent)) tx_stall_percent = stall_percent;
    rate_check = $test$plusargs("rate");
    dry_check = $test$plusargs("dry");
    tx_dry_check = $test$plusargs("tx_dry");
    open_vectors(vector_dir);
  end

  // STALLS
  // +stall holds the receive side, and the transmit stream too unless
  // +tx_stall gives it its own share.
  logic [31:0] lfsr = 32'h1d872b41;
  always_ff @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
  function automatic logic pass(input logic [6:0] bits, input int percent);
    return int'(bits) >= (percent * 128) / 100;
  endfunction

  // DUT
  logic        setup_valid, setup_ready, tx_valid, tx_ready, rx_valid, rx_ready, walker_empty;
  logic [107:0] setup_data;
  tx_quad_t    tx_quad;
  rx_quad_t    rx_quad;

  delay_gen dut (
    .clk, .rst_n, .clk_walker, .rst_walker_n, .ddq, .record_length, .depths,
    .setup_valid, .setup_ready, .setup_data,
    .tx_valid, .tx_ready, .tx_quad,
    .rx_valid, .rx_ready, .rx_quad, .walker_empty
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
        tx_valid <= pass(lfsr[6:0], tx_stall_percent);
      end else begin
        tx_valid <= (tx_loaded && !(tx_valid && tx_ready)) && (tx_valid || pass(lfsr[6:0], tx_stall_percent));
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
      rx_ready <= pass(lfsr[13:7], stall_percent);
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

  // PAIR TIMING
  // A pair runs from its pair_start to its last quad, and its first quad is
  // offered two clocks after pair_start at the earliest, when the apodization
  // weight is ready. After that a clock without a quad must show
  // walker_empty. With +rate every pair takes exactly 2 depths + 2 clocks and
  // the next pair starts in the clock after, which holds for a walker clock of
  // at least twice the core clock and no stalls. With +dry the unit must run
  // out of quads inside a pair at least once, and with +tx_dry a root quad
  // must wait for its transmit quad at least once.
  int     pairs_started, pairs_done, pair_quads, since_start;
  int     empty_clocks, pair_clocks, control_errors, rate_errors, tx_dry_clocks;
  longint pair_begin, pair_end;
  logic   in_pair;

  task automatic control_error(input string what);
    control_errors++;
    if (control_errors <= 10) $display("CONTROL %s at clock %0d, pair %0d", what, clock_count,
                                       pairs_started);
  endtask

  task automatic rate_error(input string what);
    rate_errors++;
    if (rate_errors <= 10) $display("RATE %s at clock %0d, pair %0d", what, clock_count,
                                    pairs_started);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      pairs_started = 0;
      pairs_done = 0;
      pair_quads = 0;
      since_start = 0;
      empty_clocks = 0;
      tx_dry_clocks = 0;
      pair_clocks = 0;
      control_errors = 0;
      rate_errors = 0;
      pair_end = -1;
      in_pair = 1'b0;
    end else begin
      if (walker_empty && dut.emit) control_error("walker_empty while a quad is offered");
      if (walker_empty && pairs_done == pairs_total) control_error("walker_empty after the last pair");
      if (rate_check && walker_empty && pairs_started > 0) rate_error("walker_empty");

      if (dut.pair_start) begin
        if (in_pair) control_error("pair_start before the last quad of the pair");
        if (pairs_started == pairs_total) control_error("pair_start beyond the last pair");
        if (rate_check && pairs_started > 0 && clock_count != pair_end + 1)
          rate_error($sformatf("pair_start %0d clocks after the last quad", clock_count - pair_end));
        in_pair = 1'b1;
        pairs_started++;
        pair_quads = 0;
        since_start = 0;
        pair_begin = clock_count;
      end else if (in_pair) begin
        since_start++;
      end

      if (dut.emit && !rx_valid) tx_dry_clocks++;
      if (dut.emit) begin
        if (!in_pair) control_error("quad offered outside a pair");
        else if (since_start < 2) control_error("quad offered less than two clocks after pair_start");
      end
      if (in_pair) pair_clocks++;
      if (in_pair && since_start >= 2 && !dut.emit) begin
        empty_clocks++;
        if (!walker_empty) control_error("no quad offered with walker_empty low");
        if (rate_check) rate_error("no quad offered");
      end

      if (in_pair && dut.emit && !dut.hold) begin
        if (dut.emit_context !== pair_quads[0]) control_error("context out of order");
        pair_quads++;
        if (pair_quads == 2 * depths_value) begin
          if (rate_check && clock_count - pair_begin + 1 != 2 * depths_value + 2)
            rate_error($sformatf("pair took %0d clocks", clock_count - pair_begin + 1));
          in_pair = 1'b0;
          pairs_done++;
          pair_end = clock_count;
        end
      end
    end
  end

  // FOUR-STATE CHECK
  // Control outputs must be known from the second core clock edge of reset on.
  always @(posedge clk)
    if (clock_count > 1
        && (^{setup_ready, tx_ready, rx_valid, walker_empty, dut.hold, dut.pair_start}) === 1'bx)
      $fatal(1, "unknown control output at clock %0d: setup_ready %b tx_ready %b rx_valid %b %s",
             clock_count, setup_ready, tx_ready, rx_valid,
             $sformatf("walker_empty %b hold %b pair_start %b", walker_empty, dut.hold,
                       dut.pair_start));

  // RESET AND END
  // +reset_at=N resets the core, and through its synchronizer the walker
  // side, after N quads, and the streams start again from their first word
  // in the clock after reset. With +after_reset=DIR they start on the
  // vectors of DIR, with its own emission constants.
  int    reset_at;
  string after_reset;

  task automatic check_reset_outputs();
    if (setup_ready || tx_ready || rx_valid || walker_empty)
      $fatal(1, "an output is asserted in reset: setup_ready %b tx_ready %b rx_valid %b walker_empty %b",
             setup_ready, tx_ready, rx_valid, walker_empty);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    check_reset_outputs();
    @(negedge clk) rst_n = 1'b1;
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (received == reset_at);
      @(negedge clk) rst_n = 1'b0;
      repeat (3) @(negedge clk);
      check_reset_outputs();
      if (rst_walker_n) $fatal(1, "walker side out of reset during a core reset");
      if ($value$plusargs("after_reset=%s", after_reset)) begin
        $fclose(setup_file);
        $fclose(tx_file);
        $fclose(rx_file);
        open_vectors(after_reset);
      end else begin
        $rewind(setup_file);
        $rewind(tx_file);
        $rewind(rx_file);
      end
      rst_n = 1'b1;
      $display("reset after %0d quads", reset_at);
    end
    wait (received == tx_total);
    repeat (200) @(posedge clk);
    if (rx_valid) $fatal(1, "a quad beyond the expected ones");
    $display("walker clock %0.3f times the core clock", ratio);
    $display("quads %0d compared, %0d mismatches", received, mismatches);
    $display("pairs %0d checked, %0d control errors, %0d off the rate", pairs_done, control_errors,
             rate_errors);
    $display("walker_empty in %0d of %0d pair clocks", empty_clocks, pair_clocks);
    $display("root quad without a transmit quad in %0d clocks", tx_dry_clocks);
    if (dry_check && empty_clocks == 0) $display("EMPTY walker_empty never seen inside a pair");
    if (tx_dry_check && tx_dry_clocks == 0) $display("TXDRY no root quad waited for a transmit quad");
    if (mismatches != 0 || control_errors != 0 || rate_errors != 0 || pairs_done != pairs_total
        || in_pair || (dry_check && empty_clocks == 0) || (tx_dry_check && tx_dry_clocks == 0))
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
