// Trace capture: one status word per core clock, queued for the SDRAM.
module trace_cap
  import slice_pkg::*;
(
  input  logic                                          clk,             // clk_core
  input  logic                                          rst_n,

  // SLICE STATUS, sampled every core clock
  input  logic        [NUM_CHANNELS-1:0]                quad_take,       // the gather takes a quad
  input  lane_delay_t [NUM_CHANNELS-1:0][NUM_LANES-1:0] quad_lane,       // lanes of that quad
  input  logic        [NUM_CHANNELS-1:0]                walker_empty,    // pair in progress, no quad ready
  input  logic        [NUM_CHANNELS-1:0]                gather_stall,    // gather holds its oldest quad
  input  logic        [NUM_CHANNELS-1:0]                bank_conflict,   // arbiter leaves a request ungranted
  input  logic        [NUM_LANES-1:0]                   lane_valid,      // lane sums a pixel
  input  logic                                          beamforming,     // the beamformer owns the SRAM
  input  logic        [3:0]                             source_index,
  input  logic                                          sequence_begin,  // SRAM taken for a sequence-start record

  // REGISTER PORT
  input  logic                                          trace_enable,    // CONTROL bit 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [9:0]                             control,         // TRACE_CONTROL, bit 3 unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                          command_write,   // TRACE_COMMAND written in this clock
  input  logic        [2:0]                             command,
  input  logic                                          read_address_write,
  input  logic        [22:0]                            read_address_data,
  input  logic        [15:0]                            read_length,     // TRACE_READ_LENGTH
  input  logic                                          status_read,     // TRACE_STATUS read in this clock
  output logic        [9:0]                             status,          // TRACE_STATUS
  output logic        [31:0]                            words,           // TRACE_WORDS
  output logic        [22:0]                            position,        // TRACE_POSITION
  output logic        [22:0]                            read_address,    // TRACE_READ_ADDRESS
  output logic                                          capture_busy,    // armed or running
  output logic                                          memory_ready,

  // CORE-TO-MEMORY FIFO, write side
  output logic                                          entry_write,
  output logic        [34:0]                            entry,
  input  logic                                          entry_full,
  input  logic                                          entry_active,

  // MEMORY SIDE
  input  logic                                          sdram_ready,     // from clk_mem, not synchronized
  input  logic                                          readback_done,   // one clock, end of a readback
  input  logic                                          readback_cut     // with readback_done
);

  // Entry kinds of the core-to-memory FIFO, bits 34:32. A trace word has bit
  // 34 clear, bit 32 on the first word of a capture and bit 33 on its last.
  localparam logic [2:0] KIND_END         = 3'd4;  // the capture ended after the last word queued
  localparam logic [2:0] KIND_READ_START  = 3'd6;  // readback address
  localparam logic [2:0] KIND_READ_LENGTH = 3'd7;  // readback length, follows the address

  localparam logic [1:0] MODE_ONE_SHOT = 2'd1;
  localparam logic [1:0] MODE_RING     = 2'd2;

  // MEMORY STATE
  // The synchronizer is not reset with the core, so the first access after a
  // core reset already sees the state of the memory side.
  logic sdram_seen;

  cdc_sync ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sdram_ready),
    .q     (sdram_seen)
  );

  assign memory_ready = sdram_seen && entry_active;

  // COMMANDS
  typedef enum logic [1:0] {IDLE, ARMED, RUNNING} capture_state_t;

  capture_state_t state;
  logic           sample_valid;                    // a word waits in the write stage
  logic           end_pending;                     // an end mark waits for room after an overflow
  logic           readback_busy;
  logic           arm_request, stop_request, readback_request;
  logic           arm_accept, stop_accept, readback_accept;
  logic           command_refused;
  logic           mode_valid;

  assign arm_request      = command_write && command == 3'b001;
  assign stop_request     = command_write && command == 3'b010;
  assign readback_request = command_write && command == 3'b100;
  assign mode_valid       = control[1:0] == MODE_ONE_SHOT || control[1:0] == MODE_RING;

  assign arm_accept      = arm_request && trace_enable && mode_valid && memory_ready &&
                           state == IDLE && !sample_valid && !end_pending && !readback_busy;
  assign stop_accept     = stop_request && state != IDLE;
  assign readback_accept = readback_request && state == IDLE && !sample_valid && memory_ready &&
                           !readback_busy && read_length != 16'd0;
  assign command_refused = command_write && command != 3'b000 &&
                           !(arm_accept || stop_accept || readback_accept);

  // CAPTURE CONTROL
  // A word is taken for this clock while running, or when an armed capture
  // sees its sequence start. The write stage can end the capture a clock
  // later, and then drops the word taken meanwhile.
  logic       one_shot;
  logic [3:0] channel;
  logic [1:0] lane;
  logic       take_now;
  logic       end_now;                             // the write stage ends the capture
  logic       lost;                                // the memory side is in reset or flushing

  assign lost     = !memory_ready;
  assign take_now = (state == RUNNING || (state == ARMED && sequence_begin)) &&
                    trace_enable && !lost && !end_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state    <= IDLE;
      one_shot <= 1'b0;
      channel  <= '0;
      lane     <= '0;
    end else begin
      if (state != IDLE && (end_now || lost || !trace_enable || stop_accept))
        state <= IDLE;
      else if (state == ARMED && sequence_begin)
        state <= RUNNING;
      else if (arm_accept && control[2])
        state <= ARMED;
      else if (arm_accept)
        state <= RUNNING;

      if (arm_accept) begin
        one_shot <= control[1:0] == MODE_ONE_SHOT;
        channel  <= control[7:4];
        lane     <= control[9:8];
      end
    end

  // TRACE WORD
  // The word keeps the upper four fraction bits and no active flag.
  /* verilator lint_off UNUSEDSIGNAL */
  lane_delay_t selected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] word_now;

  lane_delay_t candidates [NUM_CHANNELS * NUM_LANES];

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
      assign candidates[c * NUM_LANES + l] = quad_lane[c][l];
    end
  end

  assign selected = candidates[{channel, lane}];

  assign word_now[17:0]  = quad_take[channel] ? {selected.index, selected.frac[5:2]} : 18'd0;
  assign word_now[18]    = quad_take[channel];
  assign word_now[19]    = walker_empty[channel];
  assign word_now[20]    = gather_stall[channel];
  assign word_now[21]    = bank_conflict[channel];
  assign word_now[22]    = |bank_conflict;
  assign word_now[26:23] = lane_valid;
  assign word_now[27]    = beamforming;
  assign word_now[31:28] = beamforming ? source_index : 4'd0;

  // WRITE STAGE
  // The last word of a capture carries its mark, so the memory side writes
  // the tail at once. A capture that ends without writing the word of this
  // clock ends after the word in this stage.
  logic [31:0] sample_word;
  logic        sample_last;                        // a stop was taken with this word
  logic        first_pending;                      // no word of this capture written yet
  logic        sample_write;
  logic        last_address;
  logic        write_last;
  logic        end_write;

  assign last_address = position == '1;
  assign sample_write = sample_valid && entry_active && !entry_full;
  assign end_now      = sample_valid && (!entry_active || entry_full ||
                                         (one_shot && last_address));
  assign write_last   = sample_last || (one_shot && last_address) ||
                        (state == RUNNING && !take_now);
  assign end_write    = end_pending && !sample_valid && entry_active && !entry_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_last  <= 1'b0;
      sample_word  <= '0;
    end else begin
      sample_valid <= take_now;
      sample_last  <= take_now && stop_accept;
      sample_word  <= word_now;
    end

  // READBACK REQUEST
  // The address and length go through the FIFO behind the capture, so the
  // memory side has written every trace word before it reads any back.
  logic [1:0]  request_left;                       // entries still to write
  logic [22:0] request_address;
  logic [15:0] request_length;
  logic        request_write;

  assign request_write = request_left != 2'd0 && !sample_valid && !end_pending &&
                         entry_active && !entry_full;

  // FIFO ENTRY
  always_comb begin
    entry_write = sample_write || end_write || request_write;
    if (sample_valid)
      entry = {1'b0, write_last, first_pending, sample_word};
    else if (end_pending)
      entry = {KIND_END, 32'd0};
    else if (request_left == 2'd2)
      entry = {KIND_READ_START, 9'd0, request_address};
    else
      entry = {KIND_READ_LENGTH, 16'd0, request_length};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                                      end_pending <= 1'b0;
    else if (!entry_active)                          end_pending <= 1'b0;
    else if (sample_valid && entry_full)             end_pending <= !first_pending;
    else if (end_write)                              end_pending <= 1'b0;

  // STATUS AND COUNTERS
  logic full, wrapped, overflow, stopped_by_reset, refused, cut;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      words            <= '0;
      position         <= '0;
      first_pending    <= 1'b0;
      full             <= 1'b0;
      wrapped          <= 1'b0;
      overflow         <= 1'b0;
      stopped_by_reset <= 1'b0;
    end else if (arm_accept) begin
      words            <= '0;
      position         <= '0;
      first_pending    <= 1'b1;
      full             <= 1'b0;
      wrapped          <= 1'b0;
      overflow         <= 1'b0;
      stopped_by_reset <= 1'b0;
    end else begin
      if (sample_write) begin
        if (words != '1) words <= words + 1'b1;
        position      <= position + 1'b1;
        first_pending <= 1'b0;
        if (last_address) begin
          if (one_shot) full    <= 1'b1;
          else          wrapped <= 1'b1;
        end
      end
      if (sample_valid && entry_active && entry_full) overflow <= 1'b1;
      if ((sample_valid && !entry_active) || (state != IDLE && lost)) stopped_by_reset <= 1'b1;
    end

  // READBACK STATE
  // A lost memory side ends the readback, whether or not its packet began.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      readback_busy   <= 1'b0;
      request_left    <= '0;
      request_address <= '0;
      request_length  <= '0;
      read_address    <= '0;
      cut             <= 1'b0;
    end else begin
      if (readback_accept) begin
        readback_busy   <= 1'b1;
        request_left    <= 2'd2;
        request_address <= read_address;
        request_length  <= read_length;
        cut             <= 1'b0;
      end else if (readback_busy && lost) begin
        readback_busy <= 1'b0;
        request_left  <= '0;
        cut           <= 1'b1;
      end else begin
        if (request_write) request_left <= request_left - 1'b1;
        if (readback_done && readback_busy && request_left == 2'd0) begin
          readback_busy <= 1'b0;
          if (readback_cut) cut <= 1'b1;
        end
      end
      if (arm_accept) cut <= 1'b0;

      // the address moves on at the command, so a write during the readback sets the next one
      if (readback_accept)         read_address <= read_address + 23'(read_length);
      else if (read_address_write) read_address <= read_address_data;
    end

  // An event in the clock of the read stays set for the next read.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)               refused <= 1'b0;
    else if (command_refused) refused <= 1'b1;
    else if (status_read)     refused <= 1'b0;

  // The last word is still running while it waits in the write stage, so a
  // capture that reads as stopped also has its final count.
  logic running;

  assign running = state == RUNNING || sample_valid;
  assign status  = {cut, refused, readback_busy, memory_ready, stopped_by_reset, overflow,
                    wrapped, full, running, state == ARMED};

  assign capture_busy = state != IDLE || sample_valid;

endmodule
