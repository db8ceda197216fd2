// Admission, landing and loss handling of link records on the core clock.
module speed_bridge
  import slice_pkg::*;
#(
  parameter  int WAIT_CLOCKS  = 620,                // 12.4 us at 50 MHz, from the header's arrival
  parameter  int STOP_CLOCKS  = 50,                 // 1 us at 50 MHz
  parameter  int START_CLOCKS = 18,                 // 0.36 us, before the return's link reset must show
  localparam int ENTRY_BITS   = 99,
  localparam int TIME_BITS    = 10
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // LINK TO CORE FIFO, read side
  input  logic [ENTRY_BITS-1:0]                   entry,
  input  logic                                    entry_empty,
  output logic                                    entry_read,
  input  logic                                    fifo_active,
  output logic                                    fifo_flush,

  // LINK STATUS, word clock domain
  input  logic                                    link_trained,
  input  logic                                    link_lost,
  input  logic                                    link_toggle,
  input  logic [2:0]                              link_illegal_gray,
  input  logic                                    link_reset_n,     // link word domain
  output logic [TIME_BITS-1:0]                    time_gray,        // core clock count for arrival stamps
  output logic                                    receiver_hold,    // keeps the receiver settling

  // REGISTERS
  input  logic                                    accept,
  input  logic [12:0]                             record_length,
  input  logic                                    commit_pending,
  input  logic [12:0]                             committed_record_length,

  // SRAM
  input  logic                                    sram_owned,       // the bridge owns it
  output logic [NUM_CHANNELS-1:0]                 sram_write,
  output logic [1:0]                              sram_bank,
  output logic [$clog2(BANK_WORDS)-1:0]           sram_address,
  output logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] sram_data,

  // EVENTS, one clock each, in record order
  output logic                                    header_seen,
  output logic                                    header_admitted,
  output logic                                    header_sequence_start,
  output logic                                    header_commit,    // judged with the committed set
  output logic [3:0]                              header_index,
  output logic [23:0]                             header_counter,
  output logic                                    record_done,
  output logic                                    record_admitted,
  output logic                                    record_crc_ok,
  output logic                                    record_loss,      // its end entry declared the loss
  output logic                                    loss,
  output logic                                    loss_landing,     // an admitted record was cut

  // STATUS
  output logic                                    link_up,
  output logic [31:0]                             refused_count,
  output logic                                    clock_running,
  output logic                                    waiting_start,    // only a sequence start is admitted
  output logic                                    header_waiting,   // a header waits for the SRAM
  output logic                                    clock_stop,       // one clock per detected stop
  output logic [2:0]                              new_illegal_periods
);

  localparam logic [1:0] KIND_SAMPLES = 2'd0;
  localparam logic [1:0] KIND_HEADER  = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  // ENTRY FIELDS
  logic [1:0]  entry_kind;
  logic        entry_half;
  logic [3:0]  entry_index;
  logic        entry_sequence_start;
  logic [12:0] entry_length;
  logic [23:0] entry_counter;
  logic [TIME_BITS-1:0] entry_arrival;
  logic        entry_crc_ok;
  logic        entry_loss;

  assign entry_kind           = entry[98:97];
  assign entry_half           = entry[96];
  assign entry_index          = entry[3:0];
  assign entry_sequence_start = entry[4];
  assign entry_length         = {1'b0, entry[16:5]} + 13'd1;
  assign entry_counter        = entry[40:17];
  assign entry_arrival        = entry[50:41];
  assign entry_crc_ok         = entry[0];
  assign entry_loss           = entry[2];

  // LINK STATUS SYNCHRONIZERS
  logic trained_seen, lost_seen, toggle_seen, toggle_last;

  cdc_sync #(.WIDTH(3)) status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({link_trained, link_lost, link_toggle}),
    .q     ({trained_seen, lost_seen, toggle_seen})
  );

  // CLOCK MONITOR
  // The toggle comes from a divider outside the link reset, so only a stopped
  // word clock leaves it still.
  logic [$clog2(STOP_CLOCKS+1)-1:0] still_count;
  logic                             clock_stopped;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_last <= 1'b0;
      still_count <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last) still_count <= '0;
      else if (!clock_stopped)        still_count <= still_count + 1'b1;
    end

  assign clock_stopped = still_count == ($clog2(STOP_CLOCKS+1))'(STOP_CLOCKS);
  assign clock_running = !clock_stopped;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) clock_stop <= 1'b0;
    else        clock_stop <= toggle_seen == toggle_last &&
                              still_count == ($clog2(STOP_CLOCKS+1))'(STOP_CLOCKS - 1);

  // STOP HOLD
  // A detected stop keeps the link down until the gearing start after the
  // return has reset the link word domain. The reset counts only from
  // START_CLOCKS after the return, because a link reset asserted during the
  // stop is released by the first word clocks of the return, ahead of that
  // start.
  logic                              link_reset_seen;
  logic                              stop_hold;
  logic                              start_reset;   // the return's link reset seen asserted
  logic                              hold_end;
  logic [$clog2(START_CLOCKS+1)-1:0] return_count;
  logic                              start_window;

  cdc_sync link_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_reset_n),
    .q     (link_reset_seen)
  );

  assign start_window  = return_count == ($clog2(START_CLOCKS+1))'(START_CLOCKS);
  assign hold_end      = stop_hold && start_window && start_reset && link_reset_seen;
  assign receiver_hold = stop_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stop_hold    <= 1'b0;
      start_reset  <= 1'b0;
      return_count <= '0;
    end else begin
      if (!clock_running)     return_count <= '0;
      else if (!start_window) return_count <= return_count + 1'b1;

      if (clock_stop) begin
        stop_hold   <= 1'b1;
        start_reset <= 1'b0;
      end else if (hold_end) begin
        stop_hold   <= 1'b0;
        start_reset <= 1'b0;
      end else if (stop_hold && start_window && !link_reset_seen) start_reset <= 1'b1;
    end

  // ILLEGAL PERIODS
  // The link keeps its gray count through link and core resets. Its reset
  // takes effect on the word clock, which may start after the core runs, so
  // counting starts only once the link is seen trained. From then on the
  // count changes only for an illegal period.
  logic [2:0] illegal_seen, illegal_binary, illegal_last;
  logic       illegal_armed;

  cdc_sync #(.WIDTH(3)) illegal_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_illegal_gray),
    .q     (illegal_seen)
  );

  assign illegal_binary = {illegal_seen[2], ^illegal_seen[2:1], ^illegal_seen};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      illegal_last        <= '0;
      illegal_armed       <= 1'b0;
      new_illegal_periods <= '0;
    end else begin
      illegal_last        <= illegal_binary;
      if (trained_seen) illegal_armed <= 1'b1;
      new_illegal_periods <= illegal_armed ? illegal_binary - illegal_last : 3'd0;
    end

  // ARRIVAL TIME
  // The receiver stamps every header with this count, so a waiting header is
  // judged by the time since its arrival and not since it reached the FIFO head.
  logic [TIME_BITS-1:0] time_count, time_next, age;
  logic                 expired;                    // the head entry arrived WAIT_CLOCKS ago

  assign time_next = time_count + 1'b1;
  assign age       = time_count - entry_arrival;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      time_count <= '0;
      time_gray  <= '0;
      expired    <= 1'b0;
    end else begin
      time_count <= time_next;
      time_gray  <= time_next ^ (time_next >> 1);
      expired    <= age >= TIME_BITS'(WAIT_CLOCKS - 1);
    end

  // CONTROL
  typedef enum logic [2:0] {FLUSH_START, FLUSH_WAIT, IDLE, WAIT_OWNER, LAND, DRAIN} state_t;

  state_t      state;
  logic        running;
  logic        in_record;
  logic        lose;
  logic        halt;                                // a loss, or a stop while the link trains
  logic        need_start;                          // accept only a sequence start
  logic        pass_pending;                        // waiting for the owner to drop
  logic        owner_free;
  logic        takes_commit;
  logic        length_match;
  logic        admissible;
  logic        admit, refuse;
  logic        loss_delayed;                        // loss behind a refused waiting header
  logic        loss_taken;                          // the record just ended declared a loss
  logic        finish;
  logic [12:0] sample;

  // A header once reported always ends in record_done or in a loss, so a
  // record in hand counts as a link that is up.
  assign running    = state != FLUSH_START && state != FLUSH_WAIT;
  assign in_record  = state == WAIT_OWNER || state == LAND || state == DRAIN;
  assign lose       = running && (loss_taken || lost_seen || (link_up || in_record) &&
                                  (!trained_seen || clock_stopped || !fifo_active));
  assign halt       = lose || running && clock_stop;
  assign owner_free = sram_owned && !pass_pending;
  assign admissible = link_up && accept && length_match && (!need_start || entry_sequence_start);
  assign fifo_flush = state == FLUSH_START;

  assign waiting_start  = need_start;
  assign header_waiting = state == WAIT_OWNER;

  // A sequence start judged while a commit is pending takes the commit, so its length is
  // tested against the committed set. A waiting header is tested again when it is admitted,
  // because the commit or the accept bit may change while it waits.
  assign takes_commit = entry_sequence_start && commit_pending;
  assign length_match = entry_length == (takes_commit ? committed_record_length : record_length);

  always_comb begin
    admit      = 1'b0;
    refuse     = 1'b0;
    finish     = 1'b0;
    entry_read = 1'b0;
    if (!halt && !entry_empty)
      case (state)
        IDLE:
          if (entry_kind != KIND_HEADER) entry_read = 1'b1;
          else if (!admissible)          refuse = 1'b1;
          else if (owner_free)           admit = 1'b1;
        WAIT_OWNER:
          if (owner_free && admissible)                            admit = 1'b1;
          else if (owner_free)                                     refuse = 1'b1;
          else if (expired)                                        refuse = 1'b1;
        LAND, DRAIN: begin
          entry_read = entry_kind != KIND_HEADER;
          finish     = entry_kind != KIND_SAMPLES;
        end
        default: ;
      endcase
    if (admit || refuse) entry_read = 1'b1;

    // A loss refuses the waiting header but leaves it in the FIFO for the flush. The read
    // register holds it while the port is closed, so its fields stay valid in this clock.
    if (lose && state == WAIT_OWNER) refuse = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= FLUSH_WAIT;
      link_up      <= 1'b0;
      need_start   <= 1'b1;
      pass_pending <= 1'b0;
      loss_taken   <= 1'b0;
      sample       <= '0;
    end else begin
      // The loss follows the end entry of the record that declared it, so the
      // record is counted and flagged first.
      loss_taken <= entry_read && entry_kind == KIND_END && entry_loss;

      if (!sram_owned) pass_pending <= 1'b0;

      if (running && !link_up && trained_seen && !lost_seen && fifo_active) link_up <= 1'b1;

      if (halt) begin
        if (fifo_active) state <= FLUSH_START;
        else             state <= FLUSH_WAIT;
        link_up    <= 1'b0;
        need_start <= 1'b1;
      end else
        case (state)
          FLUSH_START:
            if (!fifo_active) state <= FLUSH_WAIT;

          // After a loss carried in an entry the receiver shows trained until the
          // flush resets it, so the bridge waits to see it low before it reopens.
          // The end of a stop hold flushes again, so the bridge reopens only
          // after a flush that follows the return's link reset.
          FLUSH_WAIT:
            if (hold_end)                                        state <= FLUSH_START;
            else if (fifo_active && !trained_seen && !stop_hold) state <= IDLE;

          IDLE, WAIT_OWNER: begin
            // a refused sequence start ends the wait too, so the rest of its frame can land
            if ((admit || refuse) && entry_sequence_start) need_start <= 1'b0;
            if (admit) begin
              state  <= LAND;
              sample <= '0;
            end else if (refuse)  state <= DRAIN;
            else if (state == IDLE && !entry_empty && entry_kind == KIND_HEADER)
              state <= WAIT_OWNER;
            else if (!fifo_active) state <= FLUSH_WAIT;
          end

          LAND, DRAIN:
            if (finish) begin
              state <= IDLE;
              if (state == LAND && entry_kind == KIND_END && entry_crc_ok) pass_pending <= 1'b1;
            end else if (state == LAND && entry_read && entry_half) sample <= sample + 1'b1;

          default: state <= FLUSH_START;
        endcase

      // a header is admitted again only from a sequence start after the accept bit is set
      if (!accept) need_start <= 1'b1;
    end

  // SRAM WRITES
  // Sample k of a record goes to bank k mod 4 at address k div 4. An entry
  // carries the even or the odd channels of one sample period.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sram_write   <= '0;
      sram_bank    <= '0;
      sram_address <= '0;
      sram_data    <= '0;
    end else begin
      sram_write <= '0;
      if (state == LAND && !lose && !entry_empty && entry_kind == KIND_SAMPLES &&
          sample < record_length) begin
        sram_bank    <= sample[1:0];
        sram_address <= sample[$clog2(BANK_WORDS)+1:2];
        for (int j = 0; j < NUM_CHANNELS / 2; j++) begin
          sram_write[2*j + int'(entry_half)] <= 1'b1;
          sram_data[2*j + int'(entry_half)]  <= entry[12*j +: SAMPLE_BITS];
        end
      end
    end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header_seen           <= 1'b0;
      header_admitted       <= 1'b0;
      header_sequence_start <= 1'b0;
      header_commit         <= 1'b0;
      header_index          <= '0;
      header_counter        <= '0;
      record_done           <= 1'b0;
      record_admitted       <= 1'b0;
      record_crc_ok         <= 1'b0;
      record_loss           <= 1'b0;
      loss                  <= 1'b0;
      loss_landing          <= 1'b0;
      loss_delayed          <= 1'b0;
      refused_count         <= '0;
    end else begin
      header_seen <= admit || refuse;
      record_done <= finish;

      // The controller takes one event per clock, so a loss that refuses a waiting header
      // is reported a clock after the refusal.
      loss         <= lose && !refuse || loss_delayed;
      loss_delayed <= lose && refuse;
      if (admit || refuse) begin
        header_admitted       <= admit;
        header_sequence_start <= entry_sequence_start;
        header_commit         <= takes_commit;
        header_index          <= entry_index;
        header_counter        <= entry_counter;
      end
      if (refuse && refused_count != '1) refused_count <= refused_count + 1'b1;
      if (finish) begin
        record_admitted <= state == LAND;
        record_crc_ok   <= entry_kind == KIND_END && entry_crc_ok;
        record_loss     <= entry_kind == KIND_END && entry_loss;
      end
      if (lose) loss_landing <= state == LAND;
    end

endmodule
