// Testbench of delay_walker against walker vectors written from the bit-exact model.
module tb_delay_walker;
  import slice_pkg::*;

  parameter int WINDOW = 2;

  localparam int D_BITS = 18;
  localparam int Q_BITS = 36;
  localparam int WORD_BITS = 2 * D_BITS + 2 * Q_BITS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  string vector_dir;
  int    hold_percent, gap_percent;
  int    window_value, pairs_total, depths_value, quads_total, steps_total, ddq_value;
  int    loads_file, quads_file, slots_file;

  initial begin
    int params;
    if (!$value$plusargs("vectors=%s", vector_dir)) $fatal(1, "no +vectors=DIR");
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    params = $fopen({vector_dir, "/params.txt"}, "r");
    if (params == 0) $fatal(1, "cannot open %s/params.txt", vector_dir);
    if ($fscanf(params, "%d %d %d %d %d %d", window_value, pairs_total, depths_value, quads_total,
                steps_total, ddq_value) != 6)
      $fatal(1, "params.txt: expected six numbers");
    $fclose(params);
    if (window_value != WINDOW)
      $fatal(1, "vectors for a window of %0d, walker built with %0d", window_value, WINDOW);
    loads_file = $fopen({vector_dir, "/loads.hex"}, "r");
    quads_file = $fopen({vector_dir, "/quads.hex"}, "r");
    slots_file = $fopen({vector_dir, "/slots.txt"}, "r");
    if (loads_file == 0 || quads_file == 0 || slots_file == 0)
      $fatal(1, "cannot open the vector files in %s", vector_dir);
  end

  logic [31:0] lfsr = 32'h6a09e667;
  always_ff @(posedge clk) lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

  function automatic logic chance(input logic [6:0] bits, input int percent);
    return int'(bits) < (percent * 128) / 100;
  endfunction

  // DUT
  logic                             hold, pair_ready, pair_taken, pair_start;
  logic                             emit, emit_context, extra_slot;
  logic [2:0]                       load_index;
  logic [NUM_LANES-1:0][D_BITS-1:0] emit_d;
  logic [WORD_BITS-1:0]             store [8];
  logic [D_BITS-1:0]                load_d0, load_d1;
  logic [Q_BITS-1:0]                load_q0, load_dq0;

  assign {load_d1, load_d0, load_dq0, load_q0} = store[load_index];

  delay_walker #(.WINDOW(WINDOW)) dut (
    .clk, .rst_n, .hold, .depths(9'(depths_value)), .ddq(25'(ddq_value)),
    .pair_ready, .pair_taken, .load_index,
    .load_d0, .load_d1, .load_q0, .load_dq0,
    .pair_start, .emit, .emit_context, .emit_d, .extra_slot
  );

  // Holds stand for the full flags around the walker, and the second term
  // for a quad position without a transmit quad.
  assign hold = chance(lfsr[6:0], hold_percent) || (emit && chance(lfsr[13:7], hold_percent));

  // NEXT PAIR
  // The store is overwritten with noise in the clock after the last read, so
  // a late read of a pair's word shows up as a wrong distance.
  int pairs_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      pairs_loaded <= 0;
    end else if (pair_taken) begin
      pair_ready <= 1'b0;
      for (int n = 0; n < 8; n++) store[n] <= WORD_BITS'({4{lfsr ^ 32'(n)}});
    end else if (!pair_ready && pairs_loaded < pairs_total && !chance(lfsr[20:14], gap_percent)) begin
      for (int n = 0; n < 8; n++) begin
        logic [WORD_BITS-1:0] word;
        if ($fscanf(loads_file, "%h", word) != 1) $fatal(1, "loads.hex ends early");
        store[n] <= word;
      end
      pair_ready <= 1'b1;
      pairs_loaded <= pairs_loaded + 1;
    end
  end

  // SLOT RULE
  // Every clock that is not held is placed in its pair step. A step of s
  // slots emits A in its clock 2 s - 2 and B in clock 2 s - 1. From depth 2
  // on, the clocks before the emitting slot are marked as retry slots.
  int   received, mismatches, steps_checked, slot_errors, control_errors;
  int   step_clock, step_slots, depth;
  logic in_pair, ready_at_end;
  logic [NUM_LANES-1:0][D_BITS-1:0] expected;

  task automatic control_error(input string what);
    control_errors++;
    if (control_errors <= 10) $display("CONTROL %s at %0t, pair step %0d", what, $time, steps_checked);
  endtask

  task automatic next_step();
    if ($fscanf(slots_file, "%d", step_slots) != 1) $fatal(1, "slots.txt ends early");
    step_clock = 0;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      received = 0;
      mismatches = 0;
      steps_checked = 0;
      slot_errors = 0;
      control_errors = 0;
      in_pair = 1'b0;
      ready_at_end = 1'b0;
    end else if (hold) begin
      if (pair_taken || pair_start || extra_slot) control_error("control output in a held clock");
    end else begin
      if (!in_pair) begin
        if (ready_at_end && !pair_start) control_error("no pair start after a ready pair");
        ready_at_end = 1'b0;
        if (emit || pair_taken || extra_slot) control_error("output outside a pair");
        if (pair_start) begin
          if (!pair_ready) control_error("pair start without a ready pair");
          in_pair = 1'b1;
          depth = 0;
          next_step();
        end
      end

      if (in_pair) begin
        logic emit_expected, context_expected;
        emit_expected = step_clock >= 2 * step_slots - 2;
        context_expected = step_clock == 2 * step_slots - 1;
        if (pair_start !== (depth == 0 && step_clock == 0)) control_error("pair_start");
        if (pair_taken !== (depth == 0 && step_clock == 7)) control_error("pair_taken");
        if (extra_slot !== (depth >= 2 && !emit_expected)) control_error("extra_slot");
        if (emit !== emit_expected || (emit && emit_context !== context_expected)) begin
          slot_errors++;
          if (slot_errors <= 10)
            $display("SLOT depth %0d clock %0d of a %0d-slot step: emit %b context %b", depth,
                     step_clock, step_slots, emit, emit_context);
        end

        if (emit_expected) begin
          if ($fscanf(quads_file, "%h", expected) != 1) $fatal(1, "quads.hex ends early");
          if (emit_d !== expected) begin
            mismatches++;
            if (mismatches <= 10)
              $display("MISMATCH quad %0d depth %0d context %0d: got %h expected %h", received,
                       depth, context_expected, emit_d, expected);
          end
          received++;
        end

        if (context_expected) begin
          steps_checked++;
          depth++;
          if (depth == depths_value) begin
            in_pair = 1'b0;
            ready_at_end = pair_ready;
          end else begin
            next_step();
          end
        end else begin
          step_clock++;
        end
      end
    end
  end

  // FOUR-STATE CHECK
  always @(posedge clk)
    if ($time > 10 && (^{pair_taken, pair_start, emit, extra_slot}) === 1'bx)
      $fatal(1, "unknown control output at %0t", $time);

  // RUN AND END
  initial begin
    repeat (4) @(posedge clk);
    if (pair_taken || pair_start || emit || extra_slot) $fatal(1, "an output is asserted in reset");
    @(negedge clk) rst_n = 1'b1;
    fork
      wait (received == quads_total);
      begin
        repeat (100 * quads_total + 10000) @(posedge clk);
        $fatal(1, "time-out after %0d of %0d quads", received, quads_total);
      end
    join_any
    disable fork;
    repeat (100) @(posedge clk);
    $display("window %0d: quads %0d compared, %0d mismatches", WINDOW, received, mismatches);
    $display("pair steps %0d checked, %0d off the slot rule, %0d control errors", steps_checked,
             slot_errors, control_errors);
    if (mismatches != 0 || slot_errors != 0 || control_errors != 0 || steps_checked != steps_total
        || in_pair)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
