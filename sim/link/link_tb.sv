// Unit testbench of the channel link from the transmitter pins to the channel SRAM writes.
`timescale 1ns/1ps
module link_tb;
  import slice_pkg::*;

  // SETTINGS
  int  length;                                      // samples per record
  int  long_length;                                 // drift records
  bit  every_slip;
  bit  clock_return;                                // the clock return cases alone
  bit  verbose;
  int  landed;
  int  errors;
  int  checks;
  int  slips [] = '{1, 2, 3, 4, 8, 12, 13, 20, 23};

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic power_n = 1'b0;
  logic link_reset_n = 1'b1;
  logic core_reset_n = 1'b1;
  logic clk_word, link_rst_n, monitor_rst_n, core_rst_n;
  logic gearing_stop = 1'b0;
  logic gearing_reset = 1'b0;

  always #10.0 clk_core = !clk_core;

  reset_sync link_reset (
    .clk       (clk_word),
    .rst_in_n  (power_n && link_reset_n),
    .rst_out_n (link_rst_n)
  );

  reset_sync monitor_reset (
    .clk       (clk_word),
    .rst_in_n  (power_n),
    .rst_out_n (monitor_rst_n)
  );

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (power_n && core_reset_n),
    .rst_out_n (core_rst_n)
  );

  // TRANSMITTER AND PHY
  logic       clock_p, clock_n, frame_p, frame_n;
  logic [7:0] data_p, data_n;
  logic       slip;
  logic [3:0] frame_word;
  logic [7:0][3:0] data_word;

  link_tx tx (.*);

  link_phy phy (
    .link_clock_p    (clock_p),
    .link_clock_n    (clock_n),
    .link_frame_p    (frame_p),
    .link_frame_n    (frame_n),
    .link_data_p     (data_p),
    .link_data_n     (data_n),
    .gearing_stop    (gearing_stop),
    .gearing_reset   (gearing_reset),
    .delay_load_n    (1'b1),
    .delay_direction (1'b0),
    .delay_move      (9'd0),
    .delay_limit     (),
    .clk_word        (clk_word),
    .slip            (slip),
    .frame_word      (frame_word),
    .data_word       (data_word)
  );

  // RECEIVER, FIFO AND BRIDGE
  logic        entry_write, fifo_full, fifo_write_active;
  logic [98:0] entry_in, entry_out;
  logic        entry_empty, entry_read, fifo_read_active, fifo_flush;
  logic        link_trained, link_lost, link_toggle;
  logic [2:0]  link_illegal_gray;
  logic [9:0]  time_gray;
  logic        receiver_hold;

  link_rx rx (
    .clk           (clk_word),
    .rst_n         (link_rst_n),
    .monitor_rst_n (monitor_rst_n),
    .frame_word    (frame_word),
    .data_word     (data_word),
    .slip          (slip),
    .entry_write   (entry_write),
    .entry         (entry_in),
    .fifo_full     (fifo_full),
    .fifo_active   (fifo_write_active),
    .time_gray     (time_gray),
    .hold          (receiver_hold),
    .trained       (link_trained),
    .lost          (link_lost),
    .clock_toggle  (link_toggle),
    .illegal_gray  (link_illegal_gray)
  );

  cdc_fifo #(
    .WIDTH      (99),
    .DEPTH_LOG2 (9)
  ) fifo (
    .wr_clk    (clk_word),
    .wr_rst_n  (link_rst_n),
    .wr_en     (entry_write),
    .wr_data   (entry_in),
    .wr_full   (fifo_full),
    .wr_active (fifo_write_active),
    .rd_clk    (clk_core),
    .rd_rst_n  (core_rst_n),
    .rd_en     (entry_read),
    .rd_data   (entry_out),
    .rd_empty  (entry_empty),
    .rd_active (fifo_read_active),
    .flush     (fifo_flush)
  );

  logic [12:0] record_length;
  logic        accept = 1'b1;
  logic        sram_owned;
  logic [NUM_CHANNELS-1:0] sram_write;
  logic [1:0]  sram_bank;
  logic [9:0]  sram_address;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] sram_data;
  logic        header_seen, header_admitted, header_sequence_start;
  logic [3:0]  header_index;
  logic [23:0] header_counter;
  logic        record_done, record_admitted, record_crc_ok, record_loss;
  logic        loss, loss_landing, link_up;
  logic [31:0] refused_count;
  logic        clock_running, waiting_start, header_waiting, clock_stop_pulse;
  logic [2:0]  new_illegal_periods;

  speed_bridge bridge (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .entry                 (entry_out),
    .entry_empty           (entry_empty),
    .entry_read            (entry_read),
    .fifo_active           (fifo_read_active),
    .fifo_flush            (fifo_flush),
    .link_trained          (link_trained),
    .link_lost             (link_lost),
    .link_toggle           (link_toggle),
    .link_illegal_gray     (link_illegal_gray),
    .link_reset_n          (link_rst_n),
    .time_gray             (time_gray),
    .receiver_hold         (receiver_hold),
    .accept                (accept),
    .record_length         (record_length),
    .commit_pending        (1'b0),
    .committed_record_length (13'd0),
    .sram_owned            (sram_owned),
    .sram_write            (sram_write),
    .sram_bank             (sram_bank),
    .sram_address          (sram_address),
    .sram_data             (sram_data),
    .header_seen           (header_seen),
    .header_admitted       (header_admitted),
    .header_sequence_start (header_sequence_start),
    .header_commit         (),
    .header_index          (header_index),
    .header_counter        (header_counter),
    .record_done           (record_done),
    .record_admitted       (record_admitted),
    .record_crc_ok         (record_crc_ok),
    .record_loss           (record_loss),
    .loss                  (loss),
    .loss_landing          (loss_landing),
    .link_up               (link_up),
    .refused_count         (refused_count),
    .clock_running         (clock_running),
    .waiting_start         (waiting_start),
    .header_waiting        (header_waiting),
    .clock_stop            (clock_stop_pulse),
    .new_illegal_periods   (new_illegal_periods)
  );

  // LINK STATUS AND COUNTS
  int clock_stops = 0;
  int losses = 0;
  int link_ups = 0;
  int illegal_periods = 0;
  bit header_waited = 1'b0;

  always @(posedge clk_core)
    if (core_rst_n) begin
      if (clock_stop_pulse) clock_stops++;
      if (loss) losses++;
      illegal_periods += int'(new_illegal_periods);
      if (header_waiting) header_waited = 1'b1;
    end

  always @(posedge link_up) link_ups++;

  // CLOCK BLOCK
  // Gearing start after the return of a stopped clock, in the clock block's
  // 40 ns steps, begun at the end of the 0.3 us that the specification allows
  // after clock_running rises.
  bit      stop_pending = 1'b0;
  bit      holding = 1'b0;                          // from a detected stop to the end of the start
  int      gearing_starts = 0;
  realtime up_while_holding = -1.0;
  int      admitted_while_holding = 0;

  always @(posedge clk_core) begin
    if (holding) begin
      if (link_up && up_while_holding < 0.0) up_while_holding = $realtime;
      if (header_seen && header_admitted) admitted_while_holding++;
    end
    if (core_rst_n && clock_stop_pulse) begin
      holding      = 1'b1;
      stop_pending = 1'b1;
    end
  end

  task automatic clock_block_start();
    gearing_stop  = 1'b1;                           // step 1
    gearing_reset = 1'b1;
    #40.0 link_reset_n = 1'b0;                      // step 2
    #240.0 gearing_reset = 1'b0;                    // step 8
    #320.0;
    gearing_stop = 1'b0;                            // step 16
    link_reset_n = 1'b1;
  endtask

  always @(posedge clock_running)
    if (stop_pending && core_rst_n) begin
      stop_pending = 1'b0;
      #300.0;
      clock_block_start();
      @(posedge link_rst_n);
      holding = 1'b0;
      gearing_starts++;
    end

  // FIFO FILL AND WORD SLIPS
  int         most_entries;
  int         slip_pulses;
  logic [9:0] entries;

  always @(posedge clk_core)
    if (fifo_read_active && fifo_write_active) begin
      entries = fifo.write_pointer - fifo.read_pointer;
      if (int'(entries) > most_entries) most_entries = int'(entries);
    end

  always @(posedge clk_word)
    if (slip) slip_pulses++;

  // HEADER ARRIVAL
  // The clock in which the receiver takes a header period, by emission counter
  real arrived_at [int];

  always @(posedge clk_word)
    if (rx.take_header) arrived_at[int'({rx.slot[3], rx.slot[2]})] = $realtime;

  // Loss to link up again
  real lost_since = -1.0;
  real longest_retrain = 0.0;

  always @(posedge clk_core)
    if (loss) lost_since = $realtime;
    else if (link_up && lost_since >= 0.0) begin
      if ($realtime - lost_since > longest_retrain) longest_retrain = $realtime - lost_since;
      lost_since = -1.0;
    end

  // ERROR REPORTING
  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.0f ns: %s", $realtime, message);
    end
  endfunction

  // SRAM OWNER
  // Stands in for the emission controller: a good admitted record passes the
  // SRAM to the beamformer, which returns it after beamform_ns.
  real beamform_ns = 1000.0;
  real release_at;

  always @(posedge clk_core)
    if (!core_rst_n) sram_owned <= 1'b1;
    else if (record_done && record_admitted && record_crc_ok) begin
      sram_owned <= 1'b0;
      release_at  = $realtime + beamform_ns;
    end else if (!sram_owned && $realtime >= release_at) sram_owned <= 1'b1;

  // CHANNEL SRAM
  logic [11:0] memory [NUM_CHANNELS][MAX_RECORD];

  always @(posedge clk_core)
    for (int c = 0; c < NUM_CHANNELS; c++)
      if (sram_write[c]) begin
        memory[c][{sram_address, sram_bank}] <= sram_data[c];
        if (!sram_owned)
          check(1'b0, $sformatf("channel %0d written while the beamformer owns the SRAM", c));
      end

  // SENT RECORDS
  class record_data;
    logic [15:0][11:0] samples [];
  endclass

  record_data  sent [int];
  bit          sent_start [int];
  logic [3:0]  sent_index [int];
  logic [23:0] counter;
  logic [23:0] landing_counter;

  // EVENTS
  typedef enum {HEADER, DONE, LOSS} event_kind_t;

  typedef struct {
    event_kind_t kind;
    logic [23:0] counter;
    logic [3:0]  index;
    bit          sequence_start;
    bit          admitted;
    bit          crc_ok;
    bit          declared;                          // the record's end declared the loss
    bit          landing;
    bit          sram_free;                         // in the clock of the bridge's decision
    real         at;
  } event_t;

  event_t events [$];

  // The emission controller takes one bridge event per clock
  always @(posedge clk_core)
    if (core_rst_n) begin
      if (int'(header_seen) + int'(record_done) + int'(loss) > 1)
        check(1'b0, "two bridge events in one clock");
      if (header_seen) begin
        events.push_back('{HEADER, header_counter, header_index, header_sequence_start,
                           header_admitted, 1'b0, 1'b0, 1'b0, bridge.owner_free, $realtime});
        if (header_admitted) landing_counter = header_counter;
      end
      if (record_done) begin
        events.push_back('{DONE, '0, '0, 1'b0, record_admitted, record_crc_ok, record_loss, 1'b0,
                           1'b0, $realtime});
        if (record_admitted && record_crc_ok) compare_landed(landing_counter);
      end
      if (loss) events.push_back('{LOSS, '0, '0, 1'b0, 1'b0, 1'b0, 1'b0, loss_landing, 1'b0,
                                   $realtime});
      if (verbose && (header_seen || record_done || loss))
        $display("  %0.0f ns: %s counter %0d admitted %0d crc %0d landing %0d", $realtime,
                 events[$].kind.name(), events[$].counter, events[$].admitted, events[$].crc_ok,
                 events[$].landing);
    end

  // Every landed sample against what was sent
  function automatic void compare_landed(logic [23:0] which);
    int wrong = 0;
    if (!sent.exists(int'(which))) begin
      check(1'b0, $sformatf("landed record %0d was never sent", which));
      return;
    end
    for (int k = 0; k < sent[int'(which)].samples.size(); k++)
      for (int c = 0; c < NUM_CHANNELS; c++)
        if (memory[c][k] !== sent[int'(which)].samples[k][c]) begin
          if (wrong < 4)
            $display("  record %0d channel %0d sample %0d: landed %h, sent %h", which, c, k,
                     memory[c][k], sent[int'(which)].samples[k][c]);
          wrong++;
        end
    check(wrong == 0, $sformatf("record %0d landed with %0d wrong samples", which, wrong));
    landed++;
  endfunction

  real event_at;

  task automatic next_event(output event_t found, input real timeout_ns);
    real limit = $realtime + timeout_ns;
    while (events.size() == 0 && $realtime < limit) @(posedge clk_core);
    if (events.size() == 0) begin
      check(1'b0, "no event before the time-out");
      found.kind = HEADER;
      found.counter = 'x;
      found.at = $realtime;
    end else found = events.pop_front();
    event_at = found.at;
  endtask

  task automatic expect_header(logic [23:0] which, bit admitted, real timeout_ns = 50000.0);
    event_t found;
    next_event(found, timeout_ns);
    check(found.kind == HEADER && found.counter == which &&
          found.index == sent_index[int'(which)] &&
          found.sequence_start == sent_start[int'(which)] && found.admitted == admitted,
          $sformatf("expected header %0d admitted %0d, got %s counter %0d admitted %0d",
                    which, admitted, found.kind.name(), found.counter, found.admitted));
  endtask

  task automatic expect_done(bit crc_ok, bit admitted, real timeout_ns = 400000.0,
                            bit declared = 1'b0);
    event_t found;
    next_event(found, timeout_ns);
    check(found.kind == DONE && found.crc_ok == crc_ok && found.admitted == admitted &&
          found.declared == declared,
          $sformatf("expected record end crc %0d admitted %0d loss %0d, got %s crc %0d admitted %0d loss %0d",
                    crc_ok, admitted, declared, found.kind.name(), found.crc_ok, found.admitted,
                    found.declared));
  endtask

  task automatic expect_loss(bit landing, real timeout_ns = 20000.0, output real at);
    event_t found;
    next_event(found, timeout_ns);
    check(found.kind == LOSS && found.landing == landing,
          $sformatf("expected loss landing %0d, got %s landing %0d", landing, found.kind.name(),
                    found.landing));
    at = found.at;
  endtask

  // A slip by half a period makes normal periods look like headers, so the
  // link can report cut records and refused headers before it declares loss.
  task automatic expect_loss_after_noise(real timeout_ns = 20000.0);
    event_t found;
    int     noise = 0;
    forever begin
      next_event(found, timeout_ns);
      if (found.kind == LOSS) break;
      check(found.kind == DONE && !found.crc_ok || found.kind == HEADER && !found.admitted,
            $sformatf("unexpected %s before the loss", found.kind.name()));
      noise++;
    end
    if (noise > 0) $display("  %0d events before the loss", noise);
  endtask

  task automatic expect_quiet(real duration_ns);
    #(duration_ns);
    check(events.size() == 0, $sformatf("%0d unexpected events", events.size()));
    events.delete();
  endtask

  task automatic wait_link_up(real timeout_ns = 20000.0);
    real limit = $realtime + timeout_ns;
    while (!link_up && $realtime < limit) @(posedge clk_core);
    check(link_up, "link did not come up");
  endtask

  // SENDING
  task automatic send(bit sequence_start, logic [3:0] index, int samples = -1,
                      int crc_error_period = -1, int frame_error_period = -1,
                      int frame_error_count = 1, int header_length = -1);
    record_data record = new();
    int count = samples < 0 ? length : samples;
    record.samples = new[count];
    foreach (record.samples[k])
      for (int c = 0; c < 16; c++) record.samples[k][c] = 12'($urandom);
    sent[int'(counter)]       = record;
    sent_start[int'(counter)] = sequence_start;
    sent_index[int'(counter)] = index;
    tx.send_record(sequence_start, index, counter, record.samples, crc_error_period,
                   frame_error_period, frame_error_count, header_length);
    counter++;
  endtask

  // Sample periods of a record in ns
  function automatic real record_ns(int samples);
    return (samples + 2) * 50.0;
  endfunction

  // Records after a loss: refused until a sequence start, which lands
  task automatic resume_after_loss();
    wait_link_up();
    check(waiting_start, "no wait for a sequence start after the loss");
    tx.push_idle(4);
    send(1'b0, 4'd5);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    check(waiting_start, "a refused header ended the wait for a sequence start");
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b1);
    check(!waiting_start, "still waiting after an admitted sequence start");
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  // SCENARIOS
  real loss_at;
  real stopped_at;

  task automatic normal_records();
    $display("normal records");
    send(1'b1, 4'd0);
    send(1'b0, 4'd1);
    tx.push_idle(40);
    send(1'b0, 4'd2);
    for (int i = 3; i > 0; i--) begin
      expect_header(counter - 24'(i), 1'b1);
      expect_done(1'b1, 1'b1);
    end
    tx.drain();
  endtask

  // The second record waits at the FIFO head for late_ns
  task automatic late_release(real late_ns, int samples);
    real saved_beamform = beamform_ns;
    int  saved_length = length;
    $display("release %0.1f us late, %0d samples", late_ns / 1000.0, samples);
    tx.drain();
    #(beamform_ns + 200.0);
    length        = samples;
    record_length = 13'(samples);
    beamform_ns   = late_ns;
    header_waited = 1'b0;
    send(1'b0, 4'd3);
    send(1'b0, 4'd4);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_header(counter - 1, 1'b1, late_ns + 10000.0);
    check(header_waited && !header_waiting, "the late header was not shown waiting");
    check(waited(counter - 24'd1, event_at) < 12000.0,
          $sformatf("admitted %0.0f ns after its arrival", waited(counter - 24'd1, event_at)));
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(late_ns + 1000.0);
    beamform_ns   = saved_beamform;
    length        = saved_length;
    record_length = 13'(saved_length);
  endtask

  function automatic real waited(logic [23:0] which, real at);
    return at - arrived_at[int'(which)];
  endfunction

  // Refused between 12 and 12.8 us after its arrival. The receiver takes the
  // header period up to 100 ns after it reaches the slice's pins.
  function automatic bit refused_in_time(logic [23:0] which, real at);
    return waited(which, at) > 12000.0 && waited(which, at) < 12700.0;
  endfunction

  task automatic refusal();
    int  refused_before;
    real saved = beamform_ns;
    $display("refusal while the beamformer holds the SRAM");
    refused_before = refused_count;
    beamform_ns = 12000.0 + 3.0 * record_ns(length) + 5000.0;
    send(1'b0, 4'd6);
    send(1'b0, 4'd7);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_header(counter - 1, 1'b0);
    check(refused_in_time(counter - 24'd1, event_at),
          $sformatf("refused %0.0f ns after its arrival", waited(counter - 24'd1, event_at)));
    expect_done(1'b1, 1'b0);
    check(refused_count == refused_before + 1, "refusal not counted");
    tx.drain();
    while (!sram_owned) @(posedge clk_core);
    beamform_ns = saved;
    send(1'b0, 4'd8);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  // Records back to back that take longer to beamform than to send. A header
  // that reaches the FIFO head late is judged by its age, so each record is
  // admitted or refused and the FIFO never fills.
  task automatic faster_than_beamforming(int samples, int records, real beamform);
    real    saved_beamform = beamform_ns;
    int     saved_length = length;
    int     refused_before = refused_count;
    int     refused = 0;
    int     entries_before = most_entries;
    real    shortest = 1.0e9;
    real    longest = 0.0;
    event_t found;
    $display("%0d records of %0d samples back to back, beamformed for %0.1f us", records, samples,
             beamform / 1000.0);
    tx.drain();
    length        = samples;
    record_length = 13'(samples);
    beamform_ns   = beamform;
    most_entries  = 0;
    for (int i = 0; i < records; i++) send(i == 0, 4'(i));
    for (int i = records; i > 0; i--) begin
      next_event(found, beamform + 20000.0);
      check(found.kind == HEADER && found.counter == counter - 24'(i),
            $sformatf("expected header %0d, got %s counter %0d", counter - 24'(i), found.kind.name(),
                      found.counter));
      if (found.kind == HEADER && !found.admitted) begin
        refused++;
        shortest = waited(found.counter, found.at) < shortest ? waited(found.counter, found.at) : shortest;
        longest  = waited(found.counter, found.at) > longest ? waited(found.counter, found.at) : longest;
        check(refused_in_time(found.counter, found.at) && !found.sram_free,
              $sformatf("header %0d refused %0.0f ns after its arrival, SRAM free %0d",
                        found.counter, waited(found.counter, found.at), found.sram_free));
      end
      expect_done(1'b1, found.admitted);
    end
    check(refused > 0 && refused < records - 1,
          $sformatf("%0d of %0d records refused", refused, records));
    $display("  %0d refused %0.0f to %0.0f ns after arrival, at most %0d FIFO entries", refused,
             shortest, longest, most_entries);
    if (entries_before > most_entries) most_entries = entries_before;
    check(refused_count == refused_before + refused,
          $sformatf("%0d refusals counted, %0d seen", refused_count - refused_before, refused));
    tx.drain();
    expect_quiet(beamform + 1000.0);
    check(link_up && !link_lost, "the link went down");
    beamform_ns   = saved_beamform;
    length        = saved_length;
    record_length = 13'(saved_length);
  endtask

  // The beamformer keeps the SRAM through a loss and a retrain
  task automatic loss_while_beamforming();
    real saved = beamform_ns;
    $display("loss while the beamformer holds the SRAM");
    beamform_ns = 10000.0;
    send(1'b0, 4'd1);
    send(1'b0, 4'd2);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    #2000.0;
    tx.slip(5);
    expect_header(counter - 1, 1'b0, 20000.0);      // still waiting, refused by the loss
    expect_loss(1'b0, 20000.0, loss_at);
    check(!sram_owned, "the loss returned the SRAM early");
    tx.drain();
    wait_link_up();
    beamform_ns = saved;
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  task automatic wrong_length();
    int wrong = length < MAX_RECORD ? length + 1 : length - 1;
    $display("header with the wrong record length");
    send(1'b0, 4'd9, wrong, -1, -1, 1, wrong);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    send(1'b0, 4'd10);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  // A setting of the accept bit is followed by a wait for a sequence start,
  // whether or not a header came while the bit was clear
  task automatic accept_set_again();
    real saved = beamform_ns;
    $display("accept bit cleared and set again");
    @(negedge clk_core) accept = 1'b0;
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    @(negedge clk_core) accept = 1'b1;
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    check(waiting_start, "no wait for a sequence start after the accept bit was set");
    send(1'b1, 4'd0);
    send(1'b0, 4'd1);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);

    // cleared and set again with no header in between
    @(negedge clk_core) accept = 1'b0;
    repeat (20) @(negedge clk_core);
    accept = 1'b1;
    send(1'b0, 4'd2);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b1);
    check(!waiting_start, "still waiting after an admitted sequence start");
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);

    // cleared while a header waits for the SRAM, which it then gets
    beamform_ns = 4000.0;
    send(1'b0, 4'd1);
    send(1'b0, 4'd2);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    while (!header_waiting) @(posedge clk_core);
    @(negedge clk_core) accept = 1'b0;
    expect_header(counter - 1, 1'b0, beamform_ns + 2000.0);
    expect_done(1'b1, 1'b0);
    tx.drain();
    #(beamform_ns + 200.0);
    beamform_ns = saved;
    @(negedge clk_core) accept = 1'b1;
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  // The wait after a loss ends at the first sequence start, even a refused one
  task automatic refused_start_after_loss();
    int wrong = length < MAX_RECORD ? length + 1 : length - 1;
    $display("refused sequence start after a loss");
    tx.slip(5);
    expect_loss(1'b0, 20000.0, loss_at);
    tx.drain();
    wait_link_up();
    check(waiting_start, "no wait for a sequence start after the loss");
    send(1'b1, 4'd0, wrong, -1, -1, 1, wrong);
    expect_header(counter - 1, 1'b0);
    expect_done(1'b1, 1'b0);
    check(!waiting_start, "a refused sequence start did not end the wait");
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
  endtask

  task automatic single_errors();
    int illegal_before = illegal_periods;
    $display("one CRC error, one framing error in a sample and in a header");
    send(1'b0, 4'd1, -1, length / 2);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b0, 1'b1);
    send(1'b0, 4'd2, -1, -1, 3);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
    send(1'b0, 4'd3, -1, -1, 0);
    tx.drain();
    expect_quiet(1000.0);
    send(1'b0, 4'd4);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
    check(illegal_periods == illegal_before + 2,
          $sformatf("%0d illegal periods counted for two framing errors",
                    illegal_periods - illegal_before));
  endtask

  // The record whose failure declares the loss ends first, and the loss
  // follows in the next clock
  task automatic failure_then_loss(bit admitted, real timeout_ns);
    real done_at;
    expect_done(1'b0, admitted, timeout_ns, 1'b1);
    done_at = event_at;
    expect_loss(1'b0, 1000.0, loss_at);
    check(loss_at - done_at < 50.0,
          $sformatf("loss %0.0f ns after the end of the failed record", loss_at - done_at));
  endtask

  task automatic two_crc_failures();
    $display("two CRC failures in a row");
    send(1'b0, 4'd1, -1, 1);
    send(1'b0, 4'd2, -1, length);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b0, 1'b1);
    expect_header(counter - 1, 1'b1);
    failure_then_loss(1'b1, record_ns(length) + 20000.0);
    tx.drain();
    resume_after_loss();
  endtask

  // A refused record counts in the run of failures. Then the second failure
  // waits behind its own header, which waits for the SRAM.
  task automatic refused_crc_failure();
    int  wrong = length < MAX_RECORD ? length + 1 : length - 1;
    real saved = beamform_ns;
    $display("CRC failures of a refused record and an admitted sequence start");
    send(1'b0, 4'd1, wrong, 1, -1, 1, wrong);
    send(1'b1, 4'd0, -1, length);
    expect_header(counter - 2, 1'b0);
    expect_done(1'b0, 1'b0);
    expect_header(counter - 1, 1'b1);
    failure_then_loss(1'b1, record_ns(length) + 20000.0);
    tx.drain();
    resume_after_loss();

    $display("CRC failure behind a header that waits for the SRAM");
    beamform_ns = 3.0 * record_ns(length) + 2000.0;
    header_waited = 1'b0;
    send(1'b0, 4'd1);
    send(1'b0, 4'd2, wrong, 1, -1, 1, wrong);
    send(1'b0, 4'd3, -1, length);
    expect_header(counter - 3, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_header(counter - 2, 1'b0);
    expect_done(1'b0, 1'b0);
    expect_header(counter - 1, 1'b1, beamform_ns + 2000.0);
    check(header_waited && link_up, "the header did not wait with the link up");
    failure_then_loss(1'b1, record_ns(length) + 2000.0);
    tx.drain();
    beamform_ns = saved;
    resume_after_loss();
  endtask

  // The second failure in a row is a record cut by a header pattern
  task automatic cut_after_crc_failure();
    int illegal_before = illegal_periods;
    $display("record cut by a header pattern after a CRC failure");
    send(1'b0, 4'd1, -1, 1);
    send(1'b0, 4'd2, length / 2, -1, -1, 1, length);
    send(1'b0, 4'd3);
    expect_header(counter - 3, 1'b1);
    expect_done(1'b0, 1'b1);
    expect_header(counter - 2, 1'b1);
    failure_then_loss(1'b1, record_ns(length) + 20000.0);
    #200.0;
    check(illegal_periods == illegal_before + 1,
          $sformatf("%0d illegal periods counted for one cut", illegal_periods - illegal_before));
    tx.drain();
    resume_after_loss();
  endtask

  task automatic two_framing_errors();
    int illegal_before = illegal_periods;
    $display("two framing errors in a row");
    send(1'b0, 4'd1, -1, -1, 2, 2);
    expect_header(counter - 1, 1'b1);
    expect_loss(1'b1, 20000.0, loss_at);
    #200.0;
    check(illegal_periods == illegal_before + 2,
          $sformatf("%0d illegal periods counted for two in a row", illegal_periods - illegal_before));
    tx.drain();
    resume_after_loss();
  endtask

  task automatic slip_in_record(int bits);
    $display("slip of %0d bits in a record", bits);
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    #(record_ns(length) / 3.0);
    tx.slip(bits);
    expect_loss_after_noise();
    tx.drain();
    resume_after_loss();
  endtask

  // Six bits into a sample period, a slip of 12 bits makes that period 24
  // ones and the next a header pattern where a sample is due. The loss must
  // come at the second of them, before any record end or header is seen.
  task automatic slip_early_in_record();
    int illegal_before = illegal_periods;
    int first = tx.stream.size();
    int slip_at;
    int early = 0;
    event_t found;
    $display("slip of 12 bits six bits into a sample period");
    send(1'b0, 4'd1);

    // The slip goes into the queued stream to place it on a known bit. Its
    // bits repeat the last frame bit with zero data, as tx.slip sends them.
    slip_at = first + 24 * (1 + length / 3) + 6;
    for (int b = 0; b < 12; b++) tx.stream.insert(slip_at, 9'h100);

    expect_header(counter - 1, 1'b1);
    forever begin
      next_event(found, record_ns(length) + 20000.0);
      if (found.kind == LOSS || $isunknown(found.counter)) break;
      early++;
    end
    check(found.kind == LOSS && found.landing && early == 0,
          $sformatf("%0d record ends or headers before the loss", early));
    #200.0;
    check(illegal_periods == illegal_before + 2,
          $sformatf("%0d illegal periods counted for a slip six bits into a period",
                    illegal_periods - illegal_before));
    tx.drain();
    resume_after_loss();
  endtask

  task automatic clock_stop(real stop_ns, int bits_after, bit lost);
    int stops_before = clock_stops;
    $display("clock stopped for %0.1f us, %0d bits slipped", stop_ns / 1000.0, bits_after);
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    #(record_ns(length) / 3.0);
    stopped_at = $realtime;
    tx.stop_clock(stop_ns, bits_after);
    if (lost) begin
      expect_loss(1'b1, stop_ns + 20000.0, loss_at);
      if (bits_after == 0)
        check(loss_at < stopped_at + stop_ns && loss_at > stopped_at + 900.0,
              $sformatf("loss %0.0f ns into a stop of %0.0f ns", loss_at - stopped_at, stop_ns));
      tx.drain();
      resume_after_loss();
    end else begin
      expect_done(1'b1, 1'b1);
      tx.drain();
      #(beamform_ns + 200.0);
    end
    check(clock_stops == stops_before + (stop_ns > 1000.0 ? 1 : 0) && clock_running,
          $sformatf("%0d clock stops counted for a stop of %0.0f ns", clock_stops - stops_before,
                    stop_ns));
  endtask

  task automatic link_reset_alone();
    $display("link reset alone in a record");
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    #(record_ns(length) / 3.0);
    link_reset_n = 1'b0;
    #100.0;
    link_reset_n = 1'b1;
    expect_loss(1'b1, 20000.0, loss_at);
    tx.drain();
    resume_after_loss();
  endtask

  // The restart of the gearing cells as the clock block does it, with the
  // link domain held in reset throughout
  task automatic gearing_restart();
    $display("gearing restart in a record");
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    #(record_ns(length) / 3.0);
    link_reset_n  = 1'b0;
    gearing_stop  = 1'b1;
    gearing_reset = 1'b1;
    #280.0 gearing_reset = 1'b0;
    #320.0 gearing_stop = 1'b0;
    #40.0 link_reset_n = 1'b1;
    expect_loss(1'b1, 20000.0, loss_at);
    tx.drain();
    resume_after_loss();
  endtask

  // A loss refuses the header that waits for the SRAM, a clock ahead of the loss
  task automatic loss_while_header_waits(bit stop);
    int  refused_before = refused_count;
    real saved = beamform_ns;
    $display("%s while a header waits for the SRAM", stop ? "clock stop" : "link reset");
    beamform_ns = 10000.0;
    send(1'b0, 4'd1);
    send(1'b0, 4'd2);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    while (!header_waiting) @(posedge clk_core);
    if (stop) tx.stop_clock(1500.0);
    else begin
      link_reset_n = 1'b0;
      #100.0;
      link_reset_n = 1'b1;
    end
    expect_header(counter - 1, 1'b0, 5000.0);
    expect_loss(1'b0, 5000.0, loss_at);
    check(refused_count == refused_before + 1,
          $sformatf("%0d refusals counted for the waiting header", refused_count - refused_before));
    check(!sram_owned, "the loss returned the SRAM early");
    tx.drain();
    while (!sram_owned) @(posedge clk_core);
    beamform_ns = saved;
    resume_after_loss();
  endtask

  task automatic core_reset_alone();
    $display("core reset alone in a record");
    send(1'b0, 4'd1);
    expect_header(counter - 1, 1'b1);
    #(record_ns(length) / 3.0);
    core_reset_n = 1'b0;
    #100.0;
    events.delete();
    check(refused_count == 0 && !link_up, "core reset did not clear the bridge");
    core_reset_n = 1'b1;
    tx.drain();
    resume_after_loss();
  endtask

  task automatic drift(real offset_ppm, real wander_ppm);
    int saved = length;
    $display("drift %0.0f ppm, wander %0.0f ppm, %0d samples", offset_ppm, wander_ppm, long_length);
    tx.drain();
    length = long_length;
    record_length = 13'(long_length);
    tx.offset_ppm = offset_ppm;
    tx.wander_ppm = wander_ppm;
    tx.wander_period_ns = record_ns(long_length) / 2.0;
    send(1'b0, 4'd1);
    send(1'b0, 4'd2);
    expect_header(counter - 2, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_header(counter - 1, 1'b1, 2.0 * record_ns(long_length) + 20000.0);
    expect_done(1'b1, 1'b1);
    tx.drain();
    #(beamform_ns + 200.0);
    tx.offset_ppm = 0.0;
    tx.wander_ppm = 0.0;
    length = saved;
    record_length = 13'(saved);
  endtask

  // CLOCK RETURN
  // Points of the retraining after a loss at which the clock stops, in ns
  // after the loss. Without a stop the link comes up again 620 to 660 ns
  // after the loss.
  real retraining_stops [] = '{0.0, 70.0, 140.0, 210.0, 280.0, 350.0, 420.0, 490.0};

  // Idle periods with frame bit 5 inverted, each one illegal
  task automatic push_illegal(int periods);
    tx.push_idle(periods);
    for (int p = periods; p > 0; p--)
      tx.stream[tx.stream.size() - 24 * p + 5][8] = !tx.stream[tx.stream.size() - 24 * p + 5][8];
  endtask

  int losses_before, stops_before, starts_before;

  // Counts before a clock-return case, each of which adds one loss, one stop
  // and one gearing start
  task automatic note_counts();
    losses_before = losses;
    stops_before  = clock_stops;
    starts_before = gearing_starts;
  endtask

  // The link must stay down and admit nothing until the gearing start after
  // the return has ended, and then land the sequence start sent as soon as
  // it comes up, with no further loss.
  task automatic after_return();
    int losses_expected = losses_before + 1;
    int stops_expected  = stops_before + 1;
    int starts_expected = starts_before + 1;
    wait_link_up(10000.0);
    send(1'b1, 4'd0);
    expect_header(counter - 1, 1'b1, 5000.0);
    expect_done(1'b1, 1'b1, record_ns(length) + 5000.0);
    tx.drain();
    #(beamform_ns + 200.0);
    check(gearing_starts == starts_expected,
          $sformatf("%0d gearing starts after the clock's return, one expected",
                    gearing_starts - starts_expected + 1));
    check(up_while_holding < 0.0,
          $sformatf("link up at %0.0f ns, before the gearing start after the clock's return ended",
                    up_while_holding));
    check(admitted_while_holding == 0,
          $sformatf("%0d headers admitted before the gearing start after the clock's return ended",
                    admitted_while_holding));
    check(losses == losses_expected,
          $sformatf("%0d losses counted, %0d expected", losses, losses_expected));
    check(clock_stops == stops_expected,
          $sformatf("%0d clock stops counted, %0d expected", clock_stops, stops_expected));
    check(events.size() == 0, $sformatf("%0d unexpected events", events.size()));
    events.delete();
    up_while_holding       = -1.0;
    admitted_while_holding = 0;
  endtask

  task automatic stop_in_retraining(real after_loss_ns);
    note_counts();
    $display("clock stopped for 2 us, %0.0f ns after a loss", after_loss_ns);
    send(1'b1, 4'd0);
    push_illegal(2);
    expect_header(counter - 1, 1'b1);
    expect_done(1'b1, 1'b1);
    expect_loss(1'b0, 20000.0, loss_at);
    if (loss_at + after_loss_ns > $realtime) #(loss_at + after_loss_ns - $realtime);
    tx.stop_clock(2000.0);
    after_return();
  endtask

  // Begun 0 to 7 word clocks after an idle period, so that the stop meets
  // the clock toggle at each of its phases
  task automatic stop_of_idle_link(int word_clocks);
    note_counts();
    $display("clock stopped for 2 us on an idle link, %0d word clocks into a period", word_clocks);
    tx.drain();
    #(word_clocks * 25.0 / 3.0);
    tx.stop_clock(2000.0);
    expect_loss(1'b0, 1000.0, loss_at);
    after_return();
  endtask

  // Points, in ns after clock_running rises, at which a core reset alone is
  // asserted ahead of the gearing start. The FPGA clock block drops a return
  // whose rise shares its core clock edge with the reset, so the points begin
  // one clock after the rise.
  int reset_points [] = '{20, 100, 200, 280};

  task automatic core_reset_before_start(int after_rise_ns);
    int ups_before;
    note_counts();
    $display("clock stopped for 2 us, core reset %0d ns after its return", after_rise_ns);
    tx.drain();
    tx.stop_clock(2000.0);
    expect_loss(1'b0, 1000.0, loss_at);
    ups_before = link_ups;
    check(!clock_running, "clock_running high at the end of the stop");
    @(posedge clock_running);

    // The reset synchronizer adds two core clocks at the release, so the
    // bridge sees the clock block's 640 ns.
    #(after_rise_ns + 1.0);
    check(!gearing_stop, $sformatf("gearing start begun before a core reset %0d ns after the rise",
                                   after_rise_ns));
    core_reset_n = 1'b0;
    #600.0 core_reset_n = 1'b1;
    @(posedge core_rst_n);
    check(!receiver_hold, "the core reset left the stop hold set");

    after_return();
    check(link_ups == ups_before + 1,
          $sformatf("link came up %0d times after the core reset", link_ups - ups_before));
  endtask

  // Points of a link restart, in ns after its step 1, at which the forwarded
  // clock stops: before the link reset, at the divider's release and in the
  // last step
  real restart_stops [] = '{20.0, 280.0, 580.0};

  // The restart releases the link reset while the clock is stopped, so its
  // synchronizer holds it until the first word clocks of the return, ahead
  // of the return's own start.
  task automatic stop_in_restart(real after_start_ns);
    real returned_at;
    note_counts();
    $display("clock stopped for 2 us, %0.0f ns into a link restart", after_start_ns);
    tx.drain();
    fork
      clock_block_start();
      begin
        #(after_start_ns);
        tx.stop_clock(2000.0);
      end
    join
    returned_at = $realtime;
    expect_loss(1'b0, 1000.0, loss_at);
    check(!link_rst_n, "link reset released while the clock was stopped");

    @(posedge link_rst_n);
    check($realtime - returned_at < 300.0,
          $sformatf("the restart's link reset released %0.0f ns after the return",
                    $realtime - returned_at));
    after_return();
  endtask

  // CRC CHECK VALUE
  task automatic crc_check_value();
    logic [31:0] crc;
    crc = rx.crc32_update(32'hFFFF_FFFF, "1234", 32);
    crc = rx.crc32_update(crc, "5678", 32);
    crc = rx.crc32_update(crc, {"9", 24'd0}, 8);
    check(crc == 32'h0376_E6E7, $sformatf("receiver CRC of 123456789 is %h", crc));
    crc = tx.crc_bytes("123456789");
    check(crc == 32'h0376_E6E7, $sformatf("transmitter CRC of 123456789 is %h", crc));
  endtask

  // MAIN
  initial begin
    real started;
    if (!$value$plusargs("length=%d", length)) length = 64;
    if (!$value$plusargs("long=%d", long_length)) long_length = 1024;
    every_slip = $test$plusargs("every_slip");
    clock_return = $test$plusargs("clock_return");
    verbose    = $test$plusargs("verbose");
    landed     = 0;
    most_entries = 0;
    slip_pulses  = 0;
    errors = 0;
    checks = 0;
    counter = 24'hFFFFF0;
    record_length = 13'(length);
    started = $realtime;

    crc_check_value();

    #200.0;
    power_n = 1'b1;
    wait_link_up();

    if (clock_return) begin
      foreach (retraining_stops[i]) stop_in_retraining(retraining_stops[i]);
      for (int k = 0; k < 8; k++) stop_of_idle_link(k);
      foreach (reset_points[i]) core_reset_before_start(reset_points[i]);
      foreach (restart_stops[i]) stop_in_restart(restart_stops[i]);
    end else begin
      normal_records();
      late_release(6000.0, length);
      late_release(11500.0, long_length);
      refusal();
      faster_than_beamforming(40, 12, 20000.0);
      faster_than_beamforming(1, 120, 20000.0);
      loss_while_beamforming();
      wrong_length();
      accept_set_again();
      refused_start_after_loss();
      single_errors();
      two_crc_failures();
      refused_crc_failure();
      cut_after_crc_failure();
      two_framing_errors();
      if (every_slip) for (int bits = 1; bits < 24; bits++) slip_in_record(bits);
      else foreach (slips[i]) slip_in_record(slips[i]);
      slip_early_in_record();
      clock_stop(500.0, 0, 1'b0);
      clock_stop(500.0, 7, 1'b1);
      clock_stop(2000.0, 0, 1'b1);
      link_reset_alone();
      gearing_restart();
      loss_while_header_waits(1'b0);
      loss_while_header_waits(1'b1);
      core_reset_alone();
      drift(300.0, 200.0);
      drift(-300.0, 200.0);
    end

    expect_quiet(1000.0);
    if (!clock_return) begin
      check(slip_pulses > 0, "training never slipped the word clock");
      check(clock_stops == 2, $sformatf("%0d clock stops counted, two expected", clock_stops));
    end
    $display("link_tb: %0d word clock slips, at most %0d FIFO entries, retrain within %0.0f ns",
             slip_pulses, most_entries, longest_retrain);
    $display("link_tb: %0d illegal periods, %0d clock stops", illegal_periods, clock_stops);
    $display("link_tb: %0d checks, %0d errors, %0d records landed, %0.1f us, %0d bits sent",
             checks, errors, landed, ($realtime - started) / 1000.0, tx.bits_sent);
    if (errors != 0 || checks == 0) $fatal(1, "link_tb FAILED");
    $display("link_tb PASSED");
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 20000.0;
    #(limit_us * 1000.0);
    $fatal(1, "link_tb: time-out after %0.0f us", limit_us);
  end

endmodule
