// Testbench of the FPGA design at its board ports against the bit-exact model.
`timescale 1ns/1ps
module top_tb;

  // SETTINGS
  localparam int SCRIPT_STEPS  = 1 << 14;
  localparam int LINK_PERIODS  = 1 << 17;
  localparam int PACKET_WORDS  = 1 << 19;
  localparam int PRINT_LIMIT   = 8;               // mismatches shown per packet
  // A read can wait behind a whole frame packet, 36,869 words, which takes
  // 7.4 ms for a host draining 20 MB/s.
  localparam real READ_TIMEOUT_US = 10_000.0;

  string folder;
  real   limit_us;
  bit    verbose;
  bit    trace_ports;

  // OPERATIONS, as written by sim/top/stimulus.py
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_POLL        = 8'h03;
  localparam logic [7:0] OP_SEND        = 8'h04;
  localparam logic [7:0] OP_IDLE        = 8'h05;
  localparam logic [7:0] OP_DRAIN       = 8'h06;
  localparam logic [7:0] OP_LINK_BELOW  = 8'h07;
  localparam logic [7:0] OP_WAIT        = 8'h08;
  localparam logic [7:0] OP_STALL       = 8'h09;
  localparam logic [7:0] OP_FRAMES      = 8'h0A;
  localparam logic [7:0] OP_DRIFT       = 8'h0B;
  localparam logic [7:0] OP_BAD_WORD    = 8'h0C;
  localparam logic [7:0] OP_LEDS        = 8'h0D;
  localparam logic [7:0] OP_LED_TOGGLES = 8'h0E;
  localparam logic [7:0] OP_RESET_WAIT  = 8'h0F;
  localparam logic [7:0] OP_SLIP        = 8'h10;
  localparam logic [7:0] OP_CLOCK_STOP  = 8'h11;
  localparam logic [7:0] OP_DRAIN_RATE  = 8'h12;
  localparam logic [7:0] OP_HOST_HOLD   = 8'h13;
  localparam logic [7:0] OP_COUNT       = 8'h14;
  localparam logic [7:0] OP_SEND_AS     = 8'h15;
  localparam logic [7:0] OP_UNTIL       = 8'h16;
  localparam logic [7:0] OP_HOLD_BEFORE = 8'h17;
  localparam logic [7:0] OP_GEARING     = 8'h18;
  localparam logic [7:0] OP_SKEW        = 8'h19;
  localparam logic [7:0] OP_ERROR_LIGHT = 8'h1A;

  // Domains of OP_RESET_WAIT and signals of OP_UNTIL
  localparam int DOMAIN_LINK = 0;
  localparam int DOMAIN_CORE = 1;
  localparam int DOMAIN_MEM  = 2;
  localparam int DOMAIN_HOST = 3;

  localparam int SIGNAL_BEAMFORMING = 0;
  localparam int SIGNAL_PUSH        = 1;
  localparam int SIGNAL_CAPTURE     = 2;
  localparam int SIGNAL_LANDING     = 3;
  localparam int SIGNAL_WAITING     = 4;
  localparam int SIGNAL_BRIDGE_FULL = 5;
  localparam int SIGNAL_COMMANDS    = 6;
  localparam int SIGNAL_LINK_UP     = 7;

  // Counts of OP_COUNT
  localparam int COUNT_PADDED      = 0;
  localparam int COUNT_CUT         = 1;
  localparam int COUNT_TRACE       = 2;
  localparam int COUNT_TRACE_WORDS = 3;
  localparam int COUNT_ABORTS      = 4;

  localparam int COMPARE_EQUAL   = 0;
  localparam int COMPARE_AT_MOST = 1;

  // BOARD
  logic osc_clk = 1'b0;
  logic reset_button_n = 1'b0;

  always #20.0 osc_clk = !osc_clk;

  // LINK
  logic       link_clk_p, link_clk_n, link_frame_p, link_frame_n;
  logic [7:0] link_data_p, link_data_n;

  link_tx link (
    .clock_p (link_clk_p),
    .clock_n (link_clk_n),
    .frame_p (link_frame_p),
    .frame_n (link_frame_n),
    .data_p  (link_data_p),
    .data_n  (link_data_n)
  );

  // USB FIFO BRIDGE
  logic       usb_clk, usb_txe_n, usb_rxf_n;
  logic       usb_wr_n, usb_rd_n, usb_oe_n, usb_reset_n, usb_wakeup_n;
  wire [31:0] usb_data;
  wire [3:0]  usb_be;
  wire [1:0]  usb_gpio;

  // The bridge buffers fewer words than a short frame packet, so that a host
  // stall holds the push of a short frame as it would a full one.
  localparam int BRIDGE_WORDS = 256;

  usb_bridge #(
    .TX_CAPACITY (BRIDGE_WORDS)
  ) bridge (
    .clk   (usb_clk),
    .data  (usb_data),
    .be    (usb_be),
    .txe_n (usb_txe_n),
    .rxf_n (usb_rxf_n),
    .wr_n  (usb_wr_n),
    .rd_n  (usb_rd_n),
    .oe_n  (usb_oe_n)
  );

  // SDRAM
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [11:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        sdram_driving;

  sdram_model sdram (
    .clk     (sdram_clk),
    .cke     (sdram_cke),
    .cs_n    (sdram_cs_n),
    .ras_n   (sdram_ras_n),
    .cas_n   (sdram_cas_n),
    .we_n    (sdram_we_n),
    .ba      (sdram_ba),
    .a       (sdram_a),
    .dqm     (sdram_dqm),
    .dq      (sdram_dq),
    .driving (sdram_driving)
  );

  // DESIGN
  logic [7:0] led;

  zapateado_top #(
    .RESET_HOLD_BITS (6)
  ) dut (
    .link_clk_p     (link_clk_p),
    .link_frame_p   (link_frame_p),
    .link_data_p    (link_data_p),
    .sdram_clk      (sdram_clk),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq),
    .usb_clk        (usb_clk),
    .usb_data       (usb_data),
    .usb_be         (usb_be),
    .usb_txe_n      (usb_txe_n),
    .usb_rxf_n      (usb_rxf_n),
    .usb_wr_n       (usb_wr_n),
    .usb_rd_n       (usb_rd_n),
    .usb_oe_n       (usb_oe_n),
    .usb_reset_n    (usb_reset_n),
    .usb_wakeup_n   (usb_wakeup_n),
    .usb_gpio       (usb_gpio),
    .osc_clk        (osc_clk),
    .reset_button_n (reset_button_n),
    .led            (led)
  );

  // RUN STATE
  int          errors = 0;
  int          checks = 0;
  int          frames_checked = 0;
  int          led_toggles = 0;
  bit          script_done = 1'b0;
  logic [63:0] port_digest = 64'hCBF2_9CE4_8422_2325;

  // ERROR REPORTING

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
    end
  endfunction

  task automatic finish_run();
    $display("top_tb: %0d checks, %0d errors, %0d frame packets checked, port digest %016h",
             checks, errors, frames_checked, port_digest);
    if (errors == 0 && script_done) $display("top_tb PASSED");
    else                            $display("top_tb FAILED");
    $finish;
  endtask

  // Port monitors run every clock and count only their failures.
  function automatic void monitor(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors < 100) $display("ERROR %0.3f us: %s", $realtime / 1000.0, message);
    end
  endfunction

  // The finish takes effect at the end of the time step, so the caller is
  // held until then.
  task automatic give_up(string message);
    check(1'b0, message);
    finish_run();
    #1000.0;
  endtask

  // FILES
  localparam string FILE_NAMES [3] = '{"script.hex", "link.hex", "expected.hex"};

  logic [119:0] script [SCRIPT_STEPS];
  logic [215:0] periods [LINK_PERIODS];
  logic [31:0]  expected [PACKET_WORDS];
  int           expected_next = 0;

  function automatic void load_files();
    int handle;

    // A missing file would leave an empty script, which ends at once and passes.
    foreach (FILE_NAMES[i]) begin
      handle = $fopen({folder, "/", FILE_NAMES[i]}, "r");
      if (handle == 0) $fatal(1, "cannot open %s/%s", folder, FILE_NAMES[i]);
      $fclose(handle);
    end

    for (int i = 0; i < SCRIPT_STEPS; i++) script[i] = '0;
    for (int i = 0; i < PACKET_WORDS; i++) expected[i] = '0;
    $readmemh({folder, "/script.hex"}, script);
    $readmemh({folder, "/link.hex"}, periods);
    $readmemh({folder, "/expected.hex"}, expected);
    if (script[0][119:112] == 8'h00) $fatal(1, "%s/script.hex has no steps", folder);
  endfunction

  // REGISTER NAMES
  function automatic string register_name(logic [15:0] address);
    case (address)
      16'h000: return "ID";
      16'h001: return "CONTROL";
      16'h003: return "STATUS";
      16'h005: return "LINK_STATUS";
      16'h008: return "REFUSED";
      16'h009: return "CRC_ERRORS";
      16'h00A: return "LINK_LOSSES";
      16'h00B: return "DROPPED";
      16'h00C: return "PRESET_ERRORS";
      16'h00D: return "HOST_ERRORS";
      16'h00E: return "FRAMES";
      16'h00F: return "EMISSIONS";
      16'h010: return "LAST_CYCLES";
      16'h011: return "WORST_CYCLES";
      16'h012: return "ILLEGAL_PERIODS";
      16'h013: return "CLOCK_STOPS";
      16'h030: return "SCRATCH";
      default: return $sformatf("register %03h", address);
    endcase
  endfunction

  // HOST SIDE
  // Register read data arrive through the packet receiver below.
  logic [31:0] reply_address [$];
  logic [31:0] reply_data [$];

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    bridge.send_write(address, data);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    real limit = $realtime + READ_TIMEOUT_US * 1000.0;
    bridge.send_read(address);
    while (reply_data.size() == 0 && $realtime < limit) #100.0;
    if (reply_data.size() == 0)
      give_up($sformatf("no read data for %s within %0.0f us", register_name(address),
                        READ_TIMEOUT_US));
    check(reply_address[0] == 32'(address),
          $sformatf("read of %s answered for address %08h", register_name(address),
                    reply_address[0]));
    data = reply_data.pop_front();
    void'(reply_address.pop_front());
  endtask

  // PACKET RECEIVER
  // A host reset throws away every word in the bridge, so the packet being
  // received is abandoned there. The first word that arrives after the reset
  // is kept back and starts the next packet.
  localparam logic [31:0] ABORT_PACKET = 32'hA504_0000;

  logic [31:0] last_frame_number;
  bit          any_frame = 1'b0;
  int          core_epoch = 0;
  int          host_epoch = 0;
  bit          held_valid = 1'b0;
  logic [31:0] held_word;
  bit          abort_allowed = 1'b0;            // the last packet may be followed by an abort
  bit          abort_required = 1'b0;           // the last packet was padded
  int          padded_packets = 0;
  int          cut_packets = 0;
  int          trace_packets = 0;
  int          trace_words = 0;
  int          abort_packets = 0;

  task automatic next_word(output logic [31:0] word, output bit cut);
    int epoch = host_epoch;
    bit timed_out;
    cut = 1'b0;
    if (held_valid) begin
      word = held_word;
      held_valid = 1'b0;
      return;
    end
    forever begin
      bridge.get_word(word, 1, timed_out);
      if (host_epoch != epoch) begin
        if (!timed_out) begin
          held_word  = word;
          held_valid = 1'b1;
        end
        cut = 1'b1;
        return;
      end
      if (!timed_out) return;
    end
  endtask

  function automatic string word_place(int index, logic [31:0] status3);
    int depths = int'(status3[8:0]);
    int lines  = int'(status3[14:9]);
    int pixel  = index - 5;
    if (index == 0) return "header";
    if (index < 5) return $sformatf("status word %0d", index - 1);
    if (depths == 0 || lines == 0) return $sformatf("pixel %0d", pixel);
    return $sformatf("pixel %0d (plane %0d line %0d depth %0d)", pixel,
                     pixel / (lines * depths), pixel / depths % lines, pixel % depths);
  endfunction

  // An expected header marked A6 instead of A5 allows a cut by a core reset:
  // the packet then holds the model's words up to some point, zeros after it,
  // and an abort packet follows.
  task automatic receive_frame(logic [31:0] header);
    int          length = int'(header[15:0]);
    int          first = expected_next;
    int          expected_length;
    int          wrong = 0;
    int          padded_from = -1;
    bit          may_pad;
    bit          cut;
    logic [31:0] word, model_header;
    logic [31:0] status [4];
    int          epoch = core_epoch;

    if (expected[first][31:24] != 8'hA5 && expected[first][31:24] != 8'hA6) begin
      check(1'b0, $sformatf("frame packet %0d arrived, the model expects no more", frames_checked));
      for (int i = 0; i < length; i++) begin
        next_word(word, cut);
        if (cut) return;
      end
      return;
    end
    may_pad         = expected[first][31:24] == 8'hA6;
    model_header    = {8'hA5, expected[first][23:0]};
    expected_length = int'(expected[first][15:0]);
    check(header == model_header,
          $sformatf("frame packet %0d header %08h, expected %08h", frames_checked, header,
                    model_header));

    for (int i = 1; i <= length; i++) begin
      next_word(word, cut);
      if (cut) begin
        cut_packets++;
        $display("%0.3f us: frame packet %0d cut by a host reset after %0d of %0d words",
                 $realtime / 1000.0, frames_checked, i - 1, length);
        return;
      end
      if (i <= 4) status[i - 1] = word;
      if (i > expected_length) continue;
      if (may_pad && padded_from < 0 && word == '0 && expected[first + i] != '0) padded_from = i;
      if (padded_from >= 0 ? word != '0 : word !== expected[first + i]) begin
        if (wrong < PRINT_LIMIT)
          $display("  frame packet %0d %s: %08h, expected %08h", frames_checked,
                   word_place(i, expected[first + 4]), word,
                   padded_from >= 0 ? 32'h0 : expected[first + i]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("frame packet %0d: %0d of %0d words differ from the model",
                                frames_checked, wrong, expected_length));
    expected_next  = first + 1 + expected_length;
    abort_allowed  = may_pad;
    abort_required = padded_from >= 0;
    if (padded_from >= 0) begin
      padded_packets++;
      $display("%0.3f us: frame packet %0d padded from word %0d of %0d", $realtime / 1000.0,
               frames_checked, padded_from, length);
    end

    if (length >= 4 && (padded_from < 0 || padded_from > 4)) begin
      $display("%0.3f us: frame %0d, mask %04h, flags %06b, dropped %0d, config %0d, counter %04h",
               $realtime / 1000.0, status[0], status[1][15:0], status[1][21:16],
               status[2][15:0], status[2][23:16], status[3][31:16]);
      // Numbers start again from 0 after a core reset, so a packet that a
      // core reset overtook is left out of the sequence.
      if (core_epoch == epoch) begin
        if (any_frame)
          check(status[0] > last_frame_number && (status[0] == last_frame_number + 1 || status[1][19]),
                $sformatf("frame number %0d follows %0d", status[0], last_frame_number));
        last_frame_number = status[0];
        any_frame = 1'b1;
      end
    end
    frames_checked++;
  endtask

  // Trace words are counted, not compared.
  task automatic receive_trace(logic [31:0] header);
    logic [31:0] word;
    bit          cut;
    for (int i = 0; i < int'(header[15:0]); i++) begin
      next_word(word, cut);
      if (cut) begin
        cut_packets++;
        return;
      end
    end
    trace_packets++;
    trace_words += int'(header[15:0]);
    abort_allowed = 1'b1;
    $display("%0.3f us: trace packet of %0d words", $realtime / 1000.0, header[15:0]);
  endtask

  initial begin
    logic [31:0] word, address, data;
    bit          cut;
    forever begin
      next_word(word, cut);
      if (cut) continue;
      if (word == ABORT_PACKET) begin
        check(abort_allowed, "abort packet after a whole packet");
        abort_packets++;
        abort_allowed  = 1'b0;
        abort_required = 1'b0;
        // frame numbers start again after the core reset that cut the packet
        any_frame = 1'b0;
        continue;
      end
      check(!abort_required, $sformatf("packet %08h instead of an abort after a padded packet",
                                       word));
      abort_allowed  = 1'b0;
      abort_required = 1'b0;
      if (word[31:24] != 8'hA5) begin
        check(1'b0, $sformatf("word %08h outside a packet", word));
        continue;
      end
      case (word[23:16])
        8'h01: begin
          check(word[15:0] == 16'd2, $sformatf("register packet of length %0d", word[15:0]));
          next_word(address, cut);
          if (!cut) next_word(data, cut);
          if (!cut) begin
            reply_address.push_back(address);
            reply_data.push_back(data);
          end
        end
        8'h02: receive_frame(word);
        8'h03: receive_trace(word);
        default: begin
          check(1'b0, $sformatf("unexpected packet %08h", word));
          for (int i = 0; i < int'(word[15:0]) && !cut; i++) next_word(data, cut);
        end
      endcase
    end
  end

  // A host reset loses every word in the bridge and every command not yet
  // taken, as the host's own driver would after resetting the slice.
  always @(negedge dut.rst_host_n)
    if (board_up) begin
      bridge.flush_host();
      host_epoch++;
      reply_address.delete();
      reply_data.delete();
    end

  always @(negedge dut.rst_core_n)
    if (board_up) begin
      any_frame = 1'b0;
      core_epoch++;
    end

  // TAKEN REPORTS
  // A push must end only once the bridge has taken the last word of a frame
  // packet begun after the push started, and not on the report of a packet
  // from before a core reset.
  int packet_left = 0;                          // words of the packet not yet taken
  bit frame_packet = 1'b0;
  int frame_headers = 0;
  int frames_taken = 0;                         // header count of the last whole frame packet
  int push_first = 0;
  bit push_seen = 1'b0;

  always @(posedge usb_clk)
    if (!usb_wr_n && !usb_txe_n) begin
      if (packet_left > 0) begin
        packet_left--;
        if (packet_left == 0 && frame_packet) frames_taken = frame_headers;
      end else if (usb_data[31:24] == 8'hA5) begin
        packet_left  = int'(usb_data[15:0]);
        frame_packet = usb_data[23:16] == 8'h02;
        if (frame_packet) frame_headers++;
      end
    end

  always @(negedge dut.rst_host_n) packet_left = 0;

  always @(posedge dut.clk_core) begin
    if (dut.rst_core_n && !push_seen && dut.slice.push_busy) push_first = frame_headers + 1;
    if (dut.rst_core_n && push_seen && !dut.slice.push_busy)
      check(frames_taken >= push_first,
            $sformatf("push ended before the bridge took its frame packet (%0d words left)",
                      packet_left));
    push_seen = dut.rst_core_n && dut.slice.push_busy;
  end

  // LINK PERIODS
  function automatic logic [15:0][11:0] period_slots(logic [215:0] period);
    logic [15:0][11:0] slots;
    for (int pair = 0; pair < 8; pair++) begin
      logic [23:0] bits = period[191 - 24 * pair -: 24];
      slots[2 * pair]     = bits[23:12];
      slots[2 * pair + 1] = bits[11:0];
    end
    return slots;
  endfunction

  // A bad period has frame bit 5 inverted, which makes it illegal.
  function automatic void send_period(logic [215:0] period, bit bad = 1'b0);
    if (period[215:192] != 24'hFFF000 && period[215:192] != 24'h000FFF)
      $fatal(1, "link period with frame bits %06h", period[215:192]);
    link.push_period(period_slots(period), period[215:192] == 24'h000FFF);
    if (bad) link.stream[link.stream.size() - 24 + 5][8] = !link.stream[link.stream.size() - 24 + 5][8];
  endfunction

  // A stored record sent again under another emission counter, with its CRC
  // taken afresh. The full-size run repeats one frame's records this way.
  function automatic void send_record_as(int first, int count, logic [23:0] counter);
    logic [15:0][11:0] slots;
    logic [31:0]       crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      slots = period_slots(periods[first + i]);
      if (i == 0) begin
        slots[2] = counter[11:0];
        slots[3] = counter[23:12];
      end
      if (i == count - 1) begin
        slots    = '0;
        slots[0] = crc[31:20];
        slots[1] = crc[19:8];
        slots[2] = {crc[7:0], 4'd0};
      end else crc = link.crc_period(crc, slots);
      link.push_period(slots, i == 0);
    end
  endfunction

  // DOMAINS
  function automatic logic domain_reset_n(int domain);
    case (domain)
      DOMAIN_LINK: return dut.rst_link_n;
      DOMAIN_CORE: return dut.rst_core_n;
      DOMAIN_MEM:  return dut.rst_mem_n;
      default:     return dut.rst_host_n;
    endcase
  endfunction

  task automatic domain_edge(int domain);
    case (domain)
      DOMAIN_LINK: @(posedge dut.clk_link_word);
      DOMAIN_CORE: @(posedge dut.clk_core);
      DOMAIN_MEM:  @(posedge dut.clk_mem);
      default:     @(posedge usb_clk);
    endcase
  endtask

  function automatic string domain_name(int domain);
    case (domain)
      DOMAIN_LINK: return "link";
      DOMAIN_CORE: return "core";
      DOMAIN_MEM:  return "memory";
      default:     return "host";
    endcase
  endfunction

  // Traffic of each domain at the last core clock before its reset: a record
  // in the speed bridge, an emission, a capture, a frame push.
  logic [3:0] active_before_reset = '0;

  always @(posedge dut.clk_core) begin
    if (dut.rst_link_n) active_before_reset[DOMAIN_LINK] = dut.slice.bridge.in_record;
    if (dut.rst_core_n) active_before_reset[DOMAIN_CORE] = !dut.slice.sram_owned;
    if (dut.rst_mem_n)  active_before_reset[DOMAIN_MEM]  = dut.slice.capture_busy;
    if (dut.rst_host_n) active_before_reset[DOMAIN_HOST] = dut.slice.push_busy;
  end

  function automatic logic probe(int signal);
    case (signal)
      SIGNAL_BEAMFORMING: return !dut.slice.sram_owned;
      SIGNAL_PUSH:        return dut.slice.push_busy;
      SIGNAL_CAPTURE:     return dut.slice.capture_busy;
      SIGNAL_LANDING:     return dut.slice.sram_write != '0;
      SIGNAL_WAITING:     return dut.slice.link_header_waiting;
      SIGNAL_COMMANDS:    return bridge.to_slice.size() != 0;
      SIGNAL_LINK_UP:     return dut.slice.link_up;
      default:            return usb_txe_n;
    endcase
  endfunction

  function automatic int count_of(int which);
    case (which)
      COUNT_PADDED:      return padded_packets;
      COUNT_CUT:         return cut_packets;
      COUNT_TRACE:       return trace_packets;
      COUNT_TRACE_WORDS: return trace_words;
      default:           return abort_packets;
    endcase
  endfunction

  // GEARING START
  // Last edges of the gearing stop and reset at link_phy
  realtime clock_back = 0.0;                    // forwarded clock back from its last stop
  realtime gearing_stop_rise = -1.0, gearing_stop_fall = -1.0;
  realtime gearing_reset_rise = -1.0, gearing_reset_fall = -1.0;

  always @(posedge dut.link.gearing_stop)  gearing_stop_rise  = $realtime;
  always @(negedge dut.link.gearing_stop)  gearing_stop_fall  = $realtime;
  always @(posedge dut.link.gearing_reset) gearing_reset_rise = $realtime;
  always @(negedge dut.link.gearing_reset) gearing_reset_fall = $realtime;

  // Last rise of LED 1 and last release of the link reset
  realtime link_up_rise = -1.0, link_release = -1.0;

  always @(posedge led[1])         link_up_rise = $realtime;
  always @(posedge dut.rst_link_n) link_release = $realtime;

  // Last rise and fall of LED 7, the error light
  realtime error_light_rise = -1.0, error_light_fall = -1.0;

  always @(posedge led[7]) error_light_rise = $realtime;
  always @(negedge led[7]) error_light_fall = $realtime;

  // SCRIPT
  real stall_us;

  task automatic run_script(int first);
    logic [7:0]  op;
    logic [15:0] address;
    logic [31:0] a, b, c, value;
    real         limit;
    realtime     since;

    for (int step = first; step < SCRIPT_STEPS; step++) begin
      {op, address, a, b, c} = script[step];
      if (verbose) $display("%0.3f us: step %0d op %02h %03h %08h %08h %08h", $realtime / 1000.0,
                            step, op, address, a, b, c);
      case (op)
        OP_END: return;

        OP_WRITE: register_write(address, a);

        OP_READ: begin
          register_read(address, value);
          if (c == COMPARE_EQUAL)
            check((value & b) == (a & b),
                  $sformatf("step %0d: %s reads %08h, expected %08h under mask %08h", step,
                            register_name(address), value, a, b));
          else if (c == COMPARE_AT_MOST)
            check(value <= a, $sformatf("step %0d: %s reads %0d, more than %0d", step,
                                        register_name(address), value, a));
          if (c != COMPARE_EQUAL || verbose || address < 16'h100)
            $display("%0.3f us: %s = %0d (%08h)", $realtime / 1000.0, register_name(address),
                     value, value);
        end

        OP_POLL: begin
          limit = $realtime + real'(c) * 1000.0;
          do begin
            register_read(address, value);
            if ((value & b) == (a & b)) break;
            #1000.0;
          end while ($realtime < limit);
          if ((value & b) != (a & b))
            give_up($sformatf("step %0d: %s still reads %08h after %0d us, waiting for %08h under mask %08h",
                              step, register_name(address), value, c, a, b));
        end

        OP_SEND: for (int i = 0; i < int'(b); i++) send_period(periods[int'(a) + i], i == 0 && c[0]);

        OP_IDLE: link.push_idle(int'(a));

        OP_DRAIN: link.drain();

        OP_LINK_BELOW: while (link.stream.size() >= 24 * int'(a)) #100.0;

        OP_WAIT: #(real'(a));

        OP_STALL: begin
          stall_us = real'(a);
          fork
            bridge.stall_host(stall_us);
          join_none
        end

        OP_FRAMES: begin
          limit = $realtime + real'(b) * 1000.0;
          while (frames_checked < int'(a) && $realtime < limit) #1000.0;
          if (frames_checked < int'(a))
            give_up($sformatf("step %0d: %0d of %0d frame packets after %0d us", step,
                              frames_checked, a, b));
        end

        OP_DRIFT: begin
          link.offset_ppm       = real'(signed'(a)) / 1000.0;
          link.wander_ppm       = real'(signed'(b)) / 1000.0;
          link.wander_period_ns = real'(c);
        end

        OP_BAD_WORD: bridge.send_word(a);

        OP_LEDS: check((led & b[7:0]) == (a[7:0] & b[7:0]),
                       $sformatf("step %0d: leds %08b, expected %08b under mask %08b", step,
                                 led, a[7:0], b[7:0]));

        OP_LED_TOGGLES: check(led_toggles == int'(a),
                              $sformatf("step %0d: led 3 changed %0d times for %0d frames",
                                        step, led_toggles, a));

        OP_RESET_WAIT: begin
          limit = $realtime + real'(b) * 1000.0;
          while (domain_reset_n(int'(address)) == (a == 0) && $realtime < limit) #5.0;
          if (domain_reset_n(int'(address)) == (a == 0))
            give_up($sformatf("step %0d: the %s reset was not %s within %0d us", step,
                              domain_name(int'(address)), a == 0 ? "asserted" : "released", b));
          if (a == 0) begin
            $display("%0.3f us: %s reset asserted, traffic %0d", $realtime / 1000.0,
                     domain_name(int'(address)), active_before_reset[address[1:0]]);
            if (c[0])
              check(active_before_reset[address[1:0]],
                    $sformatf("step %0d: the %s reset came without traffic in its domain", step,
                              domain_name(int'(address))));
          end else begin
            domain_edge(int'(address));
            $display("%0.3f us: %s reset released", $realtime / 1000.0, domain_name(int'(address)));
          end
        end

        OP_SLIP: begin
          // Records are queued whole periods at a time, so the queue length
          // gives the bits of the period on the wire already sent.
          if (c[0]) wait (link.stream.size() % 24 == (24 - int'(b)) % 24);
          $display("%0.3f us: link slips by %0d bits", $realtime / 1000.0, a);
          link.slip(int'(a));
        end

        OP_CLOCK_STOP: begin
          $display("%0.3f us: forwarded clock stops for %0d ns, then slips by %0d bits",
                   $realtime / 1000.0, a, b);
          link.stop_clock(real'(a), int'(b));
          clock_back = $realtime;
        end

        OP_DRAIN_RATE: bridge.set_drain_rate(real'(a) / 1000.0);

        OP_HOST_HOLD: bridge.host_stalled = a[0];

        OP_COUNT: begin
          value = 32'(count_of(int'(address)));
          if (c == COMPARE_AT_MOST)
            check(value <= a, $sformatf("step %0d: count %0d is %0d, more than %0d", step, address,
                                        value, a));
          else
            check(value == a, $sformatf("step %0d: count %0d is %0d, expected %0d", step, address,
                                        value, a));
        end

        OP_SEND_AS: send_record_as(int'(a), int'(b), c[23:0]);

        OP_UNTIL: begin
          limit = $realtime + real'(b) * 1000.0;
          while (probe(int'(address)) != a[0] && $realtime < limit) #10.0;
          if (probe(int'(address)) != a[0])
            give_up($sformatf("step %0d: signal %0d not %0d within %0d us", step, address, a[0], b));
          if (c[0]) $display("%0.3f us: signal %0d is %0d", $realtime / 1000.0, address, a[0]);
        end

        // The host stops once exactly a words of the next frame packet can
        // no longer enter the bridge, so they wait in the slice.
        OP_HOLD_BEFORE: begin
          limit = $realtime + real'(b) * 1000.0;
          while (!(frame_packet && packet_left > 0 &&
                   packet_left + bridge.from_slice.size() - BRIDGE_WORDS <= int'(a))
                 && $realtime < limit)
            @(negedge usb_clk);
          bridge.host_stalled = 1'b1;
          while (bridge.from_slice.size() < BRIDGE_WORDS && $realtime < limit) @(negedge usb_clk);
          if (packet_left != int'(a) || !usb_txe_n)
            give_up($sformatf("step %0d: host held with %0d words of the frame packet in the slice, TXE_N %0b",
                              step, packet_left, usb_txe_n));
          $display("%0.3f us: host holds, %0d words of the frame packet wait in the slice",
                   $realtime / 1000.0, packet_left);
        end

        // A gearing start after the forwarded clock came back (b 0) or from now
        // (b 1): the reset released after that time and the stop after the
        // reset, the stop asserted for as long as the reset was. With c 1,
        // LED 1 must also stay dark from that time until the link reset of
        // the start is released.
        OP_GEARING: begin
          since = b[0] ? $realtime : clock_back;
          limit = since + real'(a) * 1000.0;
          while (!(gearing_reset_fall > since && gearing_stop_fall > gearing_reset_fall) &&
                 $realtime < limit)
            #10.0;
          check(gearing_reset_fall > since && gearing_stop_fall > gearing_reset_fall &&
                gearing_stop_rise <= gearing_reset_rise,
                $sformatf("step %0d: no gearing start within %0d us of %0.3f us (stop %0.3f to %0.3f us, reset %0.3f to %0.3f us)",
                          step, a, since / 1000.0, gearing_stop_rise / 1000.0,
                          gearing_stop_fall / 1000.0, gearing_reset_rise / 1000.0,
                          gearing_reset_fall / 1000.0));
          $display("%0.3f us: gearing stop %0.3f to %0.3f us, reset %0.3f to %0.3f us",
                   $realtime / 1000.0, gearing_stop_rise / 1000.0, gearing_stop_fall / 1000.0,
                   gearing_reset_rise / 1000.0, gearing_reset_fall / 1000.0);
          if (c[0]) begin
            while (!(link_release > gearing_stop_fall && gearing_stop_fall > since) &&
                   $realtime < limit)
              #10.0;
            check(link_release > gearing_stop_fall && gearing_stop_fall > since,
                  $sformatf("step %0d: link reset not released after the gearing start", step));
            check(!(link_up_rise > since && link_up_rise < link_release),
                  $sformatf("step %0d: LED 1 lit at %0.3f us, after %0.3f us and before the link reset of the gearing start was released at %0.3f us",
                            step, link_up_rise / 1000.0, since / 1000.0, link_release / 1000.0));
          end
        end

        // LED 7 must go dark within b us of now and must then have been lit
        // for a ns since its last rise, to within c ns.
        OP_ERROR_LIGHT: begin
          since = $realtime;
          limit = since + real'(b) * 1000.0;
          while (!(error_light_fall > since && error_light_fall > error_light_rise) &&
                 $realtime < limit)
            #1000.0;
          check(error_light_rise >= 0.0 && error_light_fall > since &&
                error_light_fall > error_light_rise &&
                error_light_fall - error_light_rise > real'(a) - real'(c) &&
                error_light_fall - error_light_rise < real'(a) + real'(c),
                $sformatf("step %0d: LED 7 lit at %0.3f us, dark at %0.3f us, %0s; expected dark within %0d us and lit for %0d ns",
                          step, error_light_rise / 1000.0, error_light_fall / 1000.0,
                          led[7] ? "lit now" : "dark now", b, a));
          $display("%0.3f us: LED 7 lit from %0.3f us to %0.3f us, %0.3f ns", $realtime / 1000.0,
                   error_light_rise / 1000.0, error_light_fall / 1000.0,
                   error_light_fall - error_light_rise);
        end

        OP_SKEW: give_up($sformatf("step %0d: pair skews are set at the head of the script only",
                                   step));

        default: $fatal(1, "script step %0d: unknown operation %02h", step, op);
      endcase
    end
    $fatal(1, "script without an end");
  endtask

  // PORT CHECKS
  // Registered outputs may change only at an edge of their clock or while
  // their domain is in reset.
  realtime mem_edge = -1.0;
  realtime host_edge = -1.0;
  logic    board_up = 1'b0;

  always @(posedge dut.clk_mem) mem_edge = $realtime;
  always @(posedge usb_clk)     host_edge = $realtime;

  // Domain resets alone: on a clock edge, the link reset with the word clock held
  realtime core_edge = -1.0;

  always @(posedge dut.clk_core) core_edge = $realtime;

  always @(negedge dut.rst_core_n)
    if (board_up && dut.board_reset_n)
      monitor($realtime == core_edge, "core reset asserted between clk_core edges");

  always @(negedge dut.rst_mem_n)
    if (board_up && dut.board_reset_n)
      monitor($realtime == mem_edge, "memory reset asserted between clk_mem edges");

  always @(negedge dut.rst_host_n)
    if (board_up && dut.board_reset_n)
      monitor($realtime == host_edge, "host reset asserted between bridge clock edges");

  always @(negedge dut.rst_link_n)
    if (board_up && dut.board_reset_n)
      monitor(dut.link.gearing_reset, "link reset asserted while the word clock runs");

  logic [22:0] sdram_command;
  logic [2:0]  usb_strobes;

  assign sdram_command = {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                          sdram_ba, sdram_a, sdram_dqm};
  assign usb_strobes   = {usb_wr_n, usb_rd_n, usb_oe_n};

  always @(sdram_command)
    if (board_up && dut.rst_mem_n)
      monitor($realtime == mem_edge,
            $sformatf("SDRAM command pins changed to %06h between clock edges", sdram_command));

  always @(usb_strobes)
    if (board_up && dut.rst_host_n)
      monitor($realtime == host_edge,
            $sformatf("bridge strobes changed to %03b between clock edges", usb_strobes));

  // Bus direction and turnaround
  logic [31:0] sdram_release;
  logic [35:0] usb_release;
  logic        sdram_drives, usb_drives;
  logic        usb_drove = 1'b0, bridge_drove = 1'b0;

  for (genvar i = 0; i < 32; i++) begin : g_sdram_release
    assign sdram_release[i] = dut.g_sdram_dq[i].release_pin;
  end
  for (genvar i = 0; i < 36; i++) begin : g_usb_release
    assign usb_release[i] = dut.g_usb_bus[i].release_pin;
  end
  assign sdram_drives = sdram_release != '1;
  assign usb_drives   = usb_release != '1;

  // Values held in reset
  always @(posedge dut.clk_mem)
    if (board_up && !dut.rst_mem_n)
      monitor(sdram_cs_n && sdram_cke && !sdram_drives,
            "SDRAM pins not idle during the memory reset");

  always @(posedge usb_clk)
    if (board_up && !dut.rst_host_n)
      monitor(usb_strobes == 3'b111 && !usb_drives, "bridge pins not idle during the host reset");

  // No command word is taken while the core is in reset. The host side
  // learns of the reset through a synchronizer, so the check starts four
  // bridge clocks after the reset is asserted.
  int core_reset_clocks = 0;

  always @(posedge usb_clk) begin
    core_reset_clocks = dut.rst_core_n ? 0 : core_reset_clocks + 1;
    if (board_up && core_reset_clocks > 4)
      monitor(!(!usb_rd_n && !usb_oe_n && !usb_rxf_n && bridge.driving),
              "command word taken while the core is in reset");
  end

  always @(posedge dut.clk_link_word)
    if (board_up && !dut.rst_link_n)
      monitor(!dut.slice.link_fifo.write_take, "link entry taken while the link domain is in reset");

  // Channel SRAM ownership
  always @(posedge dut.clk_core)
    if (board_up && dut.rst_core_n)
      monitor(!(dut.slice.sram_write != '0 && !dut.slice.sram_owned),
              "channel SRAM written while the beamformer owns it");

  always @(negedge usb_clk)
    if (board_up) begin
      monitor(usb_release == '0 || usb_release == '1, "bridge bus lines released apart");
      monitor(!(usb_drives && !usb_oe_n), "slice drives the bus while usb_oe_n is low");
      monitor(!(usb_drives && bridge.driving), "slice and bridge drive the bus together");
      monitor(!(usb_drives && bridge_drove), "slice drives the bus without a turnaround clock");
      monitor(!(bridge.driving && usb_drove), "bridge drives the bus without a turnaround clock");
      usb_drove    = usb_drives;
      bridge_drove = bridge.driving;
    end

  // Constant and mirrored outputs
  always @(negedge osc_clk)
    if (board_up) begin
      monitor(usb_wakeup_n && usb_gpio == 2'b00, "wakeup or mode pins not at their fixed levels");
      monitor(usb_reset_n == dut.board_reset_n, "bridge reset does not follow the board reset");
      monitor(led[0] == dut.pll_locked, "led 0 does not show the PLL lock");
      monitor(!$isunknown({led, usb_reset_n, usb_strobes, sdram_command, sdram_clk}),
            "unknown value on a control output");
    end

  always @(led[3])
    if (board_up) led_toggles++;

  // Digest of every change of the control outputs after the board reset, for
  // comparing runs from different initial states. LED 1 is left out because
  // the time at which the link trains depends on the receiver's data registers,
  // which have no reset.
  logic [6:0] led_digested;

  assign led_digested = {led[7:2], led[0]};

  always @(sdram_command or usb_strobes or led_digested or usb_reset_n)
    if (board_up) begin
      logic [63:0] change;
      change = {led_digested, sdram_command, usb_strobes, usb_reset_n,
                30'(longint'($realtime * 1000.0))};
      for (int i = 0; i < 8; i++)
        port_digest = (port_digest ^ 64'(change[8 * i +: 8])) * 64'h100_0000_01B3;
      if (trace_ports)
        $display("%0.3f ns: led %02h SDRAM %06h strobes %03b bridge reset %b", $realtime, led,
                 sdram_command, usb_strobes, usb_reset_n);
    end

  // Clock periods after lock
  realtime core_last, mem_last, pin_last;
  int      core_periods = 0, mem_periods = 0, pin_periods = 0;

  function automatic void clock_period(string name, realtime period, real nominal_ns);
    check(period > nominal_ns - 0.002 && period < nominal_ns + 0.002,
          $sformatf("%s period %0.3f ns, expected %0.3f ns", name, period, nominal_ns));
  endfunction

  always @(posedge dut.clk_core)
    if (board_up && core_periods < 9) begin
      if (core_periods > 0) clock_period("core clock", $realtime - core_last, 20.0);
      core_periods++;
      core_last = $realtime;
    end

  always @(posedge dut.clk_mem)
    if (board_up && mem_periods < 9) begin
      if (mem_periods > 0) clock_period("memory clock", $realtime - mem_last, 10.0);
      mem_periods++;
      mem_last = $realtime;
    end

  always @(posedge sdram_clk)
    if (board_up && pin_periods < 9) begin
      if (pin_periods > 0) clock_period("SDRAM clock pin", $realtime - pin_last, 10.0);
      pin_periods++;
      pin_last = $realtime;
    end

  // MAIN
  initial begin
    real limit;
    int  first_step;

    if (!$value$plusargs("folder=%s", folder)) $fatal(1, "+folder= is required");
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 5000.0;
    verbose     = $test$plusargs("verbose");
    trace_ports = $test$plusargs("trace_ports");
    load_files();

    // Pair skews at the head of the script (pair, picoseconds late) hold from
    // time zero, so that the link trains under them.
    first_step = 0;
    while (script[first_step][119:112] == OP_SKEW) begin
      link.set_skew(script[first_step][99:96], real'(signed'(script[first_step][95:64])) / 1000.0);
      $display("pair %0d skew %0.3f ns", script[first_step][99:96],
               link.skew_ns[script[first_step][99:96]]);
      first_step++;
    end

    // power up
    #1000.0 reset_button_n = 1'b1;
    limit = $realtime + 100_000.0;
    while (!dut.board_reset_n && $realtime < limit) #100.0;
    if (!dut.board_reset_n) give_up("the board reset did not end within 100 us");
    board_up = 1'b1;
    limit = $realtime + 20_000.0;
    while (!(dut.rst_core_n && dut.rst_host_n && dut.rst_mem_n) && $realtime < limit) #100.0;
    if (!(dut.rst_core_n && dut.rst_host_n && dut.rst_mem_n))
      give_up("a domain reset did not end within 20 us of the board reset");

    run_script(first_step);
    script_done = 1'b1;

    // anything left over
    #20_000.0;
    check(core_periods == 9 && mem_periods == 9 && pin_periods == 9, "clock periods not measured");
    check(expected[expected_next][31:24] != 8'hA5,
          $sformatf("%0d frame packets checked, the model expects more", frames_checked));
    check(reply_data.size() == 0, "register read data nobody asked for");
    check(bridge.errors == 0, $sformatf("%0d protocol errors seen by the bridge", bridge.errors));
    check(sdram.violations == 0, $sformatf("%0d SDRAM timing violations", sdram.violations));
    check(!abort_required, "no abort packet after the last padded packet");
    check(!held_valid, "a word after the last host reset was never read");
    finish_run();
  end

  initial begin
    #1.0;
    #(limit_us * 1000.0);
    give_up($sformatf("time limit of %0.0f us reached", limit_us));
  end

endmodule
