// Beamformer slice: link, channel memories, delay generators, gathers, lanes, accumulator, trace and host side.
module slice_top
  import slice_pkg::*;
#(
  parameter int USB_INPUT_STAGES  = 0,              // register stages between the bridge pins and the slice
  parameter int USB_OUTPUT_STAGES = 0
) (
  // CLOCKS AND RESETS
  input  logic            clk_core,
  input  logic            rst_core_n,
  input  logic            clk_mem,
  input  logic            rst_mem_n,
  input  logic            rst_mem_board_n,          // board reset only
  input  logic            clk_host,
  input  logic            rst_host_n,
  input  logic            clk_link_word,
  input  logic            rst_link_n,
  input  logic            rst_link_board_n,

  // DOMAIN RESET REQUESTS
  output logic            link_restart_request,
  output logic            core_reset_request,
  output logic            mem_reset_request,
  output logic            host_reset_request,
  output logic            link_clock_running,       // low from a detected stop to the clock's return

  // LINK PHY
  input  logic [3:0]      link_frame_word,
  input  logic [7:0][3:0] link_data_word,
  output logic            link_slip,
  output logic            link_delay_load_n,
  output logic            link_delay_direction,
  output logic [8:0]      link_delay_move,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]      link_delay_limit,         // taps stay static
  /* verilator lint_on UNUSEDSIGNAL */

  // SDRAM
  output logic            sdram_cke,
  output logic            sdram_cs_n,
  output logic            sdram_ras_n,
  output logic            sdram_cas_n,
  output logic            sdram_we_n,
  output logic [1:0]      sdram_ba,
  output logic [11:0]     sdram_a,
  output logic [3:0]      sdram_dqm,
  output logic [31:0]     sdram_dq_out,
  output logic            sdram_dq_oe,
  input  logic [31:0]     sdram_dq_in,

  // USB FIFO BRIDGE
  input  logic [31:0]     usb_data_in,
  input  logic [3:0]      usb_be_in,
  output logic [31:0]     usb_data_out,
  output logic [3:0]      usb_be_out,
  output logic            usb_data_oe,
  input  logic            usb_txe_n,
  input  logic            usb_rxf_n,
  output logic            usb_wr_n,
  output logic            usb_rd_n,
  output logic            usb_oe_n,

  // STATUS
  output logic [7:1]      status_led
);

  localparam int LINK_ENTRY_BITS = 99;
  localparam int HOST_WORD_BITS  = 33;

  // ==========================================================================
  // LINK TO CORE
  // ==========================================================================
  logic                       link_entry_write, link_fifo_full, link_fifo_write_active;
  logic [LINK_ENTRY_BITS-1:0] link_entry, core_entry;
  logic                       core_entry_empty, core_entry_read, core_fifo_active, core_fifo_flush;
  logic                       link_trained, link_lost, link_toggle, link_receiver_hold;
  logic [2:0]                 link_illegal_gray;
  logic [9:0]                 link_time_gray;

  link_rx link_receiver (
    .clk           (clk_link_word),
    .rst_n         (rst_link_n),
    .monitor_rst_n (rst_link_board_n),
    .frame_word    (link_frame_word),
    .data_word     (link_data_word),
    .slip          (link_slip),
    .entry_write   (link_entry_write),
    .entry         (link_entry),
    .fifo_full     (link_fifo_full),
    .fifo_active   (link_fifo_write_active),
    .time_gray     (link_time_gray),
    .hold          (link_receiver_hold),
    .trained       (link_trained),
    .lost          (link_lost),
    .clock_toggle  (link_toggle),
    .illegal_gray  (link_illegal_gray)
  );

  cdc_fifo #(.WIDTH(LINK_ENTRY_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b1)) link_fifo (
    .wr_clk    (clk_link_word),
    .wr_rst_n  (rst_link_n),
    .wr_en     (link_entry_write),
    .wr_data   (link_entry),
    .wr_full   (link_fifo_full),
    .wr_active (link_fifo_write_active),
    .rd_clk    (clk_core),
    .rd_rst_n  (rst_core_n),
    .rd_en     (core_entry_read),
    .rd_data   (core_entry),
    .rd_empty  (core_entry_empty),
    .rd_active (core_fifo_active),
    .flush     (core_fifo_flush)
  );

  // The input delays keep the taps loaded at configuration. The data pairs
  // carry no transitions in idle periods, which leaves nothing to trim them
  // against, and the receiver aligns its words with the bit slip alone.
  assign link_delay_load_n    = 1'b1;
  assign link_delay_direction = 1'b0;
  assign link_delay_move      = '0;

  // ==========================================================================
  // SPEED BRIDGE AND EMISSION CONTROL
  // ==========================================================================
  logic                                     accept_records, sram_owned;
  logic [NUM_CHANNELS-1:0]                  sram_write;
  logic [1:0]                               sram_bank;
  logic [$clog2(BANK_WORDS)-1:0]            sram_address;
  logic [NUM_CHANNELS-1:0][SAMPLE_BITS-1:0] sram_data;
  logic                                     header_seen, header_admitted, header_sequence_start;
  logic                                     header_commit;
  logic [3:0]                               header_index;
  logic [23:0]                              header_counter;
  logic                                     record_done, record_admitted, record_crc_ok;
  logic                                     record_loss;
  logic                                     loss, link_up;
  logic                                     link_waiting_start, link_header_waiting;
  logic                                     link_clock_stop;
  logic [2:0]                               link_new_illegal;

  logic [5:0]  active_lines;
  logic [8:0]  active_depths;
  logic [4:0]  active_sources;
  logic [12:0] active_record_length;
  logic [5:0]  committed_lines;
  logic [8:0]  committed_depths;
  logic [4:0]  committed_sources;
  logic [12:0] committed_record_length;
  logic        commit_pending;

  speed_bridge bridge (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .entry                 (core_entry),
    .entry_empty           (core_entry_empty),
    .entry_read            (core_entry_read),
    .fifo_active           (core_fifo_active),
    .fifo_flush            (core_fifo_flush),
    .link_trained          (link_trained),
    .link_lost             (link_lost),
    .link_toggle           (link_toggle),
    .link_illegal_gray     (link_illegal_gray),
    .link_reset_n          (rst_link_n),
    .time_gray             (link_time_gray),
    .receiver_hold         (link_receiver_hold),
    .accept                (accept_records),
    .record_length         (active_record_length),
    .commit_pending        (commit_pending),
    .committed_record_length (committed_record_length),
    .sram_owned            (sram_owned),
    .sram_write            (sram_write),
    .sram_bank             (sram_bank),
    .sram_address          (sram_address),
    .sram_data             (sram_data),
    .header_seen           (header_seen),
    .header_admitted       (header_admitted),
    .header_sequence_start (header_sequence_start),
    .header_commit         (header_commit),
    .header_index          (header_index),
    .header_counter        (header_counter),
    .record_done           (record_done),
    .record_admitted       (record_admitted),
    .record_crc_ok         (record_crc_ok),
    .record_loss           (record_loss),
    .loss                  (loss),
    .loss_landing          (),
    .link_up               (link_up),
    .refused_count         (),
    .clock_running         (link_clock_running),
    .waiting_start         (link_waiting_start),
    .header_waiting        (link_header_waiting),
    .clock_stop            (link_clock_stop),
    .new_illegal_periods   (link_new_illegal)
  );

  logic             emission_start, beamformer_busy, beamformer_busy_last, beamformer_done;
  logic [3:0]       emission_source;
  logic             beamform_first, beamform_buffer;
  logic             sequence_start;
  logic             frame_deliver, frame_empty, frame_buffer;
  logic             push_busy, push_busy_last, push_done;
  logic [3:0][31:0] frame_status;
  logic             frame_dropped;
  logic [31:0]      closed_frames, dropped_frames;
  logic             event_refused, event_crc_error;
  logic [7:0]       config_number;

  emission_ctrl control (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .sources_per_frame (active_sources),
    .lines_per_plane   (active_lines),
    .depths_per_line   (active_depths),
    .commit_pending    (header_commit),
    .committed_sources (committed_sources),
    .committed_lines   (committed_lines),
    .committed_depths  (committed_depths),
    .header_valid      (header_seen),
    .header_counter    (header_counter),
    .header_index      (header_index),
    .header_start      (header_sequence_start),
    .header_admitted   (header_admitted),
    .landed_valid      (record_done && record_admitted),
    .landed_crc_ok     (record_crc_ok),
    .landed_loss       (record_loss),
    .link_loss         (loss),
    .sram_bridge       (sram_owned),
    .beamform_start    (emission_start),
    .beamform_first    (beamform_first),
    .beamform_index    (emission_source),
    .beamform_buffer   (beamform_buffer),
    .beamform_done     (beamformer_done),
    .push_start        (frame_deliver),
    .push_zero         (frame_empty),
    .push_buffer       (frame_buffer),
    .push_status       (frame_status),
    .push_done         (push_done),
    .activate          (),
    .switch_sets       (),
    .config_number     (),
    .closed_frames     (closed_frames),
    .dropped_frames    (dropped_frames),
    .frame_dropped     (frame_dropped)
  );

  // CONTROLLER EVENTS
  // The done events reach the controller a clock after the busy flags fall,
  // because the busy OR spans the whole datapath and the controller's next
  // state is deep.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      beamformer_busy_last <= 1'b0;
      push_busy_last       <= 1'b0;
      beamformer_done      <= 1'b0;
      push_done            <= 1'b0;
    end else begin
      beamformer_busy_last <= beamformer_busy;
      push_busy_last       <= push_busy;
      beamformer_done      <= beamformer_busy_last && !beamformer_busy;
      push_done            <= push_busy_last && !push_busy;
    end

  // The scheduler sees every sequence-start header, admitted or refused, a clock
  // after the bridge judged it, and takes the commit on the pending bit of that clock.
  assign sequence_start  = header_seen && header_sequence_start;

  assign event_refused   = header_seen && !header_admitted;
  assign event_crc_error = record_done && record_admitted && !record_crc_ok;

  // ==========================================================================
  // BEAMFORMER
  // ==========================================================================
  logic        bus_write, bus_read, bus_refused;
  logic [15:0] bus_address;
  logic [31:0] bus_wdata, bus_rdata;
  logic        commit, cancel, commit_refused, shadow_locked, preset_ready;
  logic                      push_write, push_full, push_open, push_first;
  logic [31:0]               push_word;
  logic                      taken_valid;
  logic [31:0]               taken_frame;

  // The receive walkers run on the memory clock but belong to the core
  // domain, so a memory reset alone leaves them running.
  logic rst_walker_n;

  reset_sync walker_reset_sync (
    .clk       (clk_mem),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_walker_n)
  );

  logic        [NUM_CHANNELS-1:0]                trace_quad_take, trace_walker_empty;
  logic        [NUM_CHANNELS-1:0]                trace_gather_stall, trace_bank_conflict;
  lane_delay_t [NUM_CHANNELS-1:0][NUM_LANES-1:0] trace_quad_lane;
  logic        [NUM_LANES-1:0]                   trace_lane_take;

  beamformer datapath (
    .clk_core             (clk_core),
    .rst_core_n           (rst_core_n),
    .clk_walker           (clk_mem),
    .rst_walker_n         (rst_walker_n),
    .bus_write            (bus_write),
    .bus_read             (bus_read),
    .bus_address          (bus_address),
    .bus_wdata            (bus_wdata),
    .bus_rdata            (bus_rdata),
    .bus_refused          (bus_refused),
    .preset_ready         (preset_ready),
    .commit               (commit),
    .cancel               (cancel),
    .commit_refused       (commit_refused),
    .sequence_start       (sequence_start),
    .commit_pending       (commit_pending),
    .shadow_locked        (shadow_locked),
    .config_number        (config_number),
    .active_lines         (active_lines),
    .active_depths        (active_depths),
    .active_sources       (active_sources),
    .active_record_length (active_record_length),
    .committed_lines      (committed_lines),
    .committed_depths     (committed_depths),
    .committed_sources    (committed_sources),
    .committed_record_length (committed_record_length),
    .sram_write           (sram_write),
    .sram_bank            (sram_bank),
    .sram_address         (sram_address),
    .sram_data            (sram_data),
    .emission_start       (emission_start),
    .emission_source      (emission_source),
    .beamform_first       (beamform_first),
    .beamform_buffer      (beamform_buffer),
    .busy                 (beamformer_busy),
    .frame_deliver        (frame_deliver),
    .frame_empty          (frame_empty),
    .frame_buffer         (frame_buffer),
    .frame_status         (frame_status),
    .push_busy            (push_busy),
    .push_write           (push_write),
    .push_word            (push_word),
    .push_first           (push_first),
    .push_full            (push_full),
    .push_open            (push_open),
    .taken_valid          (taken_valid),
    .taken_frame          (taken_frame),
    .quad_take            (trace_quad_take),
    .quad_lane            (trace_quad_lane),
    .walker_empty         (trace_walker_empty),
    .gather_stall         (trace_gather_stall),
    .bank_conflict        (trace_bank_conflict),
    .lane_take            (trace_lane_take)
  );

  // ==========================================================================
  // TRACE CAPTURE
  // ==========================================================================
  localparam int TRACE_ENTRY_BITS = 35;
  localparam int TRACE_WORD_BITS  = 33;

  logic        trace_enable;
  logic [9:0]  trace_control;
  logic        trace_command_write, trace_address_write, trace_status_read;
  logic [2:0]  trace_command;
  logic [22:0] trace_address_data, trace_position, trace_read_address;
  logic [15:0] trace_read_length;
  logic [9:0]  trace_status;
  logic [31:0] trace_words;
  logic        capture_busy, memory_ready;

  logic                        trace_entry_write, trace_entry_full, trace_entry_active;
  logic [TRACE_ENTRY_BITS-1:0] trace_entry, memory_entry;
  logic                        memory_entry_empty, memory_entry_read, memory_entry_active;
  logic                        sdram_ready, readback_done, readback_cut;

  // The capture starts with the emission of a record whose header carried the
  // sequence start. Between its admission and that emission no other header
  // is admitted, so the flag of the last admitted header is the record's own.
  logic admitted_sequence_start, sequence_begin;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      admitted_sequence_start <= 1'b0;
    else if (header_seen && header_admitted)
      admitted_sequence_start <= header_sequence_start;

  assign sequence_begin = emission_start && admitted_sequence_start;

  trace_cap capture (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .quad_take          (trace_quad_take),
    .quad_lane          (trace_quad_lane),
    .walker_empty       (trace_walker_empty),
    .gather_stall       (trace_gather_stall),
    .bank_conflict      (trace_bank_conflict),
    .lane_valid         (trace_lane_take),
    .beamforming        (!sram_owned),
    .source_index       (emission_source),
    .sequence_begin     (sequence_begin),
    .trace_enable       (trace_enable),
    .control            (trace_control),
    .command_write      (trace_command_write),
    .command            (trace_command),
    .read_address_write (trace_address_write),
    .read_address_data  (trace_address_data),
    .read_length        (trace_read_length),
    .status_read        (trace_status_read),
    .status             (trace_status),
    .words              (trace_words),
    .position           (trace_position),
    .read_address       (trace_read_address),
    .capture_busy       (capture_busy),
    .memory_ready       (memory_ready),
    .entry_write        (trace_entry_write),
    .entry              (trace_entry),
    .entry_full         (trace_entry_full),
    .entry_active       (trace_entry_active),
    .sdram_ready        (sdram_ready),
    .readback_done      (readback_done),
    .readback_cut       (readback_cut)
  );

  cdc_fifo #(.WIDTH(TRACE_ENTRY_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b0)) trace_fifo (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_n),
    .wr_en     (trace_entry_write),
    .wr_data   (trace_entry),
    .wr_full   (trace_entry_full),
    .wr_active (trace_entry_active),
    .rd_clk    (clk_mem),
    .rd_rst_n  (rst_mem_n),
    .rd_en     (memory_entry_read),
    .rd_data   (memory_entry),
    .rd_empty  (memory_entry_empty),
    .rd_active (memory_entry_active),
    .flush     (1'b0)
  );

  logic                       readback_write, readback_full, readback_active;
  logic [TRACE_WORD_BITS-1:0] readback_word;
  logic                       report_valid, report_cut, report_ready;

  sdram_ctrl memory (
    .clk           (clk_mem),
    .rst_n         (rst_mem_n),
    .power_rst_n   (rst_mem_board_n),
    .entry         (memory_entry),
    .entry_empty   (memory_entry_empty),
    .entry_active  (memory_entry_active),
    .entry_read    (memory_entry_read),
    .packet_write  (readback_write),
    .packet_word   (readback_word),
    .packet_full   (readback_full),
    .packet_active (readback_active),
    .report_valid  (report_valid),
    .report_cut    (report_cut),
    .report_ready  (report_ready),
    .ready         (sdram_ready),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq_out  (sdram_dq_out),
    .sdram_dq_oe   (sdram_dq_oe),
    .sdram_dq_in   (sdram_dq_in)
  );

  // READBACK REPORTS TO THE CORE
  cdc_handshake #(.WIDTH(1), .RESPONSE_WIDTH(1)) readback_crossing (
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

  logic [TRACE_WORD_BITS-1:0] host_trace_word;
  logic                       host_trace_empty, host_trace_read, host_trace_active;

  cdc_fifo #(.WIDTH(TRACE_WORD_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b1)) readback_fifo (
    .wr_clk    (clk_mem),
    .wr_rst_n  (rst_mem_n),
    .wr_en     (readback_write),
    .wr_data   (readback_word),
    .wr_full   (readback_full),
    .wr_active (readback_active),
    .rd_clk    (clk_host),
    .rd_rst_n  (rst_host_n),
    .rd_en     (host_trace_read),
    .rd_data   (host_trace_word),
    .rd_empty  (host_trace_empty),
    .rd_active (host_trace_active),
    .flush     (1'b0)
  );

  // ==========================================================================
  // HOST SIDE
  // ==========================================================================
  logic [HOST_WORD_BITS-1:0] host_frame_word;
  logic                      host_frame_empty, host_frame_read, host_frame_active;

  // The host side follows, so a host reset alone restarts the push from the status word.
  cdc_fifo #(.WIDTH(HOST_WORD_BITS), .DEPTH_LOG2(9), .READ_LEADS(1'b0)) frame_fifo (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_n),
    .wr_en     (push_write),
    .wr_data   ({push_first, push_word}),
    .wr_full   (push_full),
    .wr_active (push_open),
    .rd_clk    (clk_host),
    .rd_rst_n  (rst_host_n),
    .rd_en     (host_frame_read),
    .rd_data   (host_frame_word),
    .rd_empty  (host_frame_empty),
    .rd_active (host_frame_active),
    .flush     (1'b0)
  );

  logic        request_valid, request_write, request_read, request_ready, request_done;
  logic [15:0] request_address;
  logic [31:0] request_wdata, request_rdata;
  logic [7:0]  request_errors;
  logic        taken_source_valid, taken_source_ready;
  logic [31:0] taken_source_frame;

  host_bridge #(
    .INPUT_STAGES  (USB_INPUT_STAGES),
    .OUTPUT_STAGES (USB_OUTPUT_STAGES)
  ) host (
    .clk             (clk_host),
    .rst_n           (rst_host_n),
    .core_rst_n      (rst_core_n),
    .usb_data_in     (usb_data_in),
    .usb_be_in       (usb_be_in),
    .usb_data_out    (usb_data_out),
    .usb_data_oe     (usb_data_oe),
    .usb_be_out      (usb_be_out),
    .usb_txe_n       (usb_txe_n),
    .usb_rxf_n       (usb_rxf_n),
    .usb_wr_n        (usb_wr_n),
    .usb_rd_n        (usb_rd_n),
    .usb_oe_n        (usb_oe_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_read    (request_read),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_errors  (request_errors),
    .request_ready   (request_ready),
    .request_done    (request_done),
    .request_rdata   (request_rdata),
    .frame_empty     (host_frame_empty),
    .frame_word      (host_frame_word),
    .frame_active    (host_frame_active),
    .frame_read      (host_frame_read),
    .taken_valid     (taken_source_valid),
    .taken_frame     (taken_source_frame),
    .taken_ready     (taken_source_ready),
    .trace_empty     (host_trace_empty),
    .trace_word      (host_trace_word),
    .trace_active    (host_trace_active),
    .trace_read      (host_trace_read)
  );

  // HOST REQUESTS TO THE CORE
  localparam int REQUEST_BITS = 58;

  logic                    core_request_valid, core_request_ready;
  logic [REQUEST_BITS-1:0] core_request;
  logic [31:0]             core_request_rdata;

  cdc_handshake #(.WIDTH(REQUEST_BITS), .RESPONSE_WIDTH(32)) request_crossing (
    .src_clk      (clk_host),
    .src_rst_n    (rst_host_n),
    .src_valid    (request_valid),
    .src_data     ({request_errors, request_write, request_read, request_address, request_wdata}),
    .src_ready    (request_ready),
    .src_done     (request_done),
    .src_response (request_rdata),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_valid    (core_request_valid),
    .dst_data     (core_request),
    .dst_ready    (core_request_ready),
    .dst_response (core_request_rdata)
  );

  // FRAME TAKEN REPORTS TO THE CORE
  // A report in flight at a core reset is dropped, because it names a frame
  // number that the core hands out again from 0.
  cdc_handshake #(.WIDTH(32), .RESPONSE_WIDTH(1), .DROP_AT_DESTINATION_RESET(1'b1)) taken_crossing (
    .src_clk      (clk_host),
    .src_rst_n    (rst_host_n),
    .src_valid    (taken_source_valid),
    .src_data     (taken_source_frame),
    .src_ready    (taken_source_ready),
    .src_done     (),
    .src_response (),
    .dst_clk      (clk_core),
    .dst_rst_n    (rst_core_n),
    .dst_valid    (taken_valid),
    .dst_data     (taken_frame),
    .dst_ready    (1'b1),
    .dst_response (1'b0)
  );

  // ==========================================================================
  // CONTROL REGISTERS
  // ==========================================================================
  reg_ctrl registers (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .host_valid          (core_request_valid),
    .host_write          (core_request[49]),
    .host_read           (core_request[48]),
    .host_address        (core_request[47:32]),
    .host_wdata          (core_request[31:0]),
    .host_errors         (core_request[57:50]),
    .host_ready          (core_request_ready),
    .host_rdata          (core_request_rdata),
    .bus_write           (bus_write),
    .bus_read            (bus_read),
    .bus_address         (bus_address),
    .bus_wdata           (bus_wdata),
    .bus_rdata           (bus_rdata),
    .bus_refused         (bus_refused),
    .units_ready         (preset_ready),
    .accept_records      (accept_records),
    .trace_enable        (trace_enable),
    .commit              (commit),
    .cancel              (cancel),
    .link_restart_request (link_restart_request),
    .core_reset_request  (core_reset_request),
    .mem_reset_request   (mem_reset_request),
    .host_reset_request  (host_reset_request),
    .trace_control       (trace_control),
    .trace_command_write (trace_command_write),
    .trace_command       (trace_command),
    .trace_address_write (trace_address_write),
    .trace_address_data  (trace_address_data),
    .trace_read_length   (trace_read_length),
    .trace_status_read   (trace_status_read),
    .trace_status        (trace_status),
    .trace_words         (trace_words),
    .trace_position      (trace_position),
    .trace_read_address  (trace_read_address),
    .commit_pending      (commit_pending),
    .shadow_locked       (shadow_locked),
    .link_trained        (link_up),
    .link_clock_running  (link_clock_running),
    .link_waiting_start  (link_waiting_start),
    .link_header_waiting (link_header_waiting),
    .config_number       (config_number),
    .commit_refused      (commit_refused),
    .record_refused      (event_refused),
    .crc_error           (event_crc_error),
    .link_loss           (loss),
    .closed_frames       (closed_frames),
    .dropped_frames      (dropped_frames),
    .emission_start      (emission_start),
    .emission_done       (beamformer_done),
    .clock_stop          (link_clock_stop),
    .new_illegal_periods (link_new_illegal)
  );

  // ==========================================================================
  // STATUS LIGHTS
  // ==========================================================================
  localparam int ERROR_LIGHT_CLOCKS = 1 << 23;      // 168 ms

  logic        frame_light;
  logic [23:0] error_light_left;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      frame_light      <= 1'b0;
      error_light_left <= '0;
    end else begin
      if (frame_deliver) frame_light <= !frame_light;
      if (event_refused || event_crc_error || loss || frame_dropped)
        error_light_left <= 24'(ERROR_LIGHT_CLOCKS);
      else if (error_light_left != '0)
        error_light_left <= error_light_left - 1'b1;
    end

  assign status_led = {error_light_left != '0, memory_ready, capture_busy, commit_pending,
                       frame_light, accept_records, link_up};

endmodule
