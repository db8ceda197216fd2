// Unit testbench of the gather units and channel SRAMs, clock by clock against the cycle model.
module gather_tb;
  import slice_pkg::*;

  localparam int ELASTIC_QUADS  = 9;                // root FIFO and its read register
  localparam int TRANSMIT_QUADS = 16;

  // SETTINGS
  string case_dir;
  int    channels;                                  // channels in use, from 0
  bit    walker;                                    // quads come at the model's delay generator pace
  int    ready_percent;                             // chance that a lane may take in a clock
  int    ready_from;                                // first clock in which lanes may take
  int    reset_at;                                  // clock after which the units are reset
  int    seed;
  int    limit;

  // CASE
  int                            quads;
  int                            steps;
  logic signed [SAMPLE_BITS-1:0] record [NUM_CHANNELS][MAX_RECORD];
  rx_quad_t                      stream [];         // [channel * quads + quad]
  int                            rx_slots [];       // [channel * steps + step]
  int                            tx_slots [];

  // RESULTS
  int take_clock [];                                // [channel * quads + quad]
  int pop_clock [];                                 // [quad * NUM_LANES + lane]
  int errors = 0;
  int head_held_clocks [NUM_CHANNELS];
  int take_held_clocks [NUM_CHANNELS];
  int conflict_clocks [NUM_CHANNELS];

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = !clk;

  // DEVICES
  logic [NUM_CHANNELS-1:0]                                write_enable;
  logic [1:0]                                             write_bank;
  logic [$clog2(BANK_WORDS)-1:0]                          write_address;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0]               write_sample;
  logic [NUM_CHANNELS-1:0]                                quad_valid, quad_ready;
  rx_quad_t                                               quad [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0][NUM_LANES-1:0]                 fetch_valid, fetch_ready;
  lane_fetch_t [NUM_LANES-1:0]                            fetch [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0]                                busy, head_held, take_held, port_conflict;

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : units
    logic [NUM_BANKS-1:0][1:0]                            read_enable;
    logic [NUM_BANKS-1:0][1:0][$clog2(BANK_WORDS)-1:0]    read_address;
    logic [NUM_BANKS-1:0][1:0][SAMPLE_BITS-1:0]           read_data;

    chan_sram sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .write_enable  (write_enable[channel]),
      .write_bank    (write_bank),
      .write_address (write_address),
      .write_sample  (write_sample[channel]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data)
    );

    gather dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .quad_valid    (quad_valid[channel]),
      .quad_ready    (quad_ready[channel]),
      .quad          (quad[channel]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .fetch_valid   (fetch_valid[channel]),
      .fetch_ready   (fetch_ready[channel]),
      .fetch         (fetch[channel]),
      .busy          (busy[channel]),
      .head_held     (head_held[channel]),
      .take_held     (take_held[channel]),
      .port_conflict (port_conflict[channel])
    );
  end

  // STIMULUS STATE
  logic                   running = 1'b0;
  logic                   done = 1'b0;
  int                     clock = 0;
  int                     taken [NUM_CHANNELS];
  int                     popped [NUM_LANES];
  int                     emitted [NUM_CHANNELS];
  int                     rx_step [NUM_CHANNELS];
  int                     rx_pos [NUM_CHANNELS];
  int                     taken_seen [NUM_CHANNELS];  // as the walker sees it, two clocks late
  int                     tx_written = 0;
  int                     tx_step = 0;
  int                     tx_pos = 0;
  logic                   tx_full = 1'b0;
  logic                   lanes_willing = 1'b0;
  logic                   restart;

  // A reset in mid-traffic lasts one clock, and the stream then starts again.
  assign restart = running && clock == reset_at;

  for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : sources
    assign quad_valid[channel] = running && channel < channels
                                 && (walker ? emitted[channel] > taken[channel] && tx_written > taken[channel]
                                            : taken[channel] < quads);
    assign quad[channel] = running && channel < channels && taken[channel] < quads
                           ? stream[channel * quads + taken[channel]] : '0;
  end

  // A lane takes when every channel in use has its entry, as a pixel lane does.
  // The four lanes share their willingness, because the lanes take together.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : sinks
    logic all_valid;

    always_comb begin
      all_valid = 1'b1;
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        if (channel < channels && !fetch_valid[channel][lane])
          all_valid = 1'b0;
    end

    for (genvar channel = 0; channel < NUM_CHANNELS; channel++) begin : ready
      assign fetch_ready[channel][lane] = channel < channels && all_valid && lanes_willing;
    end
  end

  // CASE FILES
  function automatic int read_int(int fd, string what);
    int value;

    if ($fscanf(fd, "%d", value) != 1) begin
      $display("gather_tb: cannot read %s", what);
      $fatal(1);
    end
    return value;
  endfunction

  task automatic load_case();
    int fd;

    fd = $fopen({case_dir, "/records.txt"}, "r");
    if (fd == 0) $fatal(1, "gather_tb: no records.txt in %s", case_dir);
    for (int channel = 0; channel < channels; channel++)
      for (int k = 0; k < MAX_RECORD; k++)
        record[channel][k] = SAMPLE_BITS'(read_int(fd, "a record"));
    $fclose(fd);

    fd = $fopen({case_dir, "/quads.txt"}, "r");
    if (fd == 0) $fatal(1, "gather_tb: no quads.txt in %s", case_dir);
    quads = read_int(fd, "the quad count");
    stream = new[channels * quads];
    for (int n = 0; n < channels * quads; n++) begin
      stream[n].tag.plane = 1'(read_int(fd, "a plane"));
      stream[n].tag.group = 4'(read_int(fd, "a group"));
      stream[n].tag.depth = 9'(read_int(fd, "a depth"));
      stream[n].weight    = WEIGHT_BITS'(read_int(fd, "a weight"));
      stream[n].gate      = NUM_LANES'(read_int(fd, "a gate"));
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        stream[n].lane[lane].active = 1'(read_int(fd, "an active bit"));
        stream[n].lane[lane].index  = INDEX_BITS'(read_int(fd, "an index"));
        stream[n].lane[lane].frac   = FRAC_BITS'(read_int(fd, "a fraction"));
      end
    end
    $fclose(fd);

    if (walker) begin
      fd = $fopen({case_dir, "/slots.txt"}, "r");
      if (fd == 0) $fatal(1, "gather_tb: no slots.txt in %s", case_dir);
      steps = read_int(fd, "the step count");
      if (2 * steps != quads) $fatal(1, "gather_tb: %0d steps for %0d quads", steps, quads);
      rx_slots = new[channels * steps];
      tx_slots = new[steps];
      for (int n = 0; n < steps; n++) begin
        tx_slots[n] = read_int(fd, "transmit slots");
        for (int channel = 0; channel < channels; channel++)
          rx_slots[channel * steps + n] = read_int(fd, "receive slots");
      end
      $fclose(fd);
    end
  endtask

  // ENTRY CHECK
  function automatic lane_fetch_t expected(int channel, int n, int lane);
    lane_fetch_t entry;
    rx_quad_t    source;
    int          k;

    source = stream[channel * quads + n];
    k = int'(source.lane[lane].index);
    entry.tag     = source.tag;
    entry.gate    = source.gate[lane];
    entry.active  = source.lane[lane].active;
    entry.frac    = source.lane[lane].frac;
    entry.weight  = source.weight;
    entry.sample0 = entry.active ? record[channel][k] : '0;
    entry.sample1 = entry.active ? record[channel][k + 1] : '0;
    return entry;
  endfunction

  always @(posedge clk)
    if (restart) begin
      foreach (popped[lane]) popped[lane] <= 0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++)
        {head_held_clocks[channel], take_held_clocks[channel], conflict_clocks[channel]} = '0;
    end else if (running && !rst_n) begin
      if ((quad_valid & quad_ready) != '0 || fetch_valid != '0 || busy != '0) begin
        errors++;
        $display("gather_tb: clock %0d a port is active in reset", clock);
      end
    end else if (running && !done) begin
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (fetch_ready[0][lane]) begin
          if (popped[lane] >= quads) begin
            errors++;
            $display("gather_tb: clock %0d lane %0d takes entry %0d of %0d", clock, lane, popped[lane], quads);
          end else begin
            for (int channel = 0; channel < channels; channel++)
              if (fetch[channel][lane] !== expected(channel, popped[lane], lane)) begin
                errors++;
                if (errors <= 20)
                  $display("gather_tb: clock %0d channel %0d quad %0d lane %0d got %h expected %h",
                           clock, channel, popped[lane], lane, fetch[channel][lane],
                           expected(channel, popped[lane], lane));
              end
            pop_clock[popped[lane] * NUM_LANES + lane] = clock;
          end
          popped[lane] <= popped[lane] + 1;
        end

      for (int channel = 0; channel < channels; channel++) begin
        if (quad_valid[channel] && quad_ready[channel])
          take_clock[channel * quads + taken[channel]] = clock;
        head_held_clocks[channel] += int'(head_held[channel]);
        take_held_clocks[channel] += int'(take_held[channel]);
        conflict_clocks[channel]  += int'(port_conflict[channel]);
      end
    end

  // LANE WILLINGNESS
  always @(posedge clk)
    lanes_willing <= (running ? clock + 1 : 0) >= ready_from && int'($urandom_range(99)) < ready_percent;

  // DELAY GENERATORS AND SCHEDULER
  // The model's pace. A pair step of s slots takes 2 s clocks and emits its two
  // quads in the last two. A delay generator waits for its transmit quad, and
  // the scheduler for the slowest delay generator. The flags are loaded from
  // the counts at the start of a clock and set at one below capacity.
  always @(posedge clk)
    if (restart) begin
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        {emitted[channel], rx_step[channel], rx_pos[channel], taken[channel]} <= '0;
        taken_seen[channel] <= 0;
      end
      {tx_written, tx_step, tx_pos} <= '0;
      tx_full <= 1'b0;
      clock   <= clock + 1;
    end else if (running) begin
      int fewest, slots;
      int next_tx_written, next_tx_step, next_tx_pos;

      fewest = taken[0];
      for (int channel = 1; channel < channels; channel++)
        fewest = taken[channel] < fewest ? taken[channel] : fewest;

      for (int channel = 0; channel < channels; channel++) begin
        int  next_emitted, next_rx_step, next_rx_pos;

        next_emitted = emitted[channel];
        next_rx_step = rx_step[channel];
        next_rx_pos  = rx_pos[channel];
        if (walker && rx_step[channel] < steps
            && emitted[channel] - taken_seen[channel] < ELASTIC_QUADS) begin
          slots = rx_slots[channel * steps + rx_step[channel]];
          if (rx_pos[channel] >= 2 * slots - 2) next_emitted = emitted[channel] + 1;
          next_rx_pos = rx_pos[channel] + 1;
          if (next_rx_pos == 2 * slots) begin
            next_rx_step = rx_step[channel] + 1;
            next_rx_pos = 0;
          end
        end
        taken_seen[channel]   <= taken[channel];
        emitted[channel]      <= next_emitted;
        rx_step[channel]      <= next_rx_step;
        rx_pos[channel]       <= next_rx_pos;
        taken[channel]        <= taken[channel] + int'(quad_valid[channel] && quad_ready[channel]);
      end

      next_tx_written = tx_written;
      next_tx_step    = tx_step;
      next_tx_pos     = tx_pos;
      if (walker && tx_step < steps && !tx_full) begin
        slots = tx_slots[tx_step];
        if (tx_pos >= 2 * slots - 2) next_tx_written = tx_written + 1;
        next_tx_pos = tx_pos + 1;
        if (next_tx_pos == 2 * slots) begin
          next_tx_step = tx_step + 1;
          next_tx_pos = 0;
        end
      end
      tx_full    <= tx_written - fewest >= TRANSMIT_QUADS - 1;
      tx_written <= next_tx_written;
      tx_step    <= next_tx_step;
      tx_pos     <= next_tx_pos;
      clock      <= clock + 1;
    end

  // RESET, LANDING AND START
  // All channels land together in bank order, so every bank sees back-to-back
  // writes, and beamforming starts two clocks after the last one.
  int phase_clock = 0;

  always @(posedge clk) begin
    phase_clock  <= phase_clock + 1;
    rst_n        <= phase_clock >= 3 && !restart;
    write_enable <= '0;
    if (phase_clock >= 4 && phase_clock < 4 + MAX_RECORD) begin
      int bank, address;

      bank    = (phase_clock - 4) / BANK_WORDS;
      address = (phase_clock - 4) % BANK_WORDS;
      write_bank    <= 2'(bank);
      write_address <= $clog2(BANK_WORDS)'(address);
      for (int channel = 0; channel < channels; channel++) begin
        write_enable[channel] <= 1'b1;
        write_sample[channel] <= record[channel][NUM_BANKS * address + bank];
      end
    end
    if (phase_clock == 6 + MAX_RECORD)
      running <= 1'b1;
    if (running && !done
        && ((popped[0] >= quads && popped[1] >= quads && popped[2] >= quads && popped[3] >= quads)
            || clock > limit))
      done <= 1'b1;
  end

  // RUN
  initial begin
    int fd;
    int last_pop;

    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "gather_tb: no +case=");
    if (!$value$plusargs("channels=%d", channels)) channels = 1;
    if (channels < 1 || channels > NUM_CHANNELS) $fatal(1, "gather_tb: %0d channels", channels);
    walker = $test$plusargs("walker");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("ready_from=%d", ready_from)) ready_from = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      {taken[channel], emitted[channel], rx_step[channel], rx_pos[channel]} = '0;
      taken_seen[channel] = 0;
      {head_held_clocks[channel], take_held_clocks[channel], conflict_clocks[channel]} = '0;
    end
    foreach (popped[lane]) popped[lane] = 0;
    load_case();
    if (!$value$plusargs("limit=%d", limit)) limit = 60 * quads + 2000;

    take_clock = new[channels * quads];
    pop_clock  = new[quads * NUM_LANES];
    foreach (take_clock[n]) take_clock[n] = -1;
    foreach (pop_clock[n]) pop_clock[n] = -1;

    wait (done);
    if (clock > limit) begin
      errors++;
      $display("gather_tb: %0d of %0d quads after %0d clocks", popped[0], quads, clock);
    end
    repeat (4) @(posedge clk);
    if (busy != '0 || fetch_valid != '0) begin
      errors++;
      $display("gather_tb: still busy after the last entry");
    end

    last_pop = 0;
    foreach (pop_clock[n]) last_pop = pop_clock[n] > last_pop ? pop_clock[n] : last_pop;
    fd = $fopen({case_dir, "/events.txt"}, "w");
    $fdisplay(fd, "%0d %0d %0d %0d", channels, quads, last_pop, errors);
    for (int channel = 0; channel < channels; channel++)
      $fdisplay(fd, "%0d %0d %0d", head_held_clocks[channel], take_held_clocks[channel],
                conflict_clocks[channel]);
    for (int n = 0; n < quads; n++) begin
      $fwrite(fd, "%0d %0d %0d %0d", pop_clock[n * NUM_LANES], pop_clock[n * NUM_LANES + 1],
              pop_clock[n * NUM_LANES + 2], pop_clock[n * NUM_LANES + 3]);
      for (int channel = 0; channel < channels; channel++)
        $fwrite(fd, " %0d", take_clock[channel * quads + n]);
      $fwrite(fd, "\n");
    end
    $fclose(fd);

    $display("gather_tb %s: %0d channels, %0d quads, last pop %0d, errors %0d",
             case_dir, channels, quads, last_pop, errors);
    if (errors == 0) $display("gather_tb PASSED");
    else $display("gather_tb FAILED");
    $finish;
  end

endmodule
