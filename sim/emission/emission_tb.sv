// Testbench of emission_ctrl against the frame rules of the specification, ported from the model.
package emission_tb_pkg;

  class Frame;
    int               serial;
    logic [23:0]      first;
    logic [15:0]      mask;
    logic [5:0]       flags;                      // status word 1 bits 21:16
    logic [7:0]       configuration;
    logic [5:0]       lines;
    logic [8:0]       depths;
    int               records[$];                 // serials of its beamformed records
    logic [3:0][31:0] status;
  endclass

endpackage

module emission_tb;
  import emission_tb_pkg::*;

  // FLAGS, STATUS WORD 1 BITS 21:16
  localparam logic [5:0] NO_FLAG = 6'b000000;
  localparam logic [5:0] REFUSED = 6'b000001;
  localparam logic [5:0] CRC     = 6'b000010;
  localparam logic [5:0] LOSS    = 6'b000100;
  localparam logic [5:0] DROPPED = 6'b001000;
  localparam logic [5:0] MISSING = 6'b010000;
  localparam logic [5:0] GAP     = 6'b100000;

  localparam int HEADER_SPACING = 7;              // clocks, a record of one sample
  localparam int WAIT_LIMIT     = 640;            // 12.8 us in the link-to-core FIFO
  localparam int CASE_ERRORS    = 5;
  localparam int CASE_TIMEOUT   = 2_000_000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // DUT
  logic [4:0]       sources_per_frame = 5'd16;
  logic [5:0]       lines_per_plane = 6'd48;
  logic [8:0]       depths_per_line = 9'd384;
  logic             commit_pending = 1'b0;
  logic [4:0]       committed_sources = 5'd16;
  logic [5:0]       committed_lines = 6'd48;
  logic [8:0]       committed_depths = 9'd384;
  logic             header_valid = 1'b0;
  logic [23:0]      header_counter = '0;
  logic [3:0]       header_index = '0;
  logic             header_start = 1'b0;
  logic             header_admitted = 1'b0;
  logic             landed_valid = 1'b0;
  logic             landed_crc_ok = 1'b0;
  logic             landed_loss = 1'b0;
  logic             link_loss = 1'b0;
  logic             sram_bridge;
  logic             beamform_start, beamform_first, beamform_buffer;
  logic [3:0]       beamform_index;
  logic             beamform_done = 1'b0;
  logic             push_start, push_zero, push_buffer;
  logic [3:0][31:0] push_status;
  logic             push_done = 1'b0;
  logic             activate, switch_sets;
  logic [7:0]       config_number;
  logic [31:0]      closed_frames, dropped_frames;
  logic             frame_dropped;

  emission_ctrl dut (.*);

  // RUN CONTROL
  int     seed = 1;
  int     random_headers = 6000;
  bit     stop_on_error = 1'b0;
  bit     verbose = 1'b0;
  bit     early_sources = 1'b0;
  int     errors = 0;
  int     case_errors = 0;
  bit     random_mode = 1'b0;
  int     episode_errors = 0;                     // since the last resynchronizing reset
  int     printed = 0;
  string  failed_cases[$];
  bit     abort = 1'b0;
  string  case_name = "start";
  longint activation_cycle = 0;
  int     activation_sources [2];
  longint cycle = 0;

  // After a mismatch the model and the DUT part ways, so each case prints only its first
  // few errors and the next case starts from a reset.
  function automatic void error(string message);
    errors++;
    case_errors++;
    episode_errors++;
    if (case_errors <= CASE_ERRORS || (random_mode && episode_errors <= CASE_ERRORS && printed < 100)) begin
      $display("ERROR cycle %0d, %s: %s", cycle, case_name, message);
      printed++;
    end
    if (case_errors == 1) failed_cases.push_back(case_name);
    if (random_mode && episode_errors == 1 && printed < 100)
      $display("cycle %0d, random: the last header that took a commit came at cycle %0d, sources per frame %0d to %0d",
               cycle, activation_cycle, activation_sources[0], activation_sources[1]);
    if (stop_on_error) abort = 1'b1;
  endfunction

  // RANDOM NUMBERS
  // xorshift64, so that a seed gives the same run in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % ($unsigned(high - low) + 1));
  endfunction

  function automatic bit chance(int per_mille);
    return pick(0, 999) < per_mille;
  endfunction

  // COVERAGE OF THE CORNERS
  typedef enum int {
    COVER_SAME_CLOCK_ADMIT, COVER_LOSS_BEAMFORMING, COVER_LOSS_LANDING, COVER_LOSS_WAITING,
    COVER_LOSS_NO_FRAME, COVER_CLOSE_WAITS, COVER_DROP_AT_ONCE, COVER_DROP_AT_CLOSE,
    COVER_PUSH_DONE_AT_CLOSE, COVER_ACTIVATE_BEAMFORMING, COVER_ACTIVATE_IDLE, COVER_RESET,
    COVER_FIRST_CLOCK_EVENT, COVER_EMPTY_PUSH, COVER_COUNTER_RESTART, COVER_COUNTER_WRAP,
    COVER_SPURIOUS, COVER_MISSING_START, COVER_COUNTER_GAP, COVER_CARRIED_FLAGS,
    COVER_INDEX_BEYOND, COVER_LAST_REFUSED, COVER_LOSS_AFTER_REQUEST, COVER_DECLARED_LAST,
    COVER_DECLARED_OPEN, COVER_DECLARED_REFUSED, COVER_HEADERS,
    COVER_PUSHES, COVER_COUNT
  } cover_e;

  int reached [COVER_COUNT];

  // REFERENCE MODEL
  // The frame rules of FrameSequencer and the status packing of frame_status, ported, with
  // the timing that the record-order model leaves out. The record with counter - F0 =
  // N_src - 1 requests the close when it starts to be beamformed, is refused or fails its
  // CRC, and the frame takes its status words there, so a later flag goes to the next frame.
  // The close takes effect when the frame's admitted records have retired. An admitted record
  // whose CRC failure declares the loss flags its own frame with the loss as well, and the
  // loss that follows it flags no later frame. The header that takes a commit is judged with
  // the committed sources per frame, and a frame carries the sizes of the configuration it
  // names.
  typedef enum int {RECORD_NONE, RECORD_LANDING, RECORD_BEAMFORMING} record_e;

  typedef struct {
    bit               sram_bridge;
    bit               beamform_start;
    bit               beamform_first;
    logic [3:0]       beamform_index;
    bit               beamform_buffer;
    bit               push_start;
    bit               push_zero;
    bit               push_buffer;
    logic [3:0][31:0] push_status;
    bit               activate;
    bit               switch_sets;
    logic [7:0]       config_number;
    logic [31:0]      closed;
    logic [31:0]      dropped;
    bit               frame_dropped;
  } outputs_t;

  typedef struct {
    bit          push_done;
    bit          beamform_done;
    bit          header_valid;
    logic [23:0] counter;
    logic [3:0]  index;
    bit          start;
    bit          admitted;
    bit          landed_valid;
    bit          crc_ok;
    bit          declared;                        // the failed record declares the loss
    bit          link_loss;
    bit          commit_pending;
    int          sources;
    int          lines;
    int          depths;
    int          committed_sources;
    int          committed_lines;
    int          committed_depths;
    int          serial;
  } events_t;

  outputs_t    expected;
  bit          model_sram_beamformer;
  record_e     model_record;
  Frame        model_record_frame;
  logic [3:0]  model_record_index;
  int          model_record_serial;
  bit          model_record_last;                 // counter - F0 = N_src - 1
  Frame        model_open;
  Frame        model_closing;
  bit          model_next_loss;
  bit          model_loss_flagged;                // the next loss is already in its record's frame
  bit          model_previous_valid;
  logic [23:0] model_previous;
  logic [5:0]  model_carry;
  logic [31:0] model_number, model_closed, model_dropped;
  bit          model_first_pending;
  bit          model_accumulate;
  bit          model_push_busy;
  logic [7:0]  model_config;
  bit          model_switch_pending;
  Frame        model_pushed;
  int          model_frames = 0;
  bit          model_push_done_now;

  function automatic logic [31:0] saturating_increment(logic [31:0] count);
    return (count == '1) ? count : count + 32'd1;
  endfunction

  function automatic void model_reset();
    model_sram_beamformer = 1'b0;
    model_record          = RECORD_NONE;
    model_record_frame    = null;
    model_record_index    = '0;
    model_record_serial   = 0;
    model_record_last     = 1'b0;
    model_open            = null;
    model_closing         = null;
    model_next_loss       = 1'b0;
    model_loss_flagged    = 1'b0;
    model_previous_valid  = 1'b0;
    model_previous        = '0;
    model_carry           = '0;
    model_number          = '0;
    model_closed          = '0;
    model_dropped         = '0;
    model_first_pending   = 1'b1;
    model_accumulate      = 1'b0;
    model_push_busy       = 1'b0;
    model_config          = '0;
    model_switch_pending  = 1'b0;
    model_pushed          = null;
    expected.sram_bridge     = 1'b1;
    expected.beamform_start  = 1'b0;
    expected.beamform_first  = 1'b0;
    expected.beamform_index  = '0;
    expected.beamform_buffer = 1'b0;
    expected.push_start      = 1'b0;
    expected.push_zero       = 1'b0;
    expected.push_buffer     = 1'b0;
    expected.push_status     = '0;
    expected.activate        = 1'b0;
    expected.switch_sets     = 1'b0;
    expected.config_number   = '0;
    expected.closed          = '0;
    expected.dropped         = '0;
    expected.frame_dropped   = 1'b0;
  endfunction

  function automatic void model_drop(Frame frame);
    expected.frame_dropped = 1'b1;
    model_dropped = saturating_increment(model_dropped);
    model_carry  |= frame.status[1][21:16] | DROPPED;
  endfunction

  function automatic void model_deliver(Frame frame);
    expected.push_start  = 1'b1;
    expected.push_status = frame.status;
    expected.push_zero   = (frame.mask == '0);
    expected.push_buffer = model_accumulate;
    if (frame.mask != '0) model_accumulate = !model_accumulate;
    model_push_busy = 1'b1;
    model_pushed    = frame;
    if (model_push_done_now) reached[COVER_PUSH_DONE_AT_CLOSE]++;
  endfunction

  function automatic void model_close_effect(Frame frame);
    model_first_pending = 1'b1;
    if (model_push_busy) begin
      reached[COVER_DROP_AT_CLOSE]++;
      model_drop(frame);
    end else begin
      model_deliver(frame);
    end
  endfunction

  function automatic void model_request_close();
    Frame       frame = model_open;
    logic [5:0] flags;

    model_open   = null;
    flags        = frame.flags | model_carry;
    frame.status[0] = model_number;
    frame.status[1] = {10'd0, flags, frame.mask};
    frame.status[2] = {8'd0, frame.configuration,
                       (model_dropped > 32'hFFFF) ? 16'hFFFF : model_dropped[15:0]};
    frame.status[3] = {frame.first[15:0], 1'b0, frame.lines, frame.depths};
    model_number = model_number + 32'd1;
    model_closed = saturating_increment(model_closed);
    model_carry  = '0;

    if (model_closing != null) begin
      reached[COVER_DROP_AT_ONCE]++;
      model_drop(frame);
    end else if (model_record == RECORD_BEAMFORMING) begin
      if (model_record_frame != frame) error("testbench: a record in flight belongs to no open or closing frame");
      reached[COVER_CLOSE_WAITS]++;
      model_closing = frame;
    end else begin
      model_close_effect(frame);
    end
  endfunction

  function automatic void model_retire();
    if (model_record != RECORD_BEAMFORMING) return;
    model_sram_beamformer = 1'b0;
    model_record          = RECORD_NONE;
    if (model_switch_pending) begin
      expected.switch_sets = 1'b1;
      model_switch_pending = 1'b0;
    end
    if (model_closing != null) begin
      if (model_closing != model_record_frame) error("testbench: the waiting frame does not own the retired record");
      model_close_effect(model_closing);
      model_closing = null;
    end
  endfunction

  function automatic void model_header(events_t e);
    bit          takes_commit = e.start && e.commit_pending;
    int          sources = takes_commit ? e.committed_sources : e.sources;
    logic [23:0] distance;
    bit          last;

    if (takes_commit) begin
      model_config = model_config + 8'd1;
      expected.activate = 1'b1;
      if (model_record == RECORD_BEAMFORMING) begin
        reached[COVER_ACTIVATE_BEAMFORMING]++;
        model_switch_pending = 1'b1;
      end else begin
        reached[COVER_ACTIVATE_IDLE]++;
        expected.switch_sets = 1'b1;
      end
    end

    // frame boundary
    if (model_open != null && e.start && e.counter == model_open.first) reached[COVER_COUNTER_RESTART]++;
    distance = (model_open == null) ? '0 : e.counter - model_open.first;
    if (model_open == null || e.start || distance >= 24'(sources)) begin
      Frame frame = new;
      if (model_open != null) model_request_close();
      frame.serial        = model_frames++;
      frame.first         = e.start ? e.counter : e.counter - 24'(e.index);
      frame.mask          = '0;
      frame.flags         = e.start ? NO_FLAG : MISSING;
      if (model_next_loss) frame.flags |= LOSS;
      model_next_loss     = 1'b0;
      frame.configuration = model_config;
      frame.lines         = 6'(takes_commit ? e.committed_lines : e.lines);
      frame.depths        = 9'(takes_commit ? e.committed_depths : e.depths);
      model_open          = frame;
      if (int'(e.index) >= sources) reached[COVER_INDEX_BEYOND]++;
    end
    if (model_previous_valid && e.counter != model_previous + 24'd1) model_open.flags |= GAP;
    if (model_previous_valid && e.counter < model_previous && e.counter == model_previous + 24'd1)
      reached[COVER_COUNTER_WRAP]++;
    model_previous       = e.counter;
    model_previous_valid = 1'b1;

    last = (e.counter - model_open.first == 24'(sources - 1));
    if (e.admitted) begin
      model_record        = RECORD_LANDING;
      model_record_frame  = model_open;
      model_record_index  = e.index;
      model_record_serial = e.serial;
      model_record_last   = last;
    end else begin
      model_open.flags |= REFUSED;
      if (last) begin
        reached[COVER_LAST_REFUSED]++;
        model_request_close();
      end
    end
  endfunction

  function automatic void model_landed(bit crc_ok, bit declared);
    if (model_record != RECORD_LANDING) return;
    if (model_record_frame != model_open) error("testbench: a landing record belongs to no open frame");
    if (crc_ok) begin
      expected.beamform_start  = 1'b1;
      expected.beamform_first  = model_first_pending;
      expected.beamform_index  = model_record_index;
      expected.beamform_buffer = model_accumulate;
      model_first_pending      = 1'b0;
      model_sram_beamformer    = 1'b1;
      model_record             = RECORD_BEAMFORMING;
      model_record_frame.mask |= 16'd1 << model_record_index;
      model_record_frame.records.push_back(model_record_serial);
    end else begin
      model_record_frame.flags |= CRC;
      model_record = RECORD_NONE;
      if (declared) begin
        model_record_frame.flags |= LOSS;
        model_loss_flagged = 1'b1;
      end
    end
    if (model_record_last && model_open != null) model_request_close();
  endfunction

  function automatic void model_loss();
    if (model_record == RECORD_BEAMFORMING) reached[COVER_LOSS_BEAMFORMING]++;
    if (model_record == RECORD_LANDING) begin
      reached[COVER_LOSS_LANDING]++;
      model_record = RECORD_NONE;
    end
    if (model_loss_flagged) begin
      model_loss_flagged = 1'b0;
      if (model_open == null) begin
        reached[COVER_DECLARED_LAST]++;
        return;
      end
      reached[COVER_DECLARED_OPEN]++;
      model_request_close();
    end else if (model_open == null) begin
      reached[COVER_LOSS_NO_FRAME]++;
      if (model_closing != null) reached[COVER_LOSS_AFTER_REQUEST]++;
      model_next_loss = 1'b1;
    end else begin
      model_open.flags |= LOSS;
      model_request_close();
    end
  endfunction

  // Events of one clock in the order of the port contract: push done, beamformer done,
  // then the one bridge event.
  function automatic void model_step(events_t e);
    expected.beamform_start = 1'b0;
    expected.push_start     = 1'b0;
    expected.activate       = 1'b0;
    expected.switch_sets    = 1'b0;
    expected.frame_dropped  = 1'b0;
    model_push_done_now     = e.push_done && model_push_busy;

    if (e.push_done) model_push_busy = 1'b0;
    if (e.beamform_done) model_retire();
    if (e.header_valid) model_header(e);
    else if (e.landed_valid) model_landed(e.crc_ok, e.declared);
    else if (e.link_loss) model_loss();

    expected.sram_bridge   = !model_sram_beamformer;
    expected.config_number = model_config;
    expected.closed        = model_closed;
    expected.dropped       = model_dropped;
  endfunction

  // OUTPUT CHECK
  function automatic string status_text(logic [3:0][31:0] status);
    return $sformatf("number %0d mask %04h flags %06b dropped %0d config %0d first %04h lines %0d depths %0d",
                     status[0], status[1][15:0], status[1][21:16], status[2][15:0], status[2][23:16],
                     status[3][31:16], status[3][14:9], status[3][8:0]);
  endfunction

  logic [63:0] closed_reported, dropped_reported;

  function automatic void check_outputs();
    if (sram_bridge !== expected.sram_bridge)
      error($sformatf("sram_bridge %b, expected %b", sram_bridge, expected.sram_bridge));
    if (beamform_start !== expected.beamform_start)
      error($sformatf("beamform_start %b, expected %b", beamform_start, expected.beamform_start));
    else if (beamform_start && {beamform_first, beamform_index, beamform_buffer}
             !== {expected.beamform_first, expected.beamform_index, expected.beamform_buffer})
      error($sformatf("beamform first %b index %0d buffer %b, expected %b %0d %b", beamform_first,
                      beamform_index, beamform_buffer, expected.beamform_first,
                      expected.beamform_index, expected.beamform_buffer));
    if (push_start !== expected.push_start)
      error($sformatf("push_start %b, expected %b%s", push_start, expected.push_start,
                      expected.push_start ? {" (", status_text(expected.push_status), ")"}
                                          : {" (", status_text(push_status), ")"}));
    else if (push_start && {push_zero, push_buffer} !== {expected.push_zero, expected.push_buffer})
      error($sformatf("push zero %b buffer %b, expected %b %b", push_zero, push_buffer,
                      expected.push_zero, expected.push_buffer));
    else if (push_start && push_status !== expected.push_status)
      error($sformatf("status %s, expected %s", status_text(push_status),
                      status_text(expected.push_status)));
    if (activate !== expected.activate)
      error($sformatf("activate %b, expected %b", activate, expected.activate));
    if (switch_sets !== expected.switch_sets)
      error($sformatf("switch_sets %b, expected %b", switch_sets, expected.switch_sets));
    if (frame_dropped !== expected.frame_dropped)
      error($sformatf("frame_dropped %b, expected %b", frame_dropped, expected.frame_dropped));
    if (config_number !== expected.config_number)
      error($sformatf("config_number %0d, expected %0d", config_number, expected.config_number));
    // a counter that is off stays off, so it is reported when the difference changes
    if (closed_frames !== expected.closed && {closed_frames, expected.closed} !== closed_reported)
      error($sformatf("closed_frames %0d, expected %0d", closed_frames, expected.closed));
    if (dropped_frames !== expected.dropped && {dropped_frames, expected.dropped} !== dropped_reported)
      error($sformatf("dropped_frames %0d, expected %0d", dropped_frames, expected.dropped));
    closed_reported  = {closed_frames, expected.closed};
    dropped_reported = {dropped_frames, expected.dropped};
  endfunction

  // BEAMFORMER
  bit         beamformer_busy;
  bit         beamformer_buffer;
  int         beamformer_left;
  int         beamform_low = 5, beamform_high = 40;
  int         next_beamform = -1;                 // clocks of the landed record, -1 for the range
  int         buffer_records [2][$];
  logic [3:0] record_index [int];
  logic [7:0] record_config [int];
  int         landed_serial;
  bit         landed_last;                        // a good landing in the clock before
  bit         close_since_start;

  // PUSH READER
  bit               pusher_busy;
  int               pusher_left;
  bit               push_hold;
  int               push_low = 0, push_high = 20;
  int               push_long_per_mille = 0;
  bit               pushed_zero, pushed_buffer;
  logic [3:0][31:0] pushed_status;
  longint           last_number;
  int               last_dropped;
  logic [3:0][31:0] push_log[$];
  int               drop_pulses = 0;
  int               finish_counter = -1;          // push finishes at the header of this counter
  int               finish_delay;

  // REGISTER BLOCK
  // Pending falls and the sizes change in the second clock after activate, as in sched_preset.
  bit   register_pending;
  bit   register_reloading;
  int   reload_left;
  int   activation_delay;
  int   shadow_sources, shadow_lines, shadow_depths;
  int   reset_sources = 2, reset_lines = 8, reset_depths = 4;
  int   active_config;
  int   activations[$];
  int   activations_seen;
  bit   activation_due;

  // SPEED BRIDGE AND TRANSMITTER
  typedef enum int {
    ITEM_RECORD, ITEM_LOSS, ITEM_COMMIT, ITEM_CANCEL, ITEM_RESET, ITEM_WAIT_IDLE,
    ITEM_SPURIOUS_LANDED, ITEM_SPURIOUS_DONE, ITEM_SPURIOUS_PUSH_DONE, ITEM_HOLD_PUSH,
    ITEM_RELEASE_PUSH, ITEM_FINISH_AT_HEADER, ITEM_SETTINGS, ITEM_RANDOM
  } item_e;

  typedef struct {
    item_e       kind;
    int          gap;                             // idle clocks before the item
    logic [23:0] counter;
    logic [3:0]  index;
    bit          start;
    bit          seen;                            // the receiver sees the header
    bit          crc_ok;
    bit          refuse;                          // refused whatever the SRAM
    int          landing;
    int          beamform;
    int          loss_after;                      // clocks after the header, -1 for none
    bit          report_cut;                      // a waiting header cut by the loss is refused
    bit          declares_loss;                   // the loss follows the end of the failed record
    int          wait_limit;
    int          sources;
    int          lines;
    int          depths;
    int          clocks;                          // reset length, finish delay or random headers
    int          beamform_clocks;                 // settings of a case
    int          push_clocks;
    string       name;
  } item_t;

  typedef enum int {
    BRIDGE_IDLE, BRIDGE_GAP, BRIDGE_WAITING, BRIDGE_LANDING, BRIDGE_DRAINING, BRIDGE_LOSS_NEXT
  } bridge_e;

  item_t   items[$];
  item_t   item;
  bridge_e bridge_state;
  int      bridge_gap;
  int      bridge_clock;
  int      landing_left;
  int      since_header;
  int      item_serial;
  bit      sequence_seen;
  int      landing_low = 3, landing_high = 20;
  int      gap_low = 0, gap_high = 30;
  int      wait_limit = 32;
  int      reset_left;
  int      headers_left;

  function automatic item_t blank_item(item_e kind, int gap);
    item_t result;
    result.kind       = kind;
    result.gap        = gap;
    result.counter    = '0;
    result.index      = '0;
    result.start      = 1'b0;
    result.seen       = 1'b1;
    result.crc_ok     = 1'b1;
    result.refuse     = 1'b0;
    result.landing    = -1;
    result.beamform   = -1;
    result.loss_after = -1;
    result.report_cut = 1'b0;
    result.declares_loss = 1'b0;
    result.wait_limit = -1;
    result.sources    = 0;
    result.lines      = 0;
    result.depths     = 0;
    result.clocks     = 0;
    result.beamform_clocks = 0;
    result.push_clocks     = 0;
    result.name            = "";
    return result;
  endfunction

  function automatic void add_record(int counter, int index, int gap = 10, bit crc_ok = 1'b1,
                                     bit seen = 1'b1, bit refuse = 1'b0, int start = -1,
                                     int beamform = -1, int loss_after = -1,
                                     bit report_cut = 1'b0, int limit = -1, int landing = -1,
                                     bit declares_loss = 1'b0);
    item_t record = blank_item(ITEM_RECORD, gap);
    record.counter    = 24'(counter);
    record.index      = 4'(index);
    record.start      = (start < 0) ? (index == 0) : start[0];
    record.seen       = seen;
    record.crc_ok     = crc_ok;
    record.refuse     = refuse;
    record.beamform   = beamform;
    record.loss_after = loss_after;
    record.report_cut = report_cut;
    record.wait_limit = limit;
    record.landing    = landing;
    record.declares_loss = declares_loss && !crc_ok;
    items.push_back(record);
  endfunction

  function automatic void add_item(item_e kind, int gap = 0);
    items.push_back(blank_item(kind, gap));
  endfunction

  function automatic void add_commit(int sources, int lines, int depths, int gap = 0);
    item_t commit = blank_item(ITEM_COMMIT, gap);
    commit.sources = sources;
    commit.lines   = lines;
    commit.depths  = depths;
    items.push_back(commit);
  endfunction

  function automatic void add_reset(int clocks, int gap = 0);
    item_t reset = blank_item(ITEM_RESET, gap);
    reset.clocks = clocks;
    items.push_back(reset);
  endfunction

  // AGENT RESET
  function automatic void reset_agents();
    beamformer_busy    = 1'b0;
    beamformer_left    = 0;
    next_beamform      = -1;
    landed_last        = 1'b0;
    close_since_start  = 1'b1;
    buffer_records[0].delete();
    buffer_records[1].delete();
    pusher_busy        = 1'b0;
    pusher_left        = 0;
    last_number        = -1;
    last_dropped       = 0;
    register_pending   = 1'b0;
    register_reloading = 1'b0;
    reload_left        = 0;
    activation_delay   = 0;
    shadow_sources     = reset_sources;
    shadow_lines       = reset_lines;
    shadow_depths      = reset_depths;
    sources_per_frame  = 5'(reset_sources);
    lines_per_plane    = 6'(reset_lines);
    depths_per_line    = 9'(reset_depths);
    commit_pending     = 1'b0;
    committed_sources  = 5'(reset_sources);
    committed_lines    = 6'(reset_lines);
    committed_depths   = 9'(reset_depths);
    active_config      = 0;
    activations.delete();
    activations_seen   = 0;
    activation_due     = 1'b0;
    bridge_state       = BRIDGE_IDLE;
    sequence_seen      = 1'b0;
    since_header       = HEADER_SPACING;
  endfunction

  function automatic bit same_records(int left[$], int right[$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[k]) if (left[k] != right[k]) return 1'b0;
    return 1'b1;
  endfunction

  // OBSERVE THE DUT
  // Properties that hold whatever the frame rules: ownership, pushes, first write, buffers,
  // activation.
  function automatic void observe();
    bit busy_before = beamformer_busy;

    if (verbose && (activate || switch_sets || push_start || beamform_start || !rst_n))
      $display("%0d %s: activate %b switch %b push %b (%s) start %b first %b buffer %b reset %b pending %b",
               cycle, case_name, activate, switch_sets, push_start, status_text(push_status),
               beamform_start, beamform_first, beamform_buffer, !rst_n, commit_pending);

    // drops and pushes close a frame for the first-write rule
    if (frame_dropped) begin
      close_since_start = 1'b1;
      drop_pulses++;
    end

    if (push_start) begin
      int          number = int'(push_status[0]);
      int          dropped = int'(push_status[2][15:0]);
      logic [15:0] content_mask = '0;
      int          records[$];

      reached[COVER_PUSHES]++;
      close_since_start = 1'b1;
      if (pusher_busy) error("push_start while the previous push runs");
      if (busy_before && !push_zero && push_buffer == beamformer_buffer)
        error("push_start on the buffer that the running emission writes");
      if (push_zero) begin
        reached[COVER_EMPTY_PUSH]++;
        if (push_status[1][15:0] != '0) error("push_zero with a non-empty mask");
      end else begin
        records = buffer_records[push_buffer];
        foreach (records[k]) begin
          content_mask |= 16'd1 << record_index[records[k]];
          if (record_config[records[k]] != push_status[2][23:16])
            error($sformatf("record %0d was beamformed under configuration %0d, its frame names %0d",
                            records[k], record_config[records[k]], push_status[2][23:16]));
        end
        if (content_mask != push_status[1][15:0])
          error($sformatf("buffer %0d holds records of mask %04h, the status mask is %04h",
                          push_buffer, content_mask, push_status[1][15:0]));
        if (model_pushed != null && expected.push_start) begin
          if (!same_records(records, model_pushed.records))
            error("the buffer does not hold exactly the records of the pushed frame");
        end
      end
      if (push_status[1][21]) reached[COVER_COUNTER_GAP]++;
      if (push_status[1][20]) reached[COVER_MISSING_START]++;
      if (push_status[1][19] && push_status[1][18:16] != '0) reached[COVER_CARRIED_FLAGS]++;
      if (dropped < 16'hFFFF && last_dropped < 16'hFFFF
          && longint'(number) != last_number + 1 + longint'(dropped) - longint'(last_dropped))
        error($sformatf("frame number %0d after %0d with %0d drops between", number, last_number,
                        dropped - last_dropped));
      if (longint'(number) <= last_number) error("frame numbers do not increase");
      last_number   = longint'(number);
      last_dropped  = dropped;
      pusher_busy   = 1'b1;
      pusher_left   = chance(push_long_per_mille) ? pick(200, 3000) : pick(push_low, push_high);
      pushed_zero   = push_zero;
      pushed_buffer = push_buffer;
      pushed_status = push_status;
      push_log.push_back(push_status);
    end else if (pusher_busy && {push_zero, push_buffer, push_status} !== {pushed_zero, pushed_buffer, pushed_status}) begin
      error("push outputs changed while the push runs");
    end

    if (beamform_start) begin
      if (busy_before) error("beamform_start while the beamformer runs");
      if (!landed_last) error("beamform_start without a good landing in the clock before");
      else if (beamform_index != record_index[landed_serial]) error("beamform_index is not the landed record's");
      if (sram_bridge) error("beamform_start while the bridge owns the SRAM");
      if (beamform_first != close_since_start)
        error($sformatf("beamform_first %b, but %s", beamform_first,
                        close_since_start ? "a frame closed since the last start" : "no frame closed since the last start"));
      if (pusher_busy && !pushed_zero && beamform_buffer == pushed_buffer)
        error("the accumulator is started on the buffer being pushed");
      close_since_start = 1'b0;
      if (beamform_first) buffer_records[beamform_buffer].delete();
      buffer_records[beamform_buffer].push_back(landed_serial);
      record_config[landed_serial] = 8'(active_config);
      beamformer_busy   = 1'b1;
      beamformer_buffer = beamform_buffer;
      beamformer_left = (next_beamform >= 0) ? next_beamform : pick(beamform_low, beamform_high);
    end
    landed_last = 1'b0;

    // one owner, and never none
    if (sram_bridge === beamformer_busy)
      error(sram_bridge ? "the bridge owns the SRAM while the beamformer runs"
                        : "the SRAM has no owner");
    if (bridge_state == BRIDGE_LANDING && !sram_bridge) error("the SRAM left the bridge during a landing");

    // activation and switch
    if (activate !== activation_due)
      error(activate ? "activate without a sequence start taking a pending commit"
                     : "a sequence start did not take the pending commit");
    if (activate) begin
      activations_seen++;
      activations.push_back(activations_seen);
      activation_delay = 2;
    end
    if (config_number != 8'(activations_seen)) error("config_number does not count the activations");
    if (switch_sets) begin
      if (beamformer_busy) error("switch_sets while the beamformer runs");
      if (activations.size() == 0) error("switch_sets without an activation");
      else active_config = activations.pop_front();
      reload_left = 3;
    end
  endfunction

  // DRIVE THE NEXT CLOCK
  events_t now;

  function automatic void drive_header(bit admitted);
    header_valid    = 1'b1;
    header_counter  = item.counter;
    header_index    = item.index;
    header_start    = item.start;
    header_admitted = admitted;
    now.header_valid = 1'b1;
    now.counter      = item.counter;
    now.index        = item.index;
    now.start        = item.start;
    now.admitted     = admitted;
    now.serial       = item_serial;
    since_header     = 0;
    reached[COVER_HEADERS]++;
    if (finish_counter >= 0 && 24'(finish_counter) == item.counter && pusher_busy) begin
      push_hold      = 1'b0;
      finish_counter = -1;
      if (finish_delay == 0) begin
        push_done     = 1'b1;
        now.push_done = 1'b1;
        pusher_busy   = 1'b0;
      end else begin
        pusher_left = 0;
      end
    end
    if (admitted) begin
      bridge_state = BRIDGE_LANDING;
      landing_left = (item.landing >= 0) ? item.landing : pick(landing_low, landing_high);
      if (!sram_bridge) reached[COVER_SAME_CLOCK_ADMIT]++;
    end else if (item.declares_loss) begin
      bridge_state = BRIDGE_DRAINING;
      landing_left = (item.landing >= 0) ? item.landing : pick(landing_low, landing_high);
    end else begin
      bridge_state = BRIDGE_IDLE;
    end
  endfunction

  function automatic void drive_loss();
    link_loss     = 1'b1;
    now.link_loss = 1'b1;
    sequence_seen = 1'b0;
    bridge_state  = BRIDGE_IDLE;
  endfunction

  function automatic void register_commit(int sources, int lines, int depths);
    if (register_reloading || activation_delay > 0 || register_pending) return;
    register_pending = 1'b1;
    shadow_sources   = sources;
    shadow_lines     = lines;
    shadow_depths    = depths;
  endfunction

  function automatic void start_item();
    case (item.kind)
      ITEM_RECORD: begin
        item_serial++;
        record_index[item_serial] = item.index;
        if (!item.seen) begin
          bridge_state = BRIDGE_IDLE;
          return;
        end
        if (item.start) sequence_seen = 1'b1;
        bridge_clock = 0;
        if (item.refuse || !sequence_seen) drive_header(1'b0);
        else if (sram_bridge || beamform_done) drive_header(1'b1);
        else bridge_state = BRIDGE_WAITING;
      end
      ITEM_LOSS: drive_loss();
      ITEM_COMMIT: begin
        register_commit(item.sources, item.lines, item.depths);
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_CANCEL: begin
        if (activation_delay == 0) register_pending = 1'b0;
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_RESET: begin
        reset_left   = item.clocks;
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_WAIT_IDLE: begin
        if (beamformer_busy || (pusher_busy && !push_hold) || model_closing != null) return;
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_SPURIOUS_LANDED: begin
        landed_valid     = 1'b1;
        landed_crc_ok    = item.crc_ok;
        now.landed_valid = 1'b1;
        now.crc_ok       = item.crc_ok;
        reached[COVER_SPURIOUS]++;
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_SPURIOUS_DONE: begin
        if (!beamformer_busy && !beamform_done) begin
          beamform_done     = 1'b1;
          now.beamform_done = 1'b1;
          reached[COVER_SPURIOUS]++;
        end
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_SPURIOUS_PUSH_DONE: begin
        if (!pusher_busy && !push_done) begin
          push_done     = 1'b1;
          now.push_done = 1'b1;
          reached[COVER_SPURIOUS]++;
        end
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_HOLD_PUSH: begin
        push_hold    = 1'b1;
        bridge_state = BRIDGE_IDLE;
      end
      // Case settings and the random run are taken from the queue by the clocked process,
      // because in Verilator 5.046 this process did not see some writes that the case
      // process made to the same variables after time 0.
      ITEM_SETTINGS: begin
        case_name           = item.name;
        case_errors         = 0;
        episode_errors      = 0;
        reset_sources       = item.sources;
        reset_lines         = item.lines;
        reset_depths        = item.depths;
        landing_low         = item.landing;
        landing_high        = item.landing;
        beamform_low        = item.beamform_clocks;
        beamform_high       = item.beamform_clocks;
        push_low            = item.push_clocks;
        push_high           = item.push_clocks;
        push_long_per_mille = 0;
        push_hold           = 1'b0;
        wait_limit          = 32;
        push_log.delete();
        reset_left          = 2;
        bridge_state        = BRIDGE_IDLE;
      end
      ITEM_RANDOM: begin
        random_mode  = 1'b1;
        headers_left = item.clocks;
        bridge_state = BRIDGE_IDLE;
      end
      ITEM_FINISH_AT_HEADER: begin
        finish_counter = int'(item.counter);
        finish_delay   = item.clocks;
        bridge_state   = BRIDGE_IDLE;
      end
      ITEM_RELEASE_PUSH: begin
        push_hold    = 1'b0;
        bridge_state = BRIDGE_IDLE;
      end
      default: bridge_state = BRIDGE_IDLE;
    endcase
  endfunction

  function automatic void bridge_step();
    int limit;

    since_header++;
    case (bridge_state)
      BRIDGE_WAITING: begin
        bridge_clock++;
        limit = (item.wait_limit >= 0) ? item.wait_limit : wait_limit;
        if (item.loss_after >= 0 && bridge_clock >= item.loss_after) begin
          reached[COVER_LOSS_WAITING]++;
          if (item.report_cut) begin
            drive_header(1'b0);
            bridge_state = BRIDGE_LOSS_NEXT;
          end else begin
            drive_loss();
          end
        end else if (sram_bridge || beamform_done) begin
          drive_header(1'b1);
        end else if (bridge_clock >= limit) begin
          drive_header(1'b0);
        end
      end
      BRIDGE_LANDING: begin
        bridge_clock++;
        landing_left--;
        if (item.loss_after >= 0 && bridge_clock >= item.loss_after) begin
          drive_loss();
        end else if (landing_left <= 0) begin
          landed_valid     = 1'b1;
          landed_crc_ok    = item.crc_ok;
          landed_loss      = item.declares_loss;
          now.landed_valid = 1'b1;
          now.crc_ok       = item.crc_ok;
          now.declared     = item.declares_loss;
          if (item.crc_ok) begin
            landed_serial = item_serial;
            next_beamform = item.beamform;
          end
          bridge_state = item.declares_loss ? BRIDGE_LOSS_NEXT : BRIDGE_IDLE;
        end
      end
      // a refused record that declares the loss drains, and no landing is reported
      BRIDGE_DRAINING: begin
        landing_left--;
        if (landing_left <= 0) begin
          reached[COVER_DECLARED_REFUSED]++;
          bridge_state = BRIDGE_LOSS_NEXT;
        end
      end
      BRIDGE_LOSS_NEXT: drive_loss();
      BRIDGE_GAP: begin
        if (bridge_gap > 0) bridge_gap--;
        else if (item.kind != ITEM_RECORD || since_header >= HEADER_SPACING) start_item();
      end
      default: begin
        if (items.size() == 0 && random_mode && headers_left > 0) random_items();
        if (items.size() > 0) begin
          item         = items.pop_front();
          bridge_gap   = item.gap;
          bridge_state = BRIDGE_GAP;
          if (bridge_gap > 0) bridge_gap--;
          else if (item.kind != ITEM_RECORD || since_header >= HEADER_SPACING) start_item();
        end
      end
    endcase
  endfunction

  function automatic void drive();
    header_valid  = 1'b0;
    landed_valid  = 1'b0;
    landed_crc_ok = 1'b0;
    landed_loss   = 1'b0;
    link_loss     = 1'b0;
    beamform_done = 1'b0;
    push_done     = 1'b0;
    now = '{default: 0};

    // push reader
    if (pusher_busy && !push_hold) begin
      if (pusher_left <= 0) begin
        push_done     = 1'b1;
        now.push_done = 1'b1;
        pusher_busy   = 1'b0;
      end else begin
        pusher_left--;
      end
    end

    // beamformer
    if (beamformer_busy) begin
      if (beamformer_left <= 0) begin
        beamform_done     = 1'b1;
        now.beamform_done = 1'b1;
        beamformer_busy   = 1'b0;
      end else begin
        beamformer_left--;
      end
    end

    // register block
    if (activation_delay > 0) begin
      activation_delay--;
      if (activation_delay == 0) begin
        register_pending   = 1'b0;
        register_reloading = 1'b1;
        sources_per_frame  = 5'(shadow_sources);
        lines_per_plane    = 6'(shadow_lines);
        depths_per_line    = 9'(shadow_depths);
      end
    end
    if (register_reloading && reload_left > 0) begin
      reload_left--;
      if (reload_left == 0) register_reloading = 1'b0;
    end

    bridge_step();

    // sources per frame that a committed-size port would give this header
    if (early_sources && header_valid && header_start && register_pending)
      sources_per_frame = 5'(shadow_sources);

    landed_last        = now.landed_valid && now.crc_ok && model_record == RECORD_LANDING;
    if (verbose && (header_valid || landed_valid || link_loss || beamform_done || push_done))
      $display("%0d %s: header %b %06h/%0d start %b admitted %b landed %b crc %b declared %b loss %b done %b push_done %b sources %0d lines %0d",
               cycle, case_name, header_valid, header_counter, header_index, header_start, header_admitted,
               landed_valid, landed_crc_ok, landed_loss, link_loss, beamform_done, push_done,
               sources_per_frame, lines_per_plane);
    commit_pending     = register_pending;
    committed_sources  = 5'(shadow_sources);
    committed_lines    = 6'(shadow_lines);
    committed_depths   = 9'(shadow_depths);
    activation_due     = header_valid && header_start && commit_pending;
    if (activation_due) begin
      activation_cycle      = cycle;
      activation_sources[0] = int'(sources_per_frame);
      activation_sources[1] = shadow_sources;
    end
    now.commit_pending = commit_pending;
    now.sources        = int'(sources_per_frame);
    now.lines          = int'(lines_per_plane);
    now.depths         = int'(depths_per_line);
    now.committed_sources = shadow_sources;
    now.committed_lines   = shadow_lines;
    now.committed_depths  = shadow_depths;
    if (now.landed_valid && model_record != RECORD_LANDING) reached[COVER_SPURIOUS]++;
    model_step(now);
  endfunction

  // CLOCK
  bit first_clock;

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    observe();
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        first_clock = 1'b1;
      end
    end
    if (rst_n) begin
      drive();
      if (first_clock && (header_valid || landed_valid || link_loss || beamform_done || push_done))
        reached[COVER_FIRST_CLOCK_EVENT]++;
      first_clock = 1'b0;
      if (reset_left > 0) begin
        // a reset item was taken in this clock
        reached[COVER_RESET]++;
        rst_n = 1'b0;
        enter_reset();
      end
    end

    // The random run resets the DUT after a mismatch and goes on, so that one fault does
    // not hide the rest of the run.
    if (random_mode && episode_errors > 0 && rst_n) begin
      $display("cycle %0d, random: core reset to bring the model and the DUT together again", cycle);
      episode_errors = 0;
      reset_left     = 2;
      rst_n          = 1'b0;
      enter_reset();
    end
    if (abort) begin
      $display("FAIL %0d errors", errors);
      $finish;
    end
  end

  function automatic void enter_reset();
    closed_reported  = '1;
    dropped_reported = '1;
    header_valid  = 1'b0;
    landed_valid  = 1'b0;
    landed_loss   = 1'b0;
    link_loss     = 1'b0;
    beamform_done = 1'b0;
    push_done     = 1'b0;
    reset_agents();
    model_reset();
  endfunction

  // RANDOM TRANSMITTER
  logic [23:0] tx_counter = 24'd1000;
  int          tx_index = 0;
  int          tx_sources = 2;
  int          tx_next_sources = 2;
  int          phase_left = 0;

  function automatic int random_sources();
    case (pick(0, 9))
      0, 1:    return 1;
      2, 3:    return 2;
      4:       return 3;
      5, 6:    return 4;
      7:       return pick(5, 15);
      default: return 16;
    endcase
  endfunction

  function automatic void random_phase();
    phase_left = pick(50, 300);
    case (pick(0, 3))
      0:       begin beamform_low = 1;   beamform_high = 10;  end
      1:       begin beamform_low = 5;   beamform_high = 60;  end
      2:       begin beamform_low = 20;  beamform_high = 200; end
      default: begin beamform_low = 600; beamform_high = 700; end
    endcase
    case (pick(0, 3))
      0:       begin push_low = 0;  push_high = 5;   end
      1:       begin push_low = 5;  push_high = 80;  end
      2:       begin push_low = 50; push_high = 600; end
      default: begin push_low = 0;  push_high = 30;  end
    endcase
    push_long_per_mille = chance(300) ? 50 : 0;
    landing_low  = HEADER_SPACING;
    landing_high = pick(HEADER_SPACING, 40);
    gap_low      = 0;
    gap_high     = pick(5, 60);
    wait_limit   = chance(200) ? WAIT_LIMIT : pick(0, 40);
    if (chance(100)) tx_counter = 24'hFFFFF0 + 24'(pick(0, 15));
  endfunction

  function automatic void random_items();
    int start;
    int first_gap;
    bit crc_ok;
    bit seen;
    bit declares;

    if (phase_left == 0) random_phase();
    phase_left--;
    headers_left--;

    if (chance(12)) begin
      tx_next_sources = random_sources();
      add_commit(tx_next_sources, pick(1, 48), pick(1, 384), pick(0, 20));
    end
    if (chance(3)) add_item(ITEM_CANCEL, pick(0, 20));
    if (chance(8)) add_item(item_e'(pick(int'(ITEM_SPURIOUS_LANDED), int'(ITEM_SPURIOUS_PUSH_DONE))), pick(0, 20));
    if (chance(3)) add_item(ITEM_HOLD_PUSH, 0);
    if (chance(30)) add_item(ITEM_RELEASE_PUSH, pick(0, 50));

    // core reset, then an event in the first clock after it
    first_gap = -1;
    if (chance(2)) begin
      add_reset(pick(1, 4), pick(0, 300));
      tx_index = 0;
      case (pick(0, 3))
        0:       add_item(ITEM_LOSS, 0);
        1:       add_item(item_e'(pick(int'(ITEM_SPURIOUS_LANDED), int'(ITEM_SPURIOUS_PUSH_DONE))), 0);
        default: first_gap = 0;
      endcase
    end

    // transmitter faults
    if (tx_index == 0) tx_sources = tx_next_sources;
    if (chance(10)) tx_counter = tx_counter + 24'(pick(2, 40));
    if (chance(5)) begin
      tx_counter = tx_counter - 24'(tx_index);
      tx_index   = 0;
    end
    start    = (tx_index == 0) ? (chance(15) ? 0 : 1) : (chance(5) ? 1 : 0);
    crc_ok   = !chance(50);
    seen     = !chance(25);
    declares = !crc_ok && seen && chance(300);
    add_record(int'(tx_counter), chance(10) ? pick(0, 15) : tx_index,
               (first_gap >= 0) ? first_gap : pick(gap_low, gap_high),
               crc_ok, seen, chance(40), start, -1,
               chance(15) ? pick(1, 40) : -1, chance(500), -1, -1, declares);

    if (declares || chance(15)) begin
      if (!declares) add_item(ITEM_LOSS, pick(0, 80));
      case (pick(0, 3))
        0: ;
        1: begin
          tx_counter = tx_counter - 24'(tx_index);
          tx_index   = 0;
          return;
        end
        2: begin
          tx_counter = 24'(pick(0, 1 << 20));
          tx_index   = 0;
          return;
        end
        default: begin
          tx_index = pick(0, tx_sources - 1);
        end
      endcase
    end
    tx_counter = tx_counter + 24'd1;
    tx_index   = (tx_index + 1) % tx_sources;
  endfunction

  // CASE CONTROL
  task automatic begin_case(string name, int sources = 2, int lines = 8, int depths = 4,
                            int landing = 20, int beamform = 30, int push = 10);
    item_t settings = blank_item(ITEM_SETTINGS, 0);
    wait_quiet();
    if (abort) begin
      $display("FAIL %0d errors", errors);
      $finish;
    end
    settings.name            = name;
    settings.sources         = sources;
    settings.lines           = lines;
    settings.depths          = depths;
    settings.landing         = landing;
    settings.beamform_clocks = beamform;
    settings.push_clocks     = push;
    items.push_back(settings);
    wait_quiet();
  endtask

  function automatic void start_random(int headers);
    item_t run = blank_item(ITEM_RANDOM, 0);
    run.clocks = headers;
    items.push_back(run);
  endfunction

  function automatic bit quiet();
    return items.size() == 0 && bridge_state == BRIDGE_IDLE && !beamformer_busy
           && (!pusher_busy || push_hold) && reset_left == 0 && model_closing == null
           && !(random_mode && headers_left > 0) && !abort;
  endfunction

  task automatic wait_quiet();
    int clocks = 0;
    int calm = 0;
    while (calm < 8) begin
      @(posedge clk);
      calm = quiet() ? calm + 1 : 0;
      if (++clocks > CASE_TIMEOUT) begin
        error("the case did not settle");
        return;
      end
    end
  endtask

  function automatic void expect_push(int number, logic [15:0] mask, logic [5:0] flags,
                                      int configuration, int first, int dropped = 0,
                                      int lines = -1, int depths = -1);
    logic [3:0][31:0] status;
    if (push_log.size() == 0) begin
      error($sformatf("frame %0d was not pushed", number));
      return;
    end
    status = push_log.pop_front();
    if (status[0] != 32'(number) || status[1] != {10'd0, flags, mask}
        || status[2] != {8'd0, 8'(configuration), 16'(dropped)} || status[3][31:16] != 16'(first)
        || (lines >= 0 && status[3][14:9] != 6'(lines)) || (depths >= 0 && status[3][8:0] != 9'(depths)))
      error($sformatf("pushed %s, the case expects number %0d mask %04h flags %06b dropped %0d config %0d first %04h",
                      status_text(status), number, mask, flags, dropped, configuration, 16'(first)));
  endfunction

  function automatic void expect_no_push();
    if (push_log.size() != 0)
      error($sformatf("%0d more frames pushed than the case expects, first %s", push_log.size(),
                      status_text(push_log[0])));
  endfunction

  // HAND-OFF CASES
  `include "emission_cases.svh"

  // MAIN
  initial begin
    // plusargs: seed, headers, stop_on_error, random_only, verbose, and early_sources, which
    // gives the header that takes a commit the committed sources per frame
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("headers=%d", random_headers));
    stop_on_error = $test$plusargs("stop_on_error");
    verbose = $test$plusargs("verbose");
    early_sources = $test$plusargs("early_sources");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    foreach (reached[k]) reached[k] = 0;
    reset_agents();
    model_reset();
    reset_left = 2;

    if (!$test$plusargs("random_only")) run_cases();

    begin_case("random");
    start_random(random_headers);
    wait_quiet();
    add_item(ITEM_RELEASE_PUSH);
    wait_quiet();

    // a corner that no case reached leaves its checks untried, which fails the run
    for (int k = 0; k < int'(COVER_COUNT); k++) begin
      cover_e corner;
      corner = cover_e'(k);
      $display("cover %-28s %0d", corner.name(), reached[k]);
      if (reached[k] == 0) begin
        $display("ERROR corner %s was never reached", corner.name());
        errors++;
        if (failed_cases.size() == 0 || failed_cases[$] != "coverage") failed_cases.push_back("coverage");
      end
    end
    $display("%0d clocks, %0d headers, %0d pushes", cycle, reached[COVER_HEADERS], reached[COVER_PUSHES]);
    foreach (failed_cases[k]) $display("failed: %s", failed_cases[k]);
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors in %0d cases", errors, failed_cases.size());
    $finish;
  end

endmodule
