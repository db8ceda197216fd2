`timescale 1ps / 1ps

module tb_cdc_fifo;

  parameter bit READ_LEADS = 1'b1;
  parameter int ROUNDS     = 600;

  localparam int DEPTH_LOG2 = 9;
  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int WIDTH      = 48;

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // CLOCKS
  // Both periods wander between 3 ns and 30 ns at different speeds, so the
  // ratio sweeps from one tenth to ten.
  int   write_half = 5000;
  int   read_half  = 9000;
  int   write_step = 170;
  int   read_step  = -230;
  bit   drift      = 1'b1;
  logic wr_clk     = 1'b0;
  logic rd_clk     = 1'b0;

  bit   write_clock_run = 1'b1;
  bit   read_clock_run  = 1'b1;

  always begin
    #(write_half);
    if (write_clock_run) wr_clk = !wr_clk;
  end

  always begin
    #(read_half);
    if (read_clock_run) rd_clk = !rd_clk;
  end

  always begin
    #200000;
    if (drift) begin
      write_half += write_step;
      read_half  += read_step;
      if (write_half > 15000 || write_half < 1500) begin
        write_step = -write_step;
        write_half += 2 * write_step;
      end
      if (read_half > 15000 || read_half < 1500) begin
        read_step = -read_step;
        read_half += 2 * read_step;
      end
    end
  end

  // RESETS
  logic write_reset_n = 1'b0;                      // asynchronous, from the testbench
  logic read_reset_n  = 1'b0;
  logic wr_rst_n, rd_rst_n;

  reset_sync write_reset_sync (.clk(wr_clk), .rst_in_n(write_reset_n), .rst_out_n(wr_rst_n));
  reset_sync read_reset_sync  (.clk(rd_clk), .rst_in_n(read_reset_n),  .rst_out_n(rd_rst_n));

  // DEVICE UNDER TEST
  logic             wr_en = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full, wr_active;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty, rd_active;
  logic             flush = 1'b0;

  cdc_fifo #(
    .WIDTH      (WIDTH),
    .DEPTH_LOG2 (DEPTH_LOG2),
    .READ_LEADS (READ_LEADS)
  ) dut (.*);

  wire leader_clk = READ_LEADS ? rd_clk : wr_clk;

  // WORDS
  function automatic logic [WIDTH-1:0] make_word(int unsigned number);
    return {number, number[15:0] ^ 16'hA5C3};
  endfunction

  // WRITER
  int unsigned next_sequence  = 1;
  int unsigned last_written   = 0;
  int          write_interval = 0;                 // counts falls of wr_active
  int          write_percent  = 50;
  bit          write_eager    = 1'b0;
  bit          write_stop     = 1'b0;
  int unsigned write_limit    = '1;               // last number to write
  int          written_interval [int unsigned];
  logic        wr_active_last = 1'b0;
  logic        wr_rst_n_last  = 1'b0;
  int          first_write_refused  = 0;           // first cycle after the domain reset
  int          first_write_accepted = 0;           // first cycle the port is active

  always @(posedge wr_clk) begin
    if (!wr_rst_n && !wr_full) begin
      fail("write port accepts during its reset");
    end
    if (wr_en && !wr_full) begin
      written_interval[next_sequence] = write_interval;
      last_written = next_sequence;
      next_sequence++;
      if (!wr_active_last) first_write_accepted++;
    end
    if (wr_en && wr_rst_n && !wr_rst_n_last) begin
      if (wr_full) first_write_refused++;
      else begin
        fail("write accepted in the first cycle after reset, before the flush");
      end
    end
    if (wr_active_last && !wr_active) write_interval++;
    wr_active_last = wr_active;
    wr_rst_n_last  = wr_rst_n;
    wr_en   <= !write_stop && next_sequence <= write_limit &&
               (write_eager || $urandom_range(99) < write_percent);
    wr_data <= make_word(next_sequence);
  end

  // READER
  int unsigned last_read     = 0;
  int          doomed_limit  = -1;                 // intervals that a flush has removed
  int          read_percent  = 50;
  bit          read_eager    = 1'b0;
  bit          read_stop     = 1'b0;
  int          words_read    = 0;
  int          words_flushed = 0;
  logic        rd_active_last = 1'b0;
  logic        rd_rst_n_last  = 1'b0;
  int          first_read_refused  = 0;
  int          first_read_accepted = 0;           // first word offered after a flush
  bit          read_since_active   = 1'b0;

  task automatic check_word(logic [WIDTH-1:0] word);
    int unsigned number = word[WIDTH-1:16];
    if (word[15:0] != (number[15:0] ^ 16'hA5C3) || !written_interval.exists(number)) begin
      fail($sformatf("read a word that was never written: %h", word));
    end else if (number <= last_read) begin
      fail($sformatf("word %0d read again or out of order after %0d", number, last_read));
    end else begin
      if (written_interval[number] <= doomed_limit) begin
        fail($sformatf("stale word %0d of interval %0d read after its flush", number,
               written_interval[number]));
      end
      for (int unsigned skipped = last_read + 1; skipped < number; skipped++) begin
        if (written_interval[skipped] >= written_interval[number]) begin
          fail($sformatf("word %0d lost without a flush", skipped));
        end
        words_flushed++;
      end
      last_read = number;
      words_read++;
    end
  endtask

  always @(posedge rd_clk) begin
    if (!rd_rst_n && !rd_empty) begin
      fail("read port offers a word during its reset");
    end
    if (rd_active && !rd_active_last) doomed_limit = write_interval - 1;
    if (rd_active && !rd_active_last) read_since_active = 1'b0;
    if (rd_en && !rd_empty) begin
      check_word(rd_data);
      if (!read_since_active && read_eager) first_read_accepted++;
      read_since_active = 1'b1;
    end
    if (rd_en && rd_rst_n && !rd_rst_n_last) begin
      if (rd_empty) first_read_refused++;
      else begin
        fail("word offered in the first cycle after reset, before the flush");
      end
    end
    rd_active_last = rd_active;
    rd_rst_n_last  = rd_rst_n;
    rd_en <= !read_stop && (read_eager || $urandom_range(99) < read_percent);
  end

  // FLUSH INPUT
  // The leading port closes in the clock after flush, whatever the handshake is doing.
  logic flush_last = 1'b0;

  always @(posedge leader_clk) begin
    if (flush_last && (READ_LEADS ? rd_active : wr_active)) begin
      fail("leading port open in the clock after flush");
    end
    flush_last = flush;
  end

  // SCENARIO STEPS
  task automatic wait_active(int cycles);
    int stable = 0;
    while (stable < cycles) begin
      @(posedge rd_clk);
      stable = (wr_active && rd_active) ? stable + 1 : 0;
    end
  endtask

  task automatic pulse_reset(bit write_side, int length);
    if (write_side) write_reset_n = 1'b0;
    else            read_reset_n  = 1'b0;
    #(length);
    if (write_side) write_reset_n = 1'b1;
    else            read_reset_n  = 1'b1;
  endtask

  // Flush changes at falling edges. Driven at a rising edge, it would race the
  // FIFO's own copy of the leading clock, which is a different net.
  task automatic request_flush();
    @(negedge leader_clk);
    flush = 1'b1;
    @(negedge leader_clk);
    flush = 1'b0;
  endtask

  task automatic settle();
    int unsigned target;
    write_stop = 1'b1;
    read_stop  = 1'b0;
    read_eager = 1'b1;
    wait_active(8);
    target = last_written;
    repeat (4000) begin
      @(posedge rd_clk);
      if (last_read == target && rd_empty) break;
    end
  endtask

  // Every word of the running interval must have arrived.
  task automatic check_drained(string where);
    for (int unsigned number = last_read + 1; number <= last_written; number++)
      if (written_interval[number] == write_interval) begin
        fail($sformatf("%s: word %0d of the running interval never arrived", where, number));
        break;
      end
  endtask

  int seed = 1;
  int kind_count [5];
  int clock_stops = 0;
  int round_kind;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #100000;
    write_reset_n = 1'b1;
    #7000;
    read_reset_n  = 1'b1;
    wait_active(4);

    // RANDOM ROUNDS
    for (int round = 0; round < ROUNDS; round++) begin
      write_percent = $urandom_range(100, 5);
      read_percent  = $urandom_range(100, 5);
      write_stop    = 1'b0;
      read_stop     = 1'b0;
      #($urandom_range(12_000_000, 300_000));

      write_eager = 1'b1;
      read_eager  = 1'b1;
      round_kind  = $urandom_range(4);
      kind_count[round_kind]++;
      #($urandom_range(9999));
      case (round_kind)
        0: pulse_reset(1'b1, $urandom_range(800_000, 500));
        1: pulse_reset(1'b0, $urandom_range(800_000, 500));
        2: begin
             request_flush();
             // a second flush may land while the first one runs
             if ($urandom_range(1) == 1) begin
               #($urandom_range(60_000));
               request_flush();
             end
           end
        3: fork
             pulse_reset(1'b1, $urandom_range(800_000, 500));
             begin
               #($urandom_range(300_000));
               pulse_reset(1'b0, $urandom_range(800_000, 500));
             end
           join
        default: begin
          // a second reset lands while the first flush runs
          pulse_reset(READ_LEADS, $urandom_range(20_000, 500));
          #($urandom_range(60_000));
          pulse_reset(!READ_LEADS, $urandom_range(20_000, 500));
        end
      endcase
      wait_active(30);
      write_eager = 1'b0;
      read_eager  = 1'b0;
    end

    settle();
    check_drained("random rounds");

    // BOTH POINTERS AT 300, EMPTY, EACH SIDE RESET ALONE
    for (int side = 0; side < 2; side++) begin
      drift      = 1'b0;
      write_half = 5000 + 3000 * side;
      read_half  = 9000 - 3000 * side;
      request_flush();
      wait_active(8);
      read_stop  = 1'b1;
      write_stop = 1'b0;
      write_eager = 1'b1;
      write_limit = last_read + 300;
      while (last_written < write_limit) @(posedge wr_clk);
      write_limit = '1;
      settle();
      if (dut.read_pointer != 300 || dut.write_pointer != 300) begin
        fail($sformatf("pointers at %0d and %0d, not 300", dut.write_pointer, dut.read_pointer));
      end
      read_eager = 1'b1;
      pulse_reset(side == 0, 40_000);
      // any word read now is a duplicate, which check_word reports
      wait_active(50);
      write_stop  = 1'b0;
      write_eager = 1'b1;
      repeat (20) @(posedge wr_clk);
      write_eager = 1'b0;
      settle();
      check_drained("pointer 300 case");
    end

    // STOPPED FOLLOWER CLOCK
    // The leader is reset while the follower's clock stands. It stays held
    // until that clock returns, and no word crosses meanwhile.
    for (int round = 0; round < 4; round++) begin
      write_stop  = 1'b0;
      write_eager = 1'b0;
      read_stop   = 1'b0;
      read_eager  = 1'b0;
      #($urandom_range(2_000_000, 200_000));
      if (READ_LEADS) write_clock_run = 1'b0;
      else            read_clock_run  = 1'b0;
      #($urandom_range(300_000));
      pulse_reset(READ_LEADS, $urandom_range(100_000, 1_000));
      #(4_000_000);
      if ((READ_LEADS && rd_active) || (!READ_LEADS && wr_active)) begin
        fail("leader active while the follower clock stands");
      end
      write_clock_run = 1'b1;
      read_clock_run  = 1'b1;
      wait_active(20);
      clock_stops++;
    end
    settle();
    check_drained("stopped clock");

    // CAPACITY AFTER A FLUSH
    request_flush();
    wait_active(8);
    read_stop   = 1'b1;
    write_stop  = 1'b0;
    write_eager = 1'b1;
    repeat (4 * DEPTH) @(posedge wr_clk);
    if (next_sequence - 1 - last_read < DEPTH || next_sequence - 1 - last_read > DEPTH + 1) begin
      fail($sformatf("holds %0d words, expected %0d", next_sequence - 1 - last_read, DEPTH));
    end
    write_stop = 1'b1;
    settle();
    check_drained("capacity");

    $display("cdc_fifo READ_LEADS=%0d: %0d words written, %0d read, %0d flushed",
             READ_LEADS, last_written, words_read, words_flushed);
    $display("rounds by kind (write reset, read reset, flush, both, during flush): %0d %0d %0d %0d %0d",
             kind_count[0], kind_count[1], kind_count[2], kind_count[3], kind_count[4]);
    $display("leader resets with the follower clock stopped: %0d", clock_stops);
    $display("first-cycle accesses: writes refused %0d, accepted %0d; reads refused %0d, accepted %0d",
             first_write_refused, first_write_accepted, first_read_refused, first_read_accepted);
    if (first_write_refused == 0 || first_write_accepted == 0 ||
        first_read_refused == 0 || first_read_accepted == 0) begin
      fail("a first-cycle access case was never exercised");
    end
    if (errors != 0) $fatal(1, "FAIL tb_cdc_fifo READ_LEADS=%0d: %0d errors", READ_LEADS, errors);
    $display("PASS tb_cdc_fifo READ_LEADS=%0d", READ_LEADS);
    $finish;
  end

  initial begin
    #(64'd50_000_000_000);
    $fatal(1, "FAIL tb_cdc_fifo: time-out");
  end

endmodule
