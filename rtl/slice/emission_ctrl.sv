// Core-domain controller of the emission hand-off: SRAM owner, frame boundaries, buffer swap and push.
module emission_ctrl (
  input  logic              clk,
  input  logic              rst_n,

  // ACTIVE AND COMMITTED REGISTERS
  input  logic [4:0]        sources_per_frame,    // 1 to 16
  input  logic [5:0]        lines_per_plane,
  input  logic [8:0]        depths_per_line,
  input  logic              commit_pending,
  input  logic [4:0]        committed_sources,    // shadow set, locked while pending
  input  logic [5:0]        committed_lines,
  input  logic [8:0]        committed_depths,

  // SPEED BRIDGE, at most one event per clock
  input  logic              header_valid,
  input  logic [23:0]       header_counter,
  input  logic [3:0]        header_index,
  input  logic              header_start,
  input  logic              header_admitted,
  input  logic              landed_valid,
  input  logic              landed_crc_ok,
  input  logic              landed_loss,          // its failure declared the loss
  input  logic              link_loss,
  output logic              sram_bridge,          // bridge owns the channel SRAM

  // BEAMFORMER
  output logic              beamform_start,
  output logic              beamform_first,       // write instead of add
  output logic [3:0]        beamform_index,
  output logic              beamform_buffer,
  input  logic              beamform_done,        // last pixel written

  // PUSH READER
  output logic              push_start,
  output logic              push_zero,            // empty mask, send zero pixels
  output logic              push_buffer,
  output logic [3:0][31:0]  push_status,
  input  logic              push_done,            // host took the last word

  // REGISTER BLOCK
  output logic              activate,             // commit taken, number increments
  output logic              switch_sets,          // beamformer idle, active set may change
  output logic [7:0]        config_number,
  output logic [31:0]       closed_frames,
  output logic [31:0]       dropped_frames,
  output logic              frame_dropped         // one clock at each drop
);

  typedef enum logic [1:0] {
    RECORD_NONE,
    RECORD_LANDING,
    RECORD_BEAMFORMING
  } record_e;

  typedef struct packed {
    logic gap;
    logic missing;
    logic loss;
    logic crc;
    logic refused;
  } flags_t;

  typedef logic [3:0][31:0] status_t;

  typedef struct packed {
    // pulses of this clock
    logic          beamform_start;
    logic          beamform_first;
    logic [3:0]    beamform_index;
    logic          beamform_buffer;
    logic          push_start;
    logic          activate;
    logic          switch_sets;
    logic          frame_dropped;

    // SRAM and the record in flight
    logic          sram_beamformer;
    record_e       record;
    logic [3:0]    record_index;

    // open frame
    logic          open;
    logic [23:0]   first;                        // counter of source 0
    logic [15:0]   mask;
    flags_t        flags;
    logic [7:0]    frame_config;
    logic [5:0]    frame_lines;
    logic [8:0]    frame_depths;
    logic          last_seen;
    logic          next_loss;                    // loss while no frame was open
    logic          loss_flagged;                 // the coming loss is in its record's frame
    logic [23:0]   previous;
    logic          previous_valid;

    // closing frame, waiting for its record to retire
    logic          closing;
    status_t       closing_status;

    // delivery
    flags_t        carry;
    logic          carry_dropped;
    logic [31:0]   number;
    logic [31:0]   closed;
    logic [31:0]   dropped;
    logic          accumulate;
    logic          first_pending;
    logic          push_busy;
    logic          push_buffer;
    logic          push_zero;
    status_t       push_status;

    // register commit
    logic [7:0]    config_number;
    logic          switch_pending;
  } control_t;

  function automatic logic [31:0] saturating_increment(logic [31:0] count);
    return (count == '1) ? count : count + 32'd1;
  endfunction

  // DELIVERY

  function automatic control_t drop(control_t c, flags_t flags);
    c.frame_dropped = 1'b1;
    c.dropped       = saturating_increment(c.dropped);
    c.carry         = c.carry | flags;
    c.carry_dropped = 1'b1;
    return c;
  endfunction

  function automatic control_t deliver(control_t c, status_t status);
    c.push_start  = 1'b1;
    c.push_busy   = 1'b1;
    c.push_status = status;
    c.push_zero   = (status[1][15:0] == 16'd0);
    c.push_buffer = c.accumulate;
    if (!c.push_zero)
      c.accumulate = !c.accumulate;
    return c;
  endfunction

  function automatic control_t close_effect(control_t c, status_t status);
    c.first_pending = 1'b1;
    if (c.push_busy)
      return drop(c, flags_t'({status[1][21:20], status[1][18:16]}));
    return deliver(c, status);
  endfunction

  function automatic control_t request_close(control_t c);
    status_t status;
    flags_t  flags;

    flags = c.flags | c.carry;
    status[0] = c.number;
    status[1] = {10'd0, flags.gap, flags.missing, c.carry_dropped, flags.loss, flags.crc,
                 flags.refused, c.mask};
    status[2] = {8'd0, c.frame_config, (c.dropped > 32'hFFFF) ? 16'hFFFF : c.dropped[15:0]};
    status[3] = {c.first[15:0], 1'b0, c.frame_lines, c.frame_depths};

    c.number        = c.number + 32'd1;
    c.closed        = saturating_increment(c.closed);
    c.carry         = '0;
    c.carry_dropped = 1'b0;
    c.open          = 1'b0;

    // A frame closed behind one still waiting for its record has nothing in flight, and the
    // frame ahead is not yet pushed, so it is dropped at once.
    if (c.closing)
      return drop(c, flags);
    if (c.record == RECORD_BEAMFORMING) begin
      c.closing        = 1'b1;
      c.closing_status = status;
      return c;
    end
    return close_effect(c, status);
  endfunction

  // The last record requests the close as soon as it is beamformed, refused or has failed its
  // CRC, so a flag raised while it is still beamformed goes to the next frame.
  function automatic control_t close_if_complete(control_t c);
    if (c.open && c.last_seen && c.record != RECORD_LANDING)
      return request_close(c);
    return c;
  endfunction

  // FRAME TRACKER

  function automatic control_t open_frame(control_t c, logic [23:0] counter, logic [3:0] index,
                                          logic start, logic [5:0] lines, logic [8:0] depths);
    c.open          = 1'b1;
    c.first         = start ? counter : counter - {20'd0, index};
    c.mask          = '0;
    c.flags         = '0;
    c.flags.missing = !start;
    c.flags.loss    = c.next_loss;
    c.next_loss     = 1'b0;
    c.frame_config  = c.config_number;
    c.frame_lines   = lines;
    c.frame_depths  = depths;
    c.last_seen     = 1'b0;
    return c;
  endfunction

  function automatic control_t take_header(control_t c, logic [23:0] counter, logic [3:0] index,
                                           logic start, logic admitted, logic commit,
                                           logic [4:0] sources, logic [5:0] lines,
                                           logic [8:0] depths);
    // activation at the sequence start, set switch once the beamformer is idle
    if (start && commit) begin
      c.config_number = c.config_number + 8'd1;
      c.activate      = 1'b1;
      if (c.record == RECORD_BEAMFORMING)
        c.switch_pending = 1'b1;
      else
        c.switch_sets = 1'b1;
    end

    // frame boundary
    if (!c.open || start || (counter - c.first) >= {19'd0, sources}) begin
      if (c.open)
        c = request_close(c);
      c = open_frame(c, counter, index, start, lines, depths);
    end
    if (c.previous_valid && counter != c.previous + 24'd1)
      c.flags.gap = 1'b1;
    c.previous       = counter;
    c.previous_valid = 1'b1;

    if (admitted) begin
      c.record         = RECORD_LANDING;
      c.record_index   = index;
    end else begin
      c.flags.refused = 1'b1;
    end

    if (counter - c.first == {19'd0, sources} - 24'd1)
      c.last_seen = 1'b1;
    return close_if_complete(c);
  endfunction

  function automatic control_t take_landed(control_t c, logic crc_ok, logic declared);
    if (c.record != RECORD_LANDING)
      return c;
    if (crc_ok) begin
      c.beamform_start  = 1'b1;
      c.beamform_first  = c.first_pending;
      c.beamform_index  = c.record_index;
      c.beamform_buffer = c.accumulate;
      c.first_pending   = 1'b0;
      c.sram_beamformer = 1'b1;
      c.record          = RECORD_BEAMFORMING;
      c.mask            = c.mask | (16'd1 << c.record_index);
    end else begin
      c.flags.crc = 1'b1;
      c.record    = RECORD_NONE;
      if (declared) begin
        c.flags.loss   = 1'b1;
        c.loss_flagged = 1'b1;
      end
    end
    return close_if_complete(c);
  endfunction

  // The counter may restart across a loss, so the partial frame closes here. A record still
  // landing is abandoned, and the SRAM stays with its owner. A loss that a failed record
  // declared is already flagged in that record's frame, which has closed if the record was its
  // last, so that loss leaves the next frame's flag alone.
  function automatic control_t take_loss(control_t c);
    if (c.record == RECORD_LANDING)
      c.record = RECORD_NONE;
    if (!c.open) begin
      if (!c.loss_flagged)
        c.next_loss = 1'b1;
      c.loss_flagged = 1'b0;
      return c;
    end
    c.flags.loss   = 1'b1;
    c.loss_flagged = 1'b0;
    return request_close(c);
  endfunction

  function automatic control_t take_done(control_t c);
    if (c.record != RECORD_BEAMFORMING)
      return c;
    c.sram_beamformer = 1'b0;
    c.record          = RECORD_NONE;
    if (c.switch_pending) begin
      c.switch_sets    = 1'b1;
      c.switch_pending = 1'b0;
    end
    // A closing frame always waits for the record in flight, because no record is admitted
    // while the beamformer holds the SRAM.
    if (c.closing) begin
      c.closing = 1'b0;
      c = close_effect(c, c.closing_status);
    end
    return c;
  endfunction

  function automatic control_t take_push_done(control_t c);
    c.push_busy = 1'b0;
    return c;
  endfunction

  // NEXT STATE
  // Events of one clock are taken one after the other, which is one of the orders the
  // hand-off model checks.

  control_t   current, next;
  logic       header_commit;
  logic [4:0] header_sources;
  logic [5:0] header_lines;
  logic [8:0] header_depths;

  // The header that takes the commit is judged with the committed sizes, which the active
  // registers show only from the next clock.
  assign header_commit  = header_start && commit_pending;
  assign header_sources = header_commit ? committed_sources : sources_per_frame;
  assign header_lines   = header_commit ? committed_lines : lines_per_plane;
  assign header_depths  = header_commit ? committed_depths : depths_per_line;

  always_comb begin
    next = current;
    next.beamform_start = 1'b0;
    next.push_start     = 1'b0;
    next.activate       = 1'b0;
    next.switch_sets    = 1'b0;
    next.frame_dropped  = 1'b0;

    if (push_done)
      next = take_push_done(next);
    if (beamform_done)
      next = take_done(next);
    if (header_valid)
      next = take_header(next, header_counter, header_index, header_start, header_admitted,
                         commit_pending, header_sources, header_lines, header_depths);
    else if (landed_valid)
      next = take_landed(next, landed_crc_ok, landed_loss);
    else if (link_loss)
      next = take_loss(next);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current               <= '0;
      current.record        <= RECORD_NONE;
      current.first_pending <= 1'b1;
    end else begin
      current <= next;
    end
  end

  // OUTPUTS
  assign sram_bridge     = !current.sram_beamformer;
  assign beamform_start  = current.beamform_start;
  assign beamform_first  = current.beamform_first;
  assign beamform_index  = current.beamform_index;
  assign beamform_buffer = current.beamform_buffer;
  assign push_start      = current.push_start;
  assign push_zero       = current.push_zero;
  assign push_buffer     = current.push_buffer;
  assign push_status     = current.push_status;
  assign activate        = current.activate;
  assign switch_sets     = current.switch_sets;
  assign config_number   = current.config_number;
  assign closed_frames   = current.closed;
  assign dropped_frames  = current.dropped;
  assign frame_dropped   = current.frame_dropped;

endmodule
