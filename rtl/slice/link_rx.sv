// Word alignment, record parsing and CRC check of the channel link, on the word clock.
module link_rx #(
  parameter  int SETTLE_WORDS  = 8,                 // after each alignment step
  parameter  int CLEAN_WORDS   = 12,                // pure frame words before locking
  parameter  int TRAIN_PERIODS = 4,                 // normal periods before trained
  localparam int ENTRY_BITS    = 99,
  localparam int TIME_BITS     = 10
) (
  input  logic                  clk,                // word clock, 120 MHz
  input  logic                  rst_n,              // link domain
  input  logic                  monitor_rst_n,      // power-on only

  // PHY
  input  logic [3:0]            frame_word,         // bit 3 the earliest
  input  logic [7:0][3:0]       data_word,
  output logic                  slip,

  // LINK TO CORE FIFO
  output logic                  entry_write,
  output logic [ENTRY_BITS-1:0] entry,
  input  logic                  fifo_full,
  input  logic                  fifo_active,
  input  logic [TIME_BITS-1:0]  time_gray,          // core clock count
  input  logic                  hold,               // core clock, set through a clock stop and its gearing start

  // STATUS
  output logic                  trained,
  output logic                  lost,
  output logic                  clock_toggle,       // runs through link resets
  output logic [2:0]            illegal_gray        // illegal periods while trained, runs through link resets
);

  localparam logic [1:0]  KIND_SAMPLES = 2'd0;
  localparam logic [1:0]  KIND_HEADER  = 2'd1;
  localparam logic [1:0]  KIND_END     = 2'd2;
  localparam logic [23:0] FRAME_NORMAL = 24'hFFF000;
  localparam logic [23:0] FRAME_HEADER = 24'h000FFF;
  localparam logic [31:0] CRC_INIT     = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLY     = 32'h04C1_1DB7;

  // CRC-32/MPEG-2 over the top `bits` bits of `data`, MSB first
  function automatic logic [31:0] crc32_update(logic [31:0] crc, logic [31:0] data,
                                               int unsigned bits);
    logic [31:0] next = crc;
    for (int i = 31; i >= 0; i--)
      if (32 - i <= bits)
        next = {next[30:0], 1'b0} ^ (next[31] ^ data[i] ? CRC_POLY : 32'd0);
    return next;
  endfunction

  // CLOCK TOGGLE
  logic [3:0] toggle_divider;

  always_ff @(posedge clk or negedge monitor_rst_n)
    if (!monitor_rst_n) toggle_divider <= '0;
    else                toggle_divider <= toggle_divider + 1'b1;

  assign clock_toggle = toggle_divider[3];

  // INPUT AND BIT SHIFT
  // Lane 8 is the frame pair. The divider slip moves the word boundary by two
  // bits, and the shift by one bit here covers the odd offsets.
  logic [8:0][3:0] raw, raw_last, shifted, word;
  logic [3:0]      frame_last;
  logic            bit_shift;

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    assign shifted[lane] = {raw_last[lane][0], raw[lane][3:1]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      raw        <= '0;
      raw_last   <= '0;
      word       <= '0;
      frame_last <= '0;
    end else begin
      raw        <= {frame_word, data_word};
      raw_last   <= raw;
      word       <= bit_shift ? shifted : raw;
      frame_last <= word[8];
    end

  logic frame_pure, frame_rise;

  assign frame_pure = word[8] == 4'h0 || word[8] == 4'hF;
  assign frame_rise = frame_last == 4'h0 && word[8] == 4'hF;

  // ALIGNMENT
  typedef enum logic [2:0] {SETTLE, CHECK, LOCK, CONFIRM, TRAINED, LOST} align_state_t;

  align_state_t align_state;
  logic [7:0]   count;
  logic [2:0]   phase;                              // word index of `word`
  logic         period_valid;
  logic         period_normal, period_header;
  logic         run;
  logic         lose;                               // loss rule fired this clock

  // The hold reads set in reset, so the receiver stays in SETTLE from the link
  // reset until the hold is seen low.
  logic hold_seen;

  cdc_sync #(.RESET_VALUE(1'b1)) hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hold),
    .q     (hold_seen)
  );

  assign run = fifo_active && !hold_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      align_state <= SETTLE;
      count       <= '0;
      bit_shift   <= 1'b0;
      slip        <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (!run) begin
        align_state <= SETTLE;
        count       <= '0;
      end else begin
        case (align_state)
          SETTLE:
            if (count == 8'(SETTLE_WORDS - 1)) begin
              align_state <= CHECK;
              count       <= '0;
            end else count <= count + 1'b1;

          CHECK, LOCK:
            if (!frame_pure) begin
              align_state <= SETTLE;
              count       <= '0;
              bit_shift   <= !bit_shift;
              slip        <= bit_shift;
            end else if (align_state == LOCK) begin
              if (frame_rise) begin
                align_state <= CONFIRM;
                count       <= '0;
              end
            end else if (count == 8'(CLEAN_WORDS - 1)) begin
              align_state <= LOCK;
              count       <= '0;
            end else count <= count + 1'b1;

          CONFIRM:
            if (period_valid) begin
              if (!period_normal && !period_header) begin
                align_state <= CHECK;
                count       <= '0;
              end else if (period_normal) begin
                if (count == 8'(TRAIN_PERIODS - 1)) align_state <= TRAINED;
                count <= count + 1'b1;
              end
            end

          TRAINED:
            if (lose) align_state <= LOST;

          default: ;
        endcase
      end
    end

  // PERIOD ASSEMBLY
  logic [19:0]       frame_shift;
  logic [23:0]       frame_next;
  logic [7:0][19:0]  data_shift, data_shift_next;
  logic [7:0][23:0]  period_data, period_data_next;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    assign data_shift_next[pair]  = {data_shift[pair][15:0], word[pair]};
    assign period_data_next[pair] = {data_shift[pair], word[pair]};
  end

  assign frame_next = {frame_shift, word[8]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase         <= '0;
      frame_shift   <= '0;
      data_shift    <= '0;
      period_data   <= '0;
      period_valid  <= 1'b0;
      period_normal <= 1'b0;
      period_header <= 1'b0;
    end else begin
      frame_shift <= frame_next[19:0];
      data_shift  <= data_shift_next;

      period_valid <= 1'b0;
      if (align_state == LOCK && frame_pure && frame_rise) phase <= 3'd1;
      else if (phase == 3'd5) begin
        phase         <= '0;
        period_data   <= period_data_next;
        period_valid  <= align_state == CONFIRM || align_state == TRAINED;
        period_normal <= frame_next == FRAME_NORMAL;
        period_header <= frame_next == FRAME_HEADER;
      end else phase <= phase + 1'b1;
    end

  // Slot c of the period is channel c: bits 23:12 of pair c/2 for even c
  logic [15:0][11:0] slot;

  for (genvar c = 0; c < 16; c++) begin : g_slot
    assign slot[c] = c % 2 == 0 ? period_data[c/2][23:12] : period_data[c/2][11:0];
  end

  // RECORD PARSING
  // The period registers hold a period for the six clocks after it completes.
  // Its entries leave in the first two, and a trailer is checked in the
  // second, once the CRC has taken the last sample period.
  typedef enum logic [1:0] {IDLE, SAMPLES, TRAILER} record_state_t;

  record_state_t record_state;
  logic [12:0]   remaining;                         // sample periods still due
  logic [12:0]   header_length;
  logic [31:0]   crc, crc_field;
  logic          crc_match;
  logic [1:0]    illegal_run, fail_run;
  logic          take_header, take_samples, take_trailer, truncate;
  logic          check_trailer;
  logic          period_illegal;

  assign header_length = {1'b0, slot[1]} + 13'd1;
  assign crc_field     = {slot[0], slot[1], slot[2][11:4]};
  assign crc_match     = crc_field == crc;

  // LEGAL PERIODS
  // The header pattern is legal only between records. Where a sample or
  // trailer period is due it is illegal, and it still ends the record as
  // failed and starts the next one.
  assign period_illegal = period_valid && (period_header ? record_state != IDLE : !period_normal);

  always_comb begin
    take_header  = 1'b0;
    take_samples = 1'b0;
    take_trailer = 1'b0;
    truncate     = 1'b0;
    if (period_valid && align_state == TRAINED) begin
      if (period_header) begin
        take_header = 1'b1;
        truncate    = record_state != IDLE;
      end else if (record_state == SAMPLES) take_samples = 1'b1;
      else if (record_state == TRAILER)     take_trailer = 1'b1;
    end
  end

  // Loss rules: two illegal periods in a row, two failed records in a row,
  // or an entry that the FIFO cannot take
  logic overflow;
  logic record_failed, record_passed;
  logic loss_in_entry;                              // the failed record's end entry carries the loss
  logic loss_queued;                                // that entry has gone out
  logic loss_pending;

  assign overflow      = entry_write && fifo_full;
  assign record_failed = truncate || check_trailer && !crc_match;
  assign record_passed = check_trailer && crc_match;

  always_comb begin
    lose = overflow;
    if (period_illegal && illegal_run != 2'd0) lose = 1'b1;
    if (record_failed && fail_run != 2'd0) lose = 1'b1;
  end

  // A record cut by the second illegal period in a row is abandoned. When the
  // failed record alone declares the loss, its end entry still goes out.
  assign loss_in_entry = record_failed && fail_run != 2'd0 && !(period_illegal && illegal_run != 2'd0);

  // The end entry is lost if it meets a full FIFO, and the loss is then shown directly
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                         loss_queued <= 1'b0;
    else if (!run || overflow)                          loss_queued <= 1'b0;
    else if (align_state == TRAINED && loss_in_entry)   loss_queued <= 1'b1;

  // Both cross to the core clock, so they leave from flops. A loss that travels
  // in an end entry is not shown here, so the core takes it in record order,
  // and the receiver reads trained until the flush resets it.
  assign loss_pending = align_state == TRAINED ? loss_in_entry
                                               : align_state == LOST && loss_queued && !overflow;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trained <= 1'b0;
      lost    <= 1'b0;
    end else begin
      trained <= run && (align_state == TRAINED && !lose || loss_pending);
      lost    <= run && (align_state == LOST || align_state == TRAINED && lose) && !loss_pending;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_state  <= IDLE;
      remaining     <= '0;
      illegal_run   <= '0;
      fail_run      <= '0;
      check_trailer <= 1'b0;
    end else if (align_state != TRAINED || !run) begin
      record_state  <= IDLE;
      remaining     <= '0;
      illegal_run   <= '0;
      fail_run      <= '0;
      check_trailer <= 1'b0;
    end else begin
      check_trailer <= take_trailer;
      if (period_valid)
        illegal_run <= period_illegal ? 2'd1 : 2'd0;
      if (record_failed)      fail_run <= 2'd1;
      else if (record_passed) fail_run <= 2'd0;

      if (take_header) begin
        record_state <= SAMPLES;
        remaining    <= header_length;
      end else if (take_samples) begin
        remaining <= remaining - 1'b1;
        if (remaining == 13'd1) record_state <= TRAILER;
      end else if (take_trailer) record_state <= IDLE;
    end

  // ILLEGAL PERIOD COUNT
  // The count is kept in gray code alone, so an enable cut by an asynchronous
  // link reset leaves either the old or the new count.
  logic       illegal_period;
  logic [2:0] illegal_binary, illegal_next;

  assign illegal_period = period_illegal && align_state == TRAINED && run;

  assign illegal_binary = {illegal_gray[2], ^illegal_gray[2:1], ^illegal_gray};
  assign illegal_next   = (illegal_binary + 1'b1) ^ ((illegal_binary + 1'b1) >> 1);

  always_ff @(posedge clk or negedge monitor_rst_n)
    if (!monitor_rst_n)      illegal_gray <= '0;
    else if (illegal_period) illegal_gray <= illegal_next;

  // CRC
  // A period of a record is loaded into a shift register and fed one word per
  // clock in the six clocks that follow, so the loop holds only the XOR
  // network and the restart select.
  logic [5:0][31:0] period_words, feed_words;
  logic [5:0]       feeding;
  logic             restart;

  for (genvar w = 0; w < 6; w++) begin : g_word
    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign period_words[w][31 - 4*pair -: 4] = period_data[pair][23 - 4*w -: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc        <= CRC_INIT;
      feed_words <= '0;
      feeding    <= '0;
      restart    <= 1'b0;
    end else begin
      if (feeding[0]) crc <= crc32_update(restart ? CRC_INIT : crc, feed_words[0], 32);
      if (take_header || take_samples) begin
        feed_words <= period_words;
        feeding    <= '1;
        restart    <= take_header;
      end else begin
        feed_words <= {32'd0, feed_words[5:1]};
        feeding    <= {1'b0, feeding[5:1]};
        if (feeding[0]) restart <= 1'b0;
      end
    end

  // ARRIVAL STAMP
  // Each header carries the core clock count of its arrival, so the bridge can
  // judge a waiting header by its age.
  logic [TIME_BITS-1:0] time_seen, arrival;

  cdc_sync #(.WIDTH(TIME_BITS)) time_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (time_gray),
    .q     (time_seen)
  );

  for (genvar i = 0; i < TIME_BITS; i++) begin : g_arrival
    assign arrival[i] = ^time_seen[TIME_BITS-1:i];
  end

  // ENTRIES
  // At most two entries per period: the even and odd slots of a sample
  // period, the end of a truncated record and the header that cut it, or the
  // end of a record after its trailer check.
  logic [1:0]  second_kind;
  logic        second_write;
  logic [95:0] samples_even, samples_odd, header_fields;

  for (genvar j = 0; j < 8; j++) begin : g_half
    assign samples_even[12*j +: 12] = slot[2*j];
    assign samples_odd[12*j +: 12]  = slot[2*j + 1];
  end

  assign header_fields = {45'd0,
                          arrival,                          // core clocks
                          slot[3], slot[2],                 // emission counter
                          slot[1],                          // record length - 1
                          slot[0][11],                      // sequence start
                          slot[0][3:0]};                    // virtual-source index

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entry_write  <= 1'b0;
      entry        <= '0;
      second_write <= 1'b0;
      second_kind  <= KIND_SAMPLES;
    end else begin
      entry_write  <= 1'b0;
      second_write <= 1'b0;
      if (align_state == TRAINED && run && (!lose || loss_in_entry)) begin
        if (take_samples) begin
          entry_write  <= 1'b1;
          entry        <= {KIND_SAMPLES, 1'b0, samples_even};
          second_write <= 1'b1;
          second_kind  <= KIND_SAMPLES;
        end else if (truncate) begin
          entry_write  <= 1'b1;
          entry        <= {KIND_END, 1'b0, 93'd0, loss_in_entry, 1'b1, 1'b0};
          second_write <= 1'b1;
          second_kind  <= KIND_HEADER;
        end else if (take_header) begin
          entry_write <= 1'b1;
          entry       <= {KIND_HEADER, 1'b0, header_fields};
        end else if (check_trailer) begin
          entry_write <= 1'b1;
          entry       <= {KIND_END, 1'b0, 93'd0, loss_in_entry, 1'b0, crc_match};
        end else if (second_write) begin
          entry_write <= 1'b1;
          entry       <= second_kind == KIND_HEADER ? {KIND_HEADER, 1'b0, header_fields}
                                                    : {KIND_SAMPLES, 1'b1, samples_odd};
        end
      end
    end

endmodule
