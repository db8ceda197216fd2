`timescale 1ps / 1ps

module tb_trace;
  import slice_pkg::*;

  localparam int MEMORY_WORDS = 1 << 23;
  localparam int FIFO_DEPTH   = 512;
  localparam int ENTRY_BITS   = 35;
  localparam int PACKET_BITS  = 33;

  // Assumed board figures, as in the SDRAM budget of the pin plan
  localparam int PIN_DELAY    = 4_500;             // register to pin 4.0 ns and board 0.5 ns
  localparam int BOARD_DELAY  = 500;
  localparam int SDRAM_PHASE  = 7_500;             // 270 degrees of clk_mem
  localparam logic [31:0] POISON = 32'h5EED_0BAD;  // SDRAM content before the test

  int errors = 0;

  task automatic fail(string message);
    $display("ERROR at %0t ps: %s", $time, message);
    errors++;
  endtask

  // RUN OPTIONS
  string scenario = "commands";
  int    seed     = 1;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  end

  // ==========================================================================
  // CLOCKS
  // ==========================================================================
  // The core clock wanders between 49.9 and 50.3 MHz against the fixed memory
  // clock, so every phase between them occurs. The host clock is unrelated.
  // With +exact the core clock runs at exactly 50 MHz in step with clk_mem, as
  // the PLL makes it, and the host clock at 100 MHz in step as well. Fewer
  // distinct edge times halve the run time of the full-length captures.
  int   core_half    = 10_000;
  int   core_step    = -3;
  int   host_half    = 4_870;
  bit   exact        = 1'b0;
  bit   mem_run      = 1'b1;
  logic clk_core     = 1'b0;
  logic clk_mem      = 1'b0;
  logic clk_host     = 1'b0;
  logic sdram_clock;                               // at the SDRAM pin

  always begin
    #(core_half);
    clk_core = !clk_core;
  end

  always begin
    #(5_000);
    if (mem_run) clk_mem = !clk_mem;
  end

  always begin
    #(host_half);
    clk_host = !clk_host;
  end

  // The PLL phase and the output delay of the other SDRAM pins put the SDRAM
  // clock 12 ns behind clk_mem, which on a 10 ns clock is the same as 2 ns.
  assign #(SDRAM_PHASE + PIN_DELAY - 10_000) sdram_clock = clk_mem;

  initial
    if ($test$plusargs("exact")) begin
      exact     = 1'b1;
      host_half = 5_000;
    end

  always begin
    #(1_000_000);
    if (!exact) begin
      core_half += core_step;
      if (core_half < 9_940 || core_half > 10_020) core_step = -core_step;
    end
  end

  // ==========================================================================
  // RESETS
  // ==========================================================================
  logic board_n     = 1'b0;
  logic core_in_n   = 1'b1;
  logic mem_in_n    = 1'b1;
  logic host_in_n   = 1'b1;
  logic rst_core_n, rst_mem_n, rst_host_n, power_rst_n;

  reset_sync core_reset  (.clk(clk_core), .rst_in_n(board_n && core_in_n), .rst_out_n(rst_core_n));
  reset_sync mem_reset   (.clk(clk_mem),  .rst_in_n(board_n && mem_in_n),  .rst_out_n(rst_mem_n));
  reset_sync host_reset  (.clk(clk_host), .rst_in_n(board_n && host_in_n), .rst_out_n(rst_host_n));
  reset_sync power_reset (.clk(clk_mem),  .rst_in_n(board_n),              .rst_out_n(power_rst_n));

  // ==========================================================================
  // SLICE STATUS STIMULUS AND REFERENCE WORD
  // ==========================================================================
  // Every core clock shifts 64 new random bits into the lane delays and draws
  // the flags, so every channel and lane carries its own value. The expected
  // trace word of each clock is kept by clock number.
  logic        [NUM_CHANNELS-1:0]                quad_take      = '0;
  lane_delay_t [NUM_CHANNELS-1:0][NUM_LANES-1:0] quad_lane      = '0;
  logic        [NUM_CHANNELS-1:0]                walker_empty   = '0;
  logic        [NUM_CHANNELS-1:0]                gather_stall   = '0;
  logic        [NUM_CHANNELS-1:0]                bank_conflict  = '0;
  logic        [NUM_LANES-1:0]                   lane_valid     = '0;
  logic                                          beamforming    = 1'b0;
  logic        [3:0]                             source_index   = '0;
  logic                                          sequence_begin = 1'b0;

  longint          core_cycle = 0;
  longint          wake_cycle = -1;
  event            cycle_reached;
  logic [63:0]     random_state;
  logic [31:0]     expected [];
  int              expect_channel = 0;
  int              expect_lane    = 0;

  function automatic logic [31:0] reference_word(
      logic [NUM_CHANNELS-1:0] take, lane_delay_t [NUM_CHANNELS-1:0][NUM_LANES-1:0] lanes,
      logic [NUM_CHANNELS-1:0] empty, logic [NUM_CHANNELS-1:0] stall,
      logic [NUM_CHANNELS-1:0] conflict, logic [NUM_LANES-1:0] valid, logic owner,
      logic [3:0] source, int channel, int lane);
    logic [31:0] word;
    word = '0;
    if (take[channel]) word[17:0] = {lanes[channel][lane].index, lanes[channel][lane].frac[5:2]};
    word[18]    = take[channel];
    word[19]    = empty[channel];
    word[20]    = stall[channel];
    word[21]    = conflict[channel];
    word[22]    = conflict != 0;
    word[26:23] = valid;
    word[27]    = owner;
    word[31:28] = owner ? source : 4'd0;
    return word;
  endfunction

  initial random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);

  always @(posedge clk_core) begin
    logic [63:0]                                   r;
    lane_delay_t [NUM_CHANNELS-1:0][NUM_LANES-1:0] lanes;
    logic [NUM_CHANNELS-1:0]                       take, empty, stall, conflict;
    logic                                          owner;
    logic [3:0]                                    source;
    logic [NUM_LANES-1:0]                          valid;

    core_cycle++;
    if (core_cycle == wake_cycle) -> cycle_reached;
    r = random_state;
    r ^= r << 13;
    r ^= r >> 7;
    r ^= r << 17;
    random_state = r;

    lanes    = $bits(lanes)'({quad_lane, r});
    take     = r[15:0] | r[31:16];
    empty    = r[47:32] & r[63:48];
    stall    = r[31:16] & r[47:32];
    conflict = r[15:0] & r[63:48] & r[31:16];
    valid    = r[55:52];
    owner    = r[60] | r[61];
    source   = r[59:56];

    quad_lane     <= lanes;
    quad_take     <= take;
    walker_empty  <= empty;
    gather_stall  <= stall;
    bank_conflict <= conflict;
    lane_valid    <= valid;
    beamforming   <= owner;
    source_index  <= source;

    if (core_cycle < longint'(expected.size()))
      expected[core_cycle] = reference_word(take, lanes, empty, stall, conflict, valid, owner,
                                            source, expect_channel, expect_lane);
  end

  // ==========================================================================
  // REGISTER PORT, as reg_ctrl holds the trace registers
  // ==========================================================================
  logic        trace_enable       = 1'b0;
  logic [9:0]  trace_control      = '0;
  logic        command_write      = 1'b0;
  logic [2:0]  command            = '0;
  logic        read_address_write = 1'b0;
  logic [22:0] read_address_data  = '0;
  logic [15:0] read_length        = 16'd1024;
  logic        status_read        = 1'b0;
  logic [9:0]  status;
  logic [31:0] words;
  logic [22:0] position;
  logic [22:0] read_address;
  logic        capture_busy, memory_ready;

  // register values that a core reset clears
  always @(negedge rst_core_n) begin
    trace_enable  = 1'b0;
    trace_control = '0;
    read_length   = 16'd1024;
  end

  // ==========================================================================
  // DEVICES UNDER TEST
  // ==========================================================================
  logic                  entry_write, entry_full, entry_active;
  logic [ENTRY_BITS-1:0] entry_in, entry_out;
  logic                  entry_empty, entry_read, entry_read_active;
  logic                  readback_done, readback_cut, report_valid, report_cut, report_ready;
  logic                  sdram_ready;

  trace_cap capture (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .quad_take          (quad_take),
    .quad_lane          (quad_lane),
    .walker_empty       (walker_empty),
    .gather_stall       (gather_stall),
    .bank_conflict      (bank_conflict),
    .lane_valid         (lane_valid),
    .beamforming        (beamforming),
    .source_index       (source_index),
    .sequence_begin     (sequence_begin),
    .trace_enable       (trace_enable),
    .control            (trace_control),
    .command_write      (command_write),
    .command            (command),
    .read_address_write (read_address_write),
    .read_address_data  (read_address_data),
    .read_length        (read_length),
    .status_read        (status_read),
    .status             (status),
    .words              (words),
    .position           (position),
    .read_address       (read_address),
    .capture_busy       (capture_busy),
    .memory_ready       (memory_ready),
    .entry_write        (entry_write),
    .entry              (entry_in),
    .entry_full         (entry_full),
    .entry_active       (entry_active),
    .sdram_ready        (sdram_ready),
    .readback_done      (readback_done),
    .readback_cut       (readback_cut)
  );

  cdc_fifo #(.WIDTH(ENTRY_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b0)) trace_fifo (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_n),
    .wr_en     (entry_write),
    .wr_data   (entry_in),
    .wr_full   (entry_full),
    .wr_active (entry_active),
    .rd_clk    (clk_mem),
    .rd_rst_n  (rst_mem_n),
    .rd_en     (entry_read),
    .rd_data   (entry_out),
    .rd_empty  (entry_empty),
    .rd_active (entry_read_active),
    .flush     (1'b0)
  );

  logic                   packet_write, packet_full, packet_active;
  logic [PACKET_BITS-1:0] packet_in, packet_out;
  logic                   packet_empty, packet_read, packet_read_active;

  logic        ctrl_cke, ctrl_cs_n, ctrl_ras_n, ctrl_cas_n, ctrl_we_n;
  logic [1:0]  ctrl_ba;
  logic [11:0] ctrl_a;
  logic [3:0]  ctrl_dqm;
  logic [31:0] ctrl_dq_out, ctrl_dq_in;
  logic        ctrl_dq_oe;

  sdram_ctrl controller (
    .clk           (clk_mem),
    .rst_n         (rst_mem_n),
    .power_rst_n   (power_rst_n),
    .entry         (entry_out),
    .entry_empty   (entry_empty),
    .entry_active  (entry_read_active),
    .entry_read    (entry_read),
    .packet_write  (packet_write),
    .packet_word   (packet_in),
    .packet_full   (packet_full),
    .packet_active (packet_active),
    .report_valid  (report_valid),
    .report_cut    (report_cut),
    .report_ready  (report_ready),
    .ready         (sdram_ready),
    .sdram_cke     (ctrl_cke),
    .sdram_cs_n    (ctrl_cs_n),
    .sdram_ras_n   (ctrl_ras_n),
    .sdram_cas_n   (ctrl_cas_n),
    .sdram_we_n    (ctrl_we_n),
    .sdram_ba      (ctrl_ba),
    .sdram_a       (ctrl_a),
    .sdram_dqm     (ctrl_dqm),
    .sdram_dq_out  (ctrl_dq_out),
    .sdram_dq_oe   (ctrl_dq_oe),
    .sdram_dq_in   (ctrl_dq_in)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(1), .RESPONSE_WIDTH(1)) report_crossing (
    .src_clk      (clk_mem),
    .src_rst_n    (rst_mem_n),
    .src_valid    (report_valid),
    .src_data     (report_cut),
    .src_ready    (report_ready),
    .src_done     (),
    .src_response (),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_valid    (readback_done),
    .dst_data     (readback_cut),
    .dst_ready    (1'b1),
    .dst_response (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  cdc_fifo #(.WIDTH(PACKET_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b1)) readback_fifo (
    .wr_clk    (clk_mem),
    .wr_rst_n  (rst_mem_n),
    .wr_en     (packet_write),
    .wr_data   (packet_in),
    .wr_full   (packet_full),
    .wr_active (packet_active),
    .rd_clk    (clk_host),
    .rd_rst_n  (rst_host_n),
    .rd_en     (packet_read),
    .rd_data   (packet_out),
    .rd_empty  (packet_empty),
    .rd_active (packet_read_active),
    .flush     (1'b0)
  );

  // ==========================================================================
  // PINS AND SDRAM
  // ==========================================================================
  // One register each way in the I/O cells, reset by the memory domain to
  // deselect with CKE high, masked bytes and a released bus, as on the FPGA.
  // The initial values stand for the configuration of the I/O cells.
  logic [22:0] command_register = {5'b11111, 2'b00, 12'h000, 4'hF};
  logic [31:0] data_register    = '0;
  logic [31:0] capture_register = '0;
  logic        release_register = 1'b1;
  logic [22:0] command_pin;
  logic [31:0] data_pin, dq_at_fpga;
  logic        drive_pin;
  wire  [31:0] sdram_dq;
  logic        sdram_driving;

  always @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) begin
      command_register <= {5'b11111, 2'b00, 12'h000, 4'hF};
      data_register    <= '0;
      release_register <= 1'b1;
      capture_register <= '0;
    end else begin
      command_register <= {ctrl_cke, ctrl_cs_n, ctrl_ras_n, ctrl_cas_n, ctrl_we_n,
                           ctrl_ba, ctrl_a, ctrl_dqm};
      data_register    <= ctrl_dq_out;
      release_register <= !ctrl_dq_oe;
      capture_register <= dq_at_fpga;
    end

  assign ctrl_dq_in = capture_register;

  assign #(PIN_DELAY)   command_pin = command_register;
  assign #(PIN_DELAY)   data_pin    = data_register;
  assign #(PIN_DELAY)   drive_pin   = !release_register;
  assign #(BOARD_DELAY) dq_at_fpga  = sdram_dq;

  assign sdram_dq = drive_pin ? data_pin : 'z;

  sdram_model sdram (
    .clk     (sdram_clock),
    .cke     (command_pin[22]),
    .cs_n    (command_pin[21]),
    .ras_n   (command_pin[20]),
    .cas_n   (command_pin[19]),
    .we_n    (command_pin[18]),
    .ba      (command_pin[17:16]),
    .a       (command_pin[15:4]),
    .dqm     (command_pin[3:0]),
    .dq      (sdram_dq),
    .driving (sdram_driving)
  );

  always @(drive_pin or sdram_driving)
    if (drive_pin && sdram_driving) fail("the controller and the SDRAM drive the data bus together");

  // SDRAM word of a trace address: column w[8:0], bank w[10:9], row w[22:11]
  function automatic logic [31:0] stored(logic [22:0] address);
    return sdram.peek(int'(address[10:9]), int'(address[22:11]), int'(address[8:0]));
  endfunction

  function automatic logic [31:0] poison(logic [22:0] address);
    return sdram.filled(POISON, int'(address[10:9]), int'(address[22:11]), int'(address[8:0]));
  endfunction

  // ==========================================================================
  // HOST READER
  // ==========================================================================
  // Reads the memory-to-host FIFO as the host bridge does. A packet whose
  // words stop at a flush counts as cut, because the bridge pads it.
  int          host_stall     = 50;                // percent of clocks without a read
  bit          packet_open    = 1'b0;
  int          packet_length  = 0;
  int          packets        = 0;
  int          packets_cut    = 0;
  logic [31:0] received [$];

  always @(posedge clk_host) begin
    if (!rst_host_n) begin
      packet_read <= 1'b0;
    end else begin
      if (packet_read && !packet_empty) begin
        if (packet_out[32]) begin
          if (packet_open) begin
            packets_cut++;
          end
          packet_open   = packet_out[15:0] != 0;
          packet_length = int'(packet_out[15:0]);
          packets++;
          received.delete();
        end else if (!packet_open) begin
          fail($sformatf("trace word %h outside a packet", packet_out[31:0]));
        end else begin
          received.push_back(packet_out[31:0]);
          if (received.size() == packet_length) packet_open = 1'b0;
        end
      end
      if (packet_open && !packet_read_active) begin
        packets_cut++;
        packet_open = 1'b0;
      end
      packet_read <= $urandom_range(99) >= host_stall;
    end
  end

  always @(negedge rst_host_n)
    if (packet_open) begin
      packets_cut++;
      packet_open = 1'b0;
    end

  // ==========================================================================
  // REGISTER ACCESS
  // ==========================================================================
  // Each access takes one core clock. Values are read as they stand at the
  // start of that clock.
  task automatic next_core_clock();
    @(posedge clk_core);
    #1;
    command_write      = 1'b0;
    read_address_write = 1'b0;
    status_read        = 1'b0;
    sequence_begin     = 1'b0;
  endtask

  task automatic core_clocks(int count);
    repeat (count) next_core_clock();
  endtask

  // Waits for the start of clock number cycle, without waking every clock.
  task automatic wait_cycle(longint cycle);
    if (core_cycle >= cycle - 1) begin
      while (core_cycle < cycle) next_core_clock();
      return;
    end
    wake_cycle = cycle - 1;
    @(cycle_reached);
    next_core_clock();
  endtask

  task automatic give_command(logic [2:0] bits);
    next_core_clock();
    command_write = 1'b1;
    command       = bits;
  endtask

  task automatic read_status(output logic [9:0] value);
    next_core_clock();
    value       = status;
    status_read = 1'b1;
  endtask

  task automatic expect_refused(string what);
    next_core_clock();
    status_read = 1'b1;
    if (!status[8]) fail($sformatf("%s was not refused", what));
  endtask

  task automatic expect_accepted(string what);
    next_core_clock();
    status_read = 1'b1;
    if (status[8]) fail($sformatf("%s was refused", what));
  endtask

  task automatic wait_memory_ready();
    int count;
    count = 0;
    while (!memory_ready) begin
      next_core_clock();
      count++;
      if (count > 20_000) begin
        fail("the memory never became ready");
        return;
      end
    end
  endtask

  // Arms a capture. Without the sequence start its first word is that of the
  // clock after the arm, which armed_at holds.
  longint armed_at = 0;

  task automatic arm(logic [1:0] mode, int channel, int lane, bit at_sequence);
    trace_control  = {2'(lane), 4'(channel), 1'b0, at_sequence, mode};
    expect_channel = channel;
    expect_lane    = lane;
    sdram.clear_written();
    give_command(3'b001);
    armed_at = core_cycle + 1;
    expect_accepted("an arm");
  endtask

  task automatic stop_capture();
    give_command(3'b010);
  endtask

  task automatic wait_capture_end();
    int count;
    count = 0;
    while (capture_busy) begin
      next_core_clock();
      if (++count > 1_000_000) begin
        fail("the capture never ended");
        return;
      end
    end
  endtask

  // The busy bit falls when the last word has entered the FIFO to the host.
  task automatic wait_packet_end();
    int count;
    count = 0;
    core_clocks(20);
    while (packet_open || !packet_empty) begin
      next_core_clock();
      if (++count > 1_000_000) begin
        fail("the host reader never finished its packet");
        return;
      end
    end
  endtask

  // Reads a block back and compares it with the expected words.
  task automatic readback(int address, int length, longint first, string what);
    int count, packets_before, cut_before;
    read_address_data  = 23'(address);
    next_core_clock();
    read_address_write = 1'b1;
    next_core_clock();
    read_length = 16'(length);
    packets_before = packets;
    cut_before  = packets_cut;
    give_command(3'b100);
    expect_accepted($sformatf("the readback of %s", what));
    count = 0;
    while (status[7]) begin
      next_core_clock();
      if (++count > 5_000_000) begin
        fail($sformatf("the readback of %s never ended", what));
        return;
      end
    end
    wait_packet_end();
    if (status[9]) fail($sformatf("the readback of %s was cut", what));
    if (packets != packets_before + 1 || packets_cut != cut_before)
      fail($sformatf("the readback of %s gave %0d packets, %0d cut", what,
                     packets - packets_before, packets_cut - cut_before));
    else if (received.size() != length)
      fail($sformatf("the readback of %s gave %0d of %0d words", what, received.size(), length));
    else
      compare_block(address, length, first, what);
  endtask

  task automatic compare_block(int address, int length, longint first, string what);
    int bad;
    bad = 0;
    for (int i = 0; i < length; i++) begin
      int          at;
      longint      clock;
      logic [31:0] want, got;
      at    = (address + i) % MEMORY_WORDS;
      clock = first + longint'(at);
      want  = expected[clock];
      got   = received[i];
      if (got !== want) begin
        if (bad < 5)
          fail($sformatf("%s: word %0d at address %0d read %h, expected %h (clock %0d)", what, i,
                         at, got, want, clock));
        bad++;
      end
    end
    if (bad == 0) $display("readback: %s, %0d words from address %0d match", what, length, address);
    else          fail($sformatf("%s: %0d of %0d words differ", what, bad, length));
  endtask

  // Checks the SDRAM through the back door: the capture from clock first at
  // addresses below count, untouched content from there on.
  task automatic check_sdram(longint first, int count, string what);
    int bad_capture, bad_rest;
    bad_capture = 0;
    bad_rest    = 0;
    for (int a = 0; a < MEMORY_WORDS; a++) begin
      logic [31:0] got, want;
      longint      clock;
      got   = stored(23'(a));
      clock = first + longint'(a);
      if (a < count) begin
        want = expected[clock];
        if (got !== want) begin
          if (bad_capture < 5)
            fail($sformatf("%s: SDRAM word %0d holds %h, expected %h", what, a, got, want));
          bad_capture++;
        end
      end else if (got !== poison(23'(a))) begin
        if (bad_rest < 5) fail($sformatf("%s: SDRAM word %0d beyond the capture was written", what, a));
        bad_rest++;
      end
    end
    if (sdram.duplicate_writes != 0)
      fail($sformatf("%s: %0d words written twice", what, sdram.duplicate_writes));
    if (bad_capture == 0 && bad_rest == 0)
      $display("sdram: %s, words 0 to %0d match the capture and the rest is untouched", what, count - 1);
  endtask

  // After a second capture: its words first, then the rest of the first run,
  // then untouched content.
  task automatic check_two_captures(longint first, int run, longint second, int count, string what);
    int bad;
    bad = 0;
    for (int a = 0; a < MEMORY_WORDS; a++) begin
      logic [31:0] got, want;
      longint      clock;
      got   = stored(23'(a));
      clock = (a < count ? second : first) + longint'(a);
      if (a < run || a < count) want = expected[clock];
      else                      want = poison(23'(a));
      if (got !== want) begin
        if (bad < 5) fail($sformatf("%s: SDRAM word %0d holds %h, expected %h", what, a, got, want));
        bad++;
      end
    end
    if (bad == 0)
      $display("sdram: %s, words 0 to %0d from the second capture, to %0d from the first, rest untouched",
               what, count - 1, run - 1);
  endtask

  // Length of the leading run of the capture in the SDRAM
  function automatic int written_run(longint first);
    int a;
    a = 0;
    while (a < MEMORY_WORDS) begin
      logic [31:0] want;
      longint      clock;
      clock = first + longint'(a);
      want  = expected[clock];
      if (stored(23'(a)) !== want) break;
      a++;
    end
    return a;
  endfunction

  // ==========================================================================
  // BACKLOG MONITOR
  // ==========================================================================
  longint core_entries = 0;
  int     backlog_peak = 0;

  always @(posedge clk_core)
    if (entry_write && !entry_full) core_entries++;

  always @(posedge clk_mem)
    if (capture_busy && int'(core_entries - sdram.writes) > backlog_peak)
      backlog_peak = int'(core_entries - sdram.writes);

  // ==========================================================================
  // SCENARIOS
  // ==========================================================================
  task automatic board_start(int clocks);
    expected = new[clocks];
    sdram.fill(POISON);
    sdram.check_duplicates = 1'b1;
    board_n = 1'b0;
    #(200_000);
    board_n = 1'b1;
    wait_memory_ready();
    trace_enable = 1'b1;
    $display("memory ready after %0d ns", $time / 1000);
  endtask

  // Memory reset, asserted just after a clk_mem edge as a reset synchronous
  // to that clock would be. With in_burst it falls in a random slot of a
  // write burst.
  task automatic memory_reset(int length, bit in_burst = 1'b0);
    if (in_burst) begin
      @(posedge ctrl_dq_oe);
      repeat ($urandom_range(8)) @(posedge clk_mem);
    end
    @(posedge clk_mem);
    #500;
    mem_in_n = 1'b0;
    #(length);
    mem_in_n = 1'b1;
    @(posedge rst_mem_n);
  endtask

  task automatic scenario_full();
    longint     first;
    logic [9:0] value;

    board_start(MEMORY_WORDS + 20_000);
    arm(2'd1, 5, 2, 1'b0);
    first = armed_at;

    // the stop takes effect in the clock of the 8,388,608th word
    wait_cycle(first + longint'(MEMORY_WORDS) - 1);
    if (core_cycle != first + longint'(MEMORY_WORDS) - 1) fail("the stop missed the clock of the last word");
    command_write = 1'b1;
    command       = 3'b010;
    next_core_clock();
    if (status[8]) fail("the stop in the clock of the last word was refused");
    wait_capture_end();

    read_status(value);
    if (!value[2] || value[1] || value[3] || value[4] || value[5])
      fail($sformatf("status %b after full and stop in one clock", value));
    if (words != 32'd8_388_608) fail($sformatf("TRACE_WORDS reads %0d", words));
    if (position != 0) fail($sformatf("TRACE_POSITION reads %0d", position));
    $display("full and stop in one clock: status %b, %0d words, position %0d", value, words, position);

    // right after the stop, before the tail has drained
    readback(MEMORY_WORDS - 700, 1500, first, "the wrap from the top to address 0");
    readback(0, 1024, first, "the first block");
    readback(3 * 2048 - 100, 300, first, "a row and bank change");
    if (read_address != 23'(3 * 2048 + 200)) fail("TRACE_READ_ADDRESS did not advance by the length");
    check_sdram(first, MEMORY_WORDS, "one-shot capture");
    $display("capture: %0d words, peak backlog %0d words against a FIFO of %0d",
             words, backlog_peak, FIFO_DEPTH);
  endtask

  task automatic scenario_ring();
    longint     first;
    logic [9:0] value;
    int         total;

    total = MEMORY_WORDS + 300_001;
    board_start(total + 40_000);
    sdram.check_duplicates = 1'b0;
    arm(2'd2, 11, 3, 1'b0);
    first = armed_at;
    wait_cycle(first + longint'(total) - 1);
    command_write = 1'b1;
    command       = 3'b010;
    wait_capture_end();
    read_status(value);
    if (!value[3] || value[2] || value[4] || value[5]) fail($sformatf("status %b after a ring capture", value));
    if (words != 32'(total)) fail($sformatf("TRACE_WORDS reads %0d, expected %0d", words, total));
    if (position != 23'(total)) fail($sformatf("TRACE_POSITION reads %0d", position));
    $display("ring: status %b, %0d words, oldest word at %0d", value, words, position);

    // the newest lap below the position, the older one from it on
    readback(int'(position), 2000, first, "the oldest words of the ring");
    begin
      int bad;
      bad = 0;
      for (int a = 0; a < MEMORY_WORDS; a++) begin
        longint      clock;
        logic [31:0] want;
        clock = first + longint'(a) + (a < int'(position) ? longint'(MEMORY_WORDS) : 0);
        want  = expected[clock];
        if (stored(23'(a)) !== want) bad++;
      end
      if (bad != 0) fail($sformatf("ring: %0d SDRAM words differ from the two laps", bad));
      else $display("sdram: ring capture matches both laps");
    end
  endtask

  task automatic scenario_memory_reset();
    longint     first, second;
    logic [9:0] value;
    int         at_reset, run;
    longint     writes_after;

    board_start(200_000);
    arm(2'd1, 0, 0, 1'b0);
    first = armed_at;
    core_clocks(30_000 + $urandom_range(2_000));
    at_reset = int'(position);
    memory_reset(200_000 + $urandom_range(300_000), 1'b1);

    // first core clock after the reset ends
    read_status(value);
    if (!value[5] || value[1] || value[6])
      fail($sformatf("status %b in the first clock after a memory reset", value));
    give_command(3'b001);
    expect_refused("an arm before the memory is ready");
    $display("first clock after the memory reset: status %b, arm refused", value);
    writes_after = sdram.writes;

    wait_memory_ready();
    read_status(value);
    if (!value[5] || value[1] || value[0] || value[4]) fail($sformatf("status %b once ready", value));
    run = written_run(first);
    if (int'(position) - run > FIFO_DEPTH || run > int'(position))
      fail($sformatf("%0d words in the SDRAM of %0d captured", run, position));
    check_sdram(first, run, "capture cut by a memory reset");
    $display("memory reset: %0d words captured, %0d in the SDRAM, %0d lost (position %0d at the reset)",
             position, run, int'(position) - run, at_reset);
    if (sdram.writes != writes_after) fail("the SDRAM was written after the memory reset");

    readback(0, 1024, first, "the capture before the memory reset");

    // a new capture after the reset
    arm(2'd1, 15, 1, 1'b0);
    second = armed_at;
    core_clocks(5_000);
    stop_capture();
    wait_capture_end();
    readback(0, int'(words), second, "the capture after the memory reset");
    check_two_captures(first, run, second, int'(words), "after the memory reset");

    // reset during a readback
    host_stall = 90;
    read_length = 16'd8192;
    read_address_data = 23'd0;
    next_core_clock();
    read_address_write = 1'b1;
    give_command(3'b100);
    core_clocks(2_000);
    memory_reset(300_000);
    core_clocks(10);
    read_status(value);
    if (!value[9] || value[7]) fail($sformatf("status %b after a memory reset during a readback", value));
    wait_memory_ready();
    core_clocks(200);
    if (packets_cut == 0) fail("the host saw no cut packet");
    host_stall = 50;
    readback(0, 500, second, "the first readback after the cut");
  endtask

  task automatic scenario_core_reset();
    longint     first, second;
    logic [9:0] value;
    int         at_reset, run;
    longint     writes_after;

    board_start(200_000);
    arm(2'd1, 7, 3, 1'b0);
    first = armed_at;
    core_clocks(30_000 + $urandom_range(2_000));
    at_reset = int'(position);
    #($urandom_range(19_000));
    core_in_n = 1'b0;
    #(200_000 + $urandom_range(300_000));
    core_in_n = 1'b1;
    @(posedge rst_core_n);
    #1;

    // first core clock after the reset ends
    read_status(value);
    if (value[5:0] != 0 || value[9:7] != 0 || words != 0 || position != 0 || read_address != 0)
      fail($sformatf("status %b, %0d words, position %0d after a core reset", value, words, position));
    trace_enable  = 1'b1;
    trace_control = 10'd1;
    give_command(3'b001);
    if (value[6]) expect_accepted("an arm in the first clock");
    else          expect_refused("an arm while the FIFO is flushed");
    if (value[6]) $display("first clock after the core reset: status %b, arm accepted", value);
    else          $display("first clock after the core reset: status %b, arm refused", value);
    if (status[1] || status[0]) begin
      stop_capture();
      wait_capture_end();
    end
    writes_after = sdram.writes;
    wait_memory_ready();
    core_clocks(200);

    run = written_run(first);
    if (at_reset - run > FIFO_DEPTH || run > at_reset + 100)
      fail($sformatf("%0d words in the SDRAM, %0d captured at the reset", run, at_reset));
    check_sdram(first, run, "capture cut by a core reset");
    $display("core reset: about %0d words captured at the reset, %0d in the SDRAM", at_reset, run);
    if (sdram.writes != writes_after) fail("the SDRAM was written after the core reset");

    readback(0, 2048, first, "the capture before the core reset");

    arm(2'd1, 2, 0, 1'b0);
    second = armed_at;
    core_clocks(3_000);
    stop_capture();
    wait_capture_end();
    readback(0, int'(words), second, "the capture after the core reset");
    check_two_captures(first, run, second, int'(words), "after the core reset");

    // a readback runs on through a core reset
    host_stall = 90;
    read_length = 16'd3000;
    read_address_data = 23'd0;
    next_core_clock();
    read_address_write = 1'b1;
    give_command(3'b100);
    core_clocks(1_000);
    core_in_n = 1'b0;
    #(300_000);
    core_in_n = 1'b1;
    @(posedge rst_core_n);
    wait_packet_end();
    if (received.size() != 3000 || packets_cut != 0)
      fail($sformatf("the readback across a core reset gave %0d words, %0d packets cut",
                     received.size(), packets_cut));
    else compare_block(0, 3000, second, "the readback across a core reset");
    host_stall = 50;
  endtask

  task automatic scenario_host_reset();
    longint     first;
    logic [9:0] value;

    board_start(100_000);
    arm(2'd2, 9, 2, 1'b0);
    first = armed_at;
    core_clocks(20_000);
    stop_capture();
    wait_capture_end();

    host_stall = 75;
    read_length = 16'd8192;
    read_address_data = 23'd0;
    next_core_clock();
    read_address_write = 1'b1;
    give_command(3'b100);
    core_clocks(1_500);
    host_in_n = 1'b0;
    #(250_000);
    host_in_n = 1'b1;
    @(posedge rst_host_n);
    @(posedge clk_host);

    // every word after the reset belongs to a new packet, which the reader checks
    core_clocks(2_000);
    read_status(value);
    if (!value[9] || value[7]) fail($sformatf("status %b after a host reset during a readback", value));
    $display("host reset during a readback: status %b, %0d packets cut", value, packets_cut);
    host_stall = 50;
    readback(4096, 4096, first, "the first readback after the host reset");
    read_status(value);
    if (value[9]) fail("the readback-cut bit stayed set after a good readback");
  endtask

  task automatic scenario_sequence();
    longint     start, stop_at;
    logic [9:0] value;

    board_start(100_000);
    arm(2'd1, 3, 1, 1'b1);
    read_status(value);
    if (!value[0] || value[1]) fail($sformatf("status %b while waiting for the sequence start", value));
    core_clocks(777);
    next_core_clock();
    sequence_begin = 1'b1;
    start = core_cycle;
    core_clocks(2_999);
    stop_capture();
    stop_at = core_cycle;
    wait_capture_end();
    if (words != 32'(stop_at - start + 1))
      fail($sformatf("%0d words from the sequence start to the stop, expected %0d", words,
                     stop_at - start + 1));
    readback(0, int'(words), start, "a capture from the sequence start");

    // a stop while armed leaves no word
    arm(2'd2, 3, 1, 1'b1);
    core_clocks(100);
    stop_capture();
    core_clocks(5);
    if (words != 0 || capture_busy) fail("a stop while armed left a capture");

    // sequence start and stop in one clock give one word
    arm(2'd1, 6, 0, 1'b1);
    core_clocks(50);
    next_core_clock();
    sequence_begin = 1'b1;
    command_write  = 1'b1;
    command        = 3'b010;
    start = core_cycle;
    core_clocks(5);
    if (words != 1) fail($sformatf("%0d words from a sequence start and stop in one clock", words));
    readback(0, 1, start, "the single word");
  endtask

  task automatic scenario_commands();
    longint     first;
    logic [9:0] value;
    longint     write_clock;

    board_start(100_000);

    // refusals
    trace_control = 10'd0;
    give_command(3'b001);
    expect_refused("an arm in mode off");
    trace_control = 10'd3;
    give_command(3'b001);
    expect_refused("an arm in mode 3");
    trace_enable = 1'b0;
    trace_control = 10'd1;
    give_command(3'b001);
    expect_refused("an arm with trace disabled");
    trace_enable = 1'b1;
    give_command(3'b011);
    expect_refused("a command with two bits");
    give_command(3'b010);
    expect_refused("a stop while idle");
    read_length = 16'd0;
    give_command(3'b100);
    expect_refused("a readback of length 0");
    read_length = 16'd1024;
    read_status(value);
    if (value != 10'b00_0100_0000) fail($sformatf("status %b after the refusals were read", value));

    // an event in the clock of the read stays set
    give_command(3'b011);
    status_read = 1'b1;
    next_core_clock();
    read_status(value);
    if (value != 10'b01_0100_0000) fail($sformatf("status %b, a refusal in the clock of a read was lost", value));

    arm(2'd1, 12, 2, 1'b0);
    first = armed_at;
    give_command(3'b001);
    expect_refused("an arm while running");
    give_command(3'b100);
    expect_refused("a readback while running");
    core_clocks(1_000);

    // clearing the enable stops after the word of the write clock, and the
    // register shows the new value from the next clock on
    next_core_clock();
    write_clock  = core_cycle;
    next_core_clock();
    trace_enable = 1'b0;
    core_clocks(3);
    if (capture_busy) fail("clearing CONTROL bit 1 did not stop the capture");
    if (words != 32'(write_clock - first + 1))
      fail($sformatf("%0d words after clearing the enable, expected %0d", words, write_clock - first + 1));
    trace_enable = 1'b1;

    // readback, arm during it refused
    host_stall = 85;
    read_address_data = 23'd0;
    next_core_clock();
    read_address_write = 1'b1;
    read_length = 16'(words);
    give_command(3'b100);
    core_clocks(3);
    give_command(3'b001);
    expect_refused("an arm during a readback");
    give_command(3'b100);
    expect_refused("a readback during a readback");
    while (status[7]) next_core_clock();
    core_clocks(50);
    wait_packet_end();
    compare_block(0, int'(words), first, "the capture stopped by the enable");
    host_stall = 50;
  endtask

  task automatic scenario_overflow();
    longint     first;
    logic [9:0] value;

    board_start(100_000);
    arm(2'd2, 4, 3, 1'b0);
    first = armed_at;
    core_clocks(10_000);
    mem_run = 1'b0;
    #(15_000_000);
    read_status(value);
    if (!value[4] || value[1]) fail($sformatf("status %b with the memory clock stopped", value));
    mem_run = 1'b1;
    core_clocks(200);
    $display("overflow: %0d words captured before the FIFO filled", words);
    core_clocks(2_000);
    check_sdram(first, int'(words), "capture ended by an overflow");
    readback(int'(words) - 300, 300, first, "the words before the overflow");
  endtask

  // ==========================================================================
  // MAIN
  // ==========================================================================
  initial begin
    #1;
    case (scenario)
      "full":         scenario_full();
      "ring":         scenario_ring();
      "memory_reset": scenario_memory_reset();
      "core_reset":   scenario_core_reset();
      "host_reset":   scenario_host_reset();
      "sequence":     scenario_sequence();
      "commands":     scenario_commands();
      "overflow":     scenario_overflow();
      default:        fail($sformatf("unknown scenario %s", scenario));
    endcase
    core_clocks(100);

    if (sdram.violations != 0) fail($sformatf("%0d SDRAM timing violations", sdram.violations));
    $display("sdram: %0d writes, %0d reads, %0d activates, %0d refreshes, longest refresh gap %0d ns",
             sdram.writes, sdram.reads, sdram.activates, sdram.refreshes,
             sdram.longest_refresh_gap / 1000);
    if (errors == 0) $display("PASS %s seed %0d at %0d us", scenario, seed, $time / 1_000_000);
    else             $display("FAIL %s seed %0d: %0d errors", scenario, seed, errors);
    $finish;
  end

endmodule
