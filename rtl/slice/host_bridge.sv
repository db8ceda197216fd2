// Host side of the slice: USB FIFO bridge pins, command parser and packet transmitter.
module host_bridge #(
  parameter int INPUT_STAGES  = 0,                 // register stages from the bridge pins
  parameter int OUTPUT_STAGES = 0                  // register stages to the bridge pins
) (
  input  logic        clk,                         // clk_host, from the bridge
  input  logic        rst_n,
  input  logic        core_rst_n,                  // core domain reset, not synchronized to clk

  // USB FIFO BRIDGE PINS
  input  logic [31:0] usb_data_in,
  input  logic [3:0]  usb_be_in,
  output logic [31:0] usb_data_out,
  output logic        usb_data_oe,
  output logic [3:0]  usb_be_out,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n,

  // REGISTER REQUESTS, source side of the handshake to reg_ctrl
  output logic        request_valid,
  output logic        request_write,
  output logic        request_read,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [7:0]  request_errors,              // dropped command words
  input  logic        request_ready,
  input  logic        request_done,
  input  logic [31:0] request_rdata,

  // FRAME WORDS, read side of the core-to-host FIFO
  input  logic        frame_empty,
  input  logic [32:0] frame_word,                  // bit 32 marks status word 0
  input  logic        frame_active,
  output logic        frame_read,

  // FRAME TAKEN, source side of the handshake to the core
  output logic        taken_valid,
  output logic [31:0] taken_frame,
  input  logic        taken_ready,

  // TRACE WORDS, read side of the memory-to-host FIFO
  input  logic        trace_empty,
  input  logic [32:0] trace_word,                  // bit 32 marks the length word of a block
  input  logic        trace_active,
  output logic        trace_read
);

  localparam logic [7:0]  COMMAND_MARK  = 8'h5A;
  localparam logic [7:0]  PACKET_MARK   = 8'hA5;
  localparam logic [7:0]  OP_WRITE      = 8'h01;
  localparam logic [7:0]  OP_READ       = 8'h02;
  localparam logic [7:0]  TYPE_REGISTER = 8'h01;
  localparam logic [7:0]  TYPE_FRAME    = 8'h02;
  localparam logic [7:0]  TYPE_TRACE    = 8'h03;
  localparam logic [7:0]  TYPE_ABORT    = 8'h04;
  localparam int          RX_DEPTH      = 8;
  localparam int          TX_BURST      = 64;      // words before the bus may turn to reading
  localparam int          RX_BURST      = 16;
  localparam int          PIN_DELAY     = INPUT_STAGES + OUTPUT_STAGES;

  // INPUT REGISTERS
  // The bridge answers a strobe at the pins, so the RXF_N or TXE_N that goes
  // with a strobe arrives here PIN_DELAY clocks later than without pin
  // registers. The strobe histories wait for it.
  logic [31:0]        data_in_q;
  logic               whole_in_q;                  // all four byte enables set
  logic               txe_n_q;
  logic               rxf_n_q;
  logic [PIN_DELAY:0] read_history;                // bit i: RD_N and OE_N low i + 1 clocks ago
  logic [PIN_DELAY:0] write_history;               // bit i: WR_N low i + 1 clocks ago
  logic               word_arrived;                // data_in_q holds a transferred word
  logic               offer_check;                 // the offer answered in this clock

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      txe_n_q       <= 1'b1;
      rxf_n_q       <= 1'b1;
      read_history  <= '0;
      write_history <= '0;
    end else begin
      txe_n_q       <= usb_txe_n;
      rxf_n_q       <= usb_rxf_n;
      read_history  <= (PIN_DELAY + 1)'({read_history, !usb_rd_n && !usb_oe_n});
      write_history <= (PIN_DELAY + 1)'({write_history, !usb_wr_n});
    end

  assign word_arrived = read_history[PIN_DELAY] && !rxf_n_q;
  assign offer_check  = write_history[PIN_DELAY];

  always_ff @(posedge clk) begin
    data_in_q  <= usb_data_in;
    whole_in_q <= usb_be_in == 4'hF;
  end

  // CORE RESET
  // No word is read from the bridge while the core is in reset. Words that
  // are already in the buffer stay there and are carried out after the reset.
  logic core_running;

  cdc_sync core_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // RECEIVE BUFFER
  logic [32:0]                 rx_words [RX_DEPTH];   // bit 32: all byte enables set
  logic [$clog2(RX_DEPTH)-1:0] rx_head, rx_tail;
  logic [$clog2(RX_DEPTH):0]   rx_count;
  logic                        rx_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_head  <= '0;
      rx_tail  <= '0;
      rx_count <= '0;
    end else begin
      if (word_arrived) rx_tail <= rx_tail + 1'b1;
      if (rx_pop)       rx_head <= rx_head + 1'b1;
      rx_count <= rx_count + 4'(word_arrived) - 4'(rx_pop);
    end

  always_ff @(posedge clk)
    if (word_arrived) rx_words[rx_tail] <= {whole_in_q, data_in_q};

  // COMMAND PARSER
  typedef enum logic [1:0] {COMMAND, WRITE_DATA, ISSUE, WAIT_DONE} parse_state_t;

  parse_state_t parse_state;
  logic [23:0]  command_word;                      // opcode and address
  logic         response_pending;                  // a read packet waits to be sent
  logic [15:0]  response_address;
  logic [31:0]  response_data;
  logic         response_sent;
  logic         request_is_read;
  logic [31:0]  rx_word;
  logic         rx_whole;
  logic         rx_ready;

  assign {rx_whole, rx_word} = rx_words[rx_head];
  assign rx_ready = rx_count != 0;
  assign rx_pop   = rx_ready && (parse_state == COMMAND || parse_state == WRITE_DATA);

  assign request_valid   = (parse_state == ISSUE && !(request_read && response_pending)) ||
                           (parse_state == COMMAND && !rx_ready && request_errors != 0);
  assign request_write   = parse_state == ISSUE && command_word[23:16] == OP_WRITE;
  assign request_read    = parse_state == ISSUE && command_word[23:16] == OP_READ;
  assign request_address = command_word[15:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      parse_state      <= COMMAND;
      command_word     <= '0;
      request_wdata    <= '0;
      request_errors   <= '0;
      request_is_read  <= 1'b0;
      response_pending <= 1'b0;
      response_address <= '0;
      response_data    <= '0;
    end else begin
      if (response_sent) response_pending <= 1'b0;

      case (parse_state)
        COMMAND:
          if (rx_ready) begin
            command_word <= rx_word[23:0];
            if (rx_whole && rx_word[31:24] == COMMAND_MARK && rx_word[23:16] == OP_WRITE)
              parse_state <= WRITE_DATA;
            else if (rx_whole && rx_word[31:24] == COMMAND_MARK && rx_word[23:16] == OP_READ)
              parse_state <= ISSUE;
            else if (request_errors != 8'hFF)
              request_errors <= request_errors + 1'b1;
          end else if (request_valid && request_ready) begin
            request_errors <= '0;
            parse_state    <= WAIT_DONE;
          end
        WRITE_DATA:
          // a data word with an enable clear is dropped, and the next word is the data
          if (rx_ready && rx_whole) begin
            request_wdata <= rx_word;
            parse_state   <= ISSUE;
          end else if (rx_ready && request_errors != 8'hFF)
            request_errors <= request_errors + 1'b1;
        ISSUE:
          // a second read waits until the packet of the first has gone
          if (request_valid && request_ready) begin
            request_errors  <= '0;
            request_is_read <= request_read;
            parse_state     <= WAIT_DONE;
          end
        WAIT_DONE:
          if (request_done) begin
            if (request_is_read) begin
              response_pending <= 1'b1;
              response_address <= command_word[15:0];
              response_data    <= request_rdata;
            end
            request_is_read <= 1'b0;
            parse_state     <= COMMAND;
          end
        default: parse_state <= COMMAND;
      endcase
    end

  // TRANSMIT QUEUE
  // Two words: the one on the pins and the next.
  logic [31:0] tx_words [2];
  logic [1:0]  tx_count;
  logic        tx_push;
  logic [31:0] tx_push_word;
  logic        tx_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_count <= '0;
    end else begin
      tx_count <= tx_count + 2'(tx_push) - 2'(tx_taken);
    end

  always_ff @(posedge clk) begin
    if (tx_taken) tx_words[0] <= tx_words[1];
    if (tx_push) begin
      if (tx_count == 2'd0 || (tx_count == 2'd1 && tx_taken)) tx_words[0] <= tx_push_word;
      else                                                    tx_words[1] <= tx_push_word;
    end
  end

  // PACKET TRANSMITTER
  // Packets are never interleaved. A frame or trace packet whose source is
  // flushed after its header went out is filled up with zero words and
  // followed by an abort packet, so the host stays in step with the lengths.
  typedef enum logic [3:0] {
    IDLE, REGISTER_HEADER, REGISTER_ADDRESS, REGISTER_DATA, FRAME_STATUS, FRAME_HEADER,
    FRAME_STATUS_OUT, FRAME_PIXELS, TRACE_HEADER, TRACE_WORDS, FILL, ABORT_HEADER,
    LAST_WORD, REPORT, FRAME_LENGTH
  } packet_state_t;

  packet_state_t packet_state;
  logic [31:0]   status_words [4];
  logic [1:0]    status_index;
  logic [15:0]   words_left;                       // payload words still to push
  logic          tx_room;
  logic [15:0]   pixel_words;
  logic          frame_offer;                      // a frame word is at the FIFO head
  logic          trace_offer;
  logic          frame_start, trace_start;
  logic [31:0]   frame_data, trace_data;

  assign tx_room     = tx_count != 2'd2 || tx_taken;

  // Two planes of lines x depths, from status word 3, registered. It is a
  // balanced sum of shifted depths rather than a multiplier block, which the
  // placer puts wherever one is free, and FRAME_LENGTH waits a clock for it.
  logic [5:0][15:0] pixel_terms;

  always_comb
    for (int bit_index = 0; bit_index < 6; bit_index++)
      pixel_terms[bit_index] = status_words[3][9 + bit_index]
                             ? 16'(status_words[3][8:0]) << (bit_index + 1) : '0;

  always_ff @(posedge clk)
    pixel_words <= ((pixel_terms[0] + pixel_terms[1]) + (pixel_terms[2] + pixel_terms[3])) +
                   (pixel_terms[4] + pixel_terms[5]);

  assign frame_offer = frame_active && !frame_empty;
  assign frame_start = frame_word[32];
  assign frame_data  = frame_word[31:0];
  assign trace_offer = trace_active && !trace_empty;
  assign trace_start = trace_word[32];
  assign trace_data  = trace_word[31:0];

  // A closed FIFO port means a core or host reset, after which the core no
  // longer waits for this frame. Reporting it anyway could finish the push of
  // a new frame with the same number.
  assign taken_frame = status_words[0];
  assign taken_valid = packet_state == REPORT && frame_active;

  always_comb begin
    tx_push       = 1'b0;
    tx_push_word  = '0;
    frame_read    = 1'b0;
    trace_read    = 1'b0;
    response_sent = 1'b0;

    case (packet_state)
      IDLE:
        if (!response_pending) begin
          // a word that does not open a packet is dropped
          frame_read = frame_offer && !frame_start;
          trace_read = !frame_offer && trace_offer;
        end
      REGISTER_HEADER: begin
        tx_push      = tx_room;
        tx_push_word = {PACKET_MARK, TYPE_REGISTER, 16'd2};
      end
      REGISTER_ADDRESS: begin
        tx_push      = tx_room;
        tx_push_word = {16'h0000, response_address};
      end
      REGISTER_DATA: begin
        tx_push       = tx_room;
        tx_push_word  = response_data;
        response_sent = tx_room;
      end
      FRAME_STATUS:
        frame_read = frame_offer && (status_index == 2'd0 || !frame_start);
      FRAME_HEADER: begin
        tx_push      = tx_room && frame_active;
        tx_push_word = {PACKET_MARK, TYPE_FRAME, 16'd4 + pixel_words};
      end
      FRAME_STATUS_OUT: begin
        tx_push      = tx_room;
        tx_push_word = status_words[status_index];
      end
      FRAME_PIXELS: begin
        tx_push      = tx_room && frame_offer && !frame_start;
        tx_push_word = frame_data;
        frame_read   = tx_push;
      end
      TRACE_HEADER: begin
        tx_push      = tx_room;
        tx_push_word = {PACKET_MARK, TYPE_TRACE, words_left};
      end
      TRACE_WORDS: begin
        tx_push      = tx_room && trace_offer && !trace_start;
        tx_push_word = trace_data;
        trace_read   = tx_push;
      end
      FILL: begin
        tx_push      = tx_room;
        tx_push_word = '0;
      end
      ABORT_HEADER: begin
        tx_push      = tx_room;
        tx_push_word = {PACKET_MARK, TYPE_ABORT, 16'd0};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      packet_state <= IDLE;
      status_index <= '0;
      words_left   <= '0;
      for (int i = 0; i < 4; i++) status_words[i] <= '0;
    end else begin
      case (packet_state)
        IDLE:
          if (response_pending)
            packet_state <= REGISTER_HEADER;
          else if (frame_offer && frame_start) begin
            status_index <= '0;
            packet_state <= FRAME_STATUS;
          end else if (trace_offer && trace_start) begin
            words_left   <= trace_data[15:0];
            packet_state <= TRACE_HEADER;
          end
        REGISTER_HEADER:  if (tx_push) packet_state <= REGISTER_ADDRESS;
        REGISTER_ADDRESS: if (tx_push) packet_state <= REGISTER_DATA;
        REGISTER_DATA:    if (tx_push) packet_state <= IDLE;

        // nothing has gone out before the header, so a flush here ends quietly
        FRAME_STATUS:
          if (!frame_active || (frame_offer && status_index != 2'd0 && frame_start))
            packet_state <= IDLE;
          else if (frame_read) begin
            status_words[status_index] <= frame_data;
            status_index <= status_index + 1'b1;
            if (status_index == 2'd3) packet_state <= FRAME_LENGTH;
          end
        FRAME_LENGTH:
          if (frame_active) packet_state <= FRAME_HEADER;
          else              packet_state <= IDLE;
        FRAME_HEADER:
          if (!frame_active)
            packet_state <= IDLE;
          else if (tx_push) begin
            words_left   <= pixel_words;
            packet_state <= FRAME_STATUS_OUT;
          end
        FRAME_STATUS_OUT:
          if (tx_push) begin
            status_index <= status_index + 1'b1;
            if (status_index == 2'd3) begin
              if (words_left == 16'd0) packet_state <= LAST_WORD;
              else                     packet_state <= FRAME_PIXELS;
            end
          end
        FRAME_PIXELS:
          if (!frame_active || (frame_offer && frame_start))
            packet_state <= FILL;
          else if (tx_push) begin
            words_left <= words_left - 1'b1;
            if (words_left == 16'd1) packet_state <= LAST_WORD;
          end

        TRACE_HEADER:
          if (tx_push) begin
            if (words_left == 16'd0) packet_state <= IDLE;
            else                     packet_state <= TRACE_WORDS;
          end
        TRACE_WORDS:
          if (!trace_active || (trace_offer && trace_start))
            packet_state <= FILL;
          else if (tx_push) begin
            words_left <= words_left - 1'b1;
            if (words_left == 16'd1) packet_state <= IDLE;
          end

        FILL:
          if (words_left == 16'd0)
            packet_state <= ABORT_HEADER;
          else if (tx_push)
            words_left <= words_left - 1'b1;
        ABORT_HEADER:
          if (tx_push) packet_state <= IDLE;

        // the frame counts as delivered once the bridge has taken its last word
        LAST_WORD:
          if (!frame_active)         packet_state <= IDLE;
          else if (tx_count == 2'd0) packet_state <= REPORT;
        REPORT:
          if (!frame_active || taken_ready) packet_state <= IDLE;
        default: packet_state <= IDLE;
      endcase
    end

  // BUS DIRECTION AND PIN SEQUENCE
  // A word is offered with WR_N low for one clock, and WR_N then stays high
  // until the registered TXE_N of that edge tells whether the bridge took it,
  // 1 + PIN_DELAY clocks. The next offer would otherwise go out before the
  // slice knows which word it has to be, and the bridge can take a word after
  // refusing the one before it.
  typedef enum logic [1:0] {BUS_IDLE, BUS_WRITE, BUS_OPEN, BUS_READ} bus_state_t;

  localparam logic [PIN_DELAY:0] EARLY_OFFERS = (PIN_DELAY + 1)'((1 << PIN_DELAY) - 1);

  bus_state_t bus_state;
  logic       offer_waiting;                        // an offer whose answer is still to come
  logic [1:0] dead_cycles;
  logic [6:0] burst;
  logic       rx_space;
  logic       rx_allowed;
  logic       rx_wanted;
  logic       tx_waiting;

  assign usb_be_out    = 4'hF;
  assign tx_taken      = offer_check && !txe_n_q;
  assign offer_waiting = (write_history & EARLY_OFFERS) != '0;
  // up to 3 + PIN_DELAY words can be on their way when RD_N is decided
  assign rx_space      = 32'(rx_count) + 3 + PIN_DELAY <= RX_DEPTH;
  assign rx_allowed    = rx_space && core_running;
  assign rx_wanted     = rx_allowed && !rxf_n_q;
  assign tx_waiting    = tx_count != 2'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_state    <= BUS_IDLE;
      usb_data_oe  <= 1'b0;
      usb_data_out <= '0;
      usb_wr_n     <= 1'b1;
      usb_rd_n     <= 1'b1;
      usb_oe_n     <= 1'b1;
      dead_cycles  <= '0;
      burst        <= '0;
    end else begin
      usb_wr_n    <= 1'b1;
      if (dead_cycles != 2'd0) dead_cycles <= dead_cycles - 1'b1;

      case (bus_state)
        BUS_IDLE: begin
          burst <= '0;
          if (dead_cycles == 2'd0) begin
            if (rx_wanted) begin
              usb_oe_n  <= 1'b0;
              bus_state <= BUS_OPEN;
            end else if (tx_waiting) begin
              usb_data_oe <= 1'b1;
              bus_state   <= BUS_WRITE;
            end
          end
        end

        // each offer is answered before the next one is made
        BUS_WRITE:
          if (usb_wr_n && !offer_waiting) begin
            if (rx_wanted && (burst >= 7'(TX_BURST) || (offer_check && txe_n_q))) begin
              usb_data_oe <= 1'b0;
              dead_cycles <= 2'd1;
              bus_state   <= BUS_IDLE;
            end else if (tx_count > (tx_taken ? 2'd1 : 2'd0)) begin
              usb_wr_n     <= 1'b0;
              usb_data_out <= tx_taken ? tx_words[1] : tx_words[0];
              if (burst != 7'h7F) burst <= burst + 1'b1;
            end else if (!tx_waiting || tx_taken) begin
              usb_data_oe <= 1'b0;
              dead_cycles <= 2'd1;
              bus_state   <= BUS_IDLE;
            end
          end

        // OE_N leads RD_N by one clock so that the bridge can turn the bus
        BUS_OPEN: begin
          usb_rd_n  <= !rx_allowed;
          bus_state <= BUS_READ;
        end
        BUS_READ:
          if (rx_allowed && !(usb_rd_n == 1'b0 && rxf_n_q) &&
              !(tx_waiting && burst >= 7'(RX_BURST))) begin
            usb_rd_n <= 1'b0;
            if (!usb_rd_n && burst != 7'h7F) burst <= burst + 1'b1;
          end else begin
            usb_rd_n    <= 1'b1;
            usb_oe_n    <= 1'b1;
            dead_cycles <= 2'd2;
            bus_state   <= BUS_IDLE;
          end
        default: bus_state <= BUS_IDLE;
      endcase
    end

endmodule
