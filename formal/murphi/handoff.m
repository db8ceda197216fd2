-- Emission hand-off between the link, the channel SRAM, the beamformer, the frame tracker, the accumulator buffers and the host push.

const
  SOURCES   : 2;                      -- sources per frame
  COUNTS    : 4;                      -- emission counter modulus
  WINDOWS   : 2;                      -- transmitter frame windows, ghost
  NUMBERS   : 2;                      -- frame number and drop counter modulus
  MAX_SKIPS : 2;                      -- headers missed in a row without a loss
  COMMITS   : true;                   -- host commits presets
  PROGRESS  : true;                   -- liveness property checked

type
  Counter  : 0..COUNTS-1;
  Index    : 0..SOURCES-1;
  Window   : 0..WINDOWS-1;
  Number   : 0..NUMBERS-1;
  Buffer   : 0..1;
  Config   : 0..1;
  Position : 0..2;                    -- push words: none, status, last pixel

  Mask : array [Index] of boolean;

  Events : record                     -- flags raised by link events
    refused : boolean;
    crc     : boolean;
    loss    : boolean;
  end;

  Flags : record
    events  : Events;
    dropped : boolean;
  end;

  Status : record
    number  : Number;
    mask    : Mask;
    flags   : Flags;
    config  : Config;
    dropped : Number;                 -- drop counter at the close
  end;

  FrameGhost : record
    events       : Events;            -- what the status must report
    drops_before : Number;            -- drops since the last delivered frame
    any_dropped  : boolean;
  end;

  Header : record
    counter : Counter;
    index   : Index;
    start   : boolean;
    window  : Window;                 -- ghost
  end;

  Job : record
    buffer : Buffer;
    first  : boolean;
    index  : Index;
    window : Window;                  -- ghost
    config : Config;
  end;

  Content : record                    -- ghost buffer content
    stale   : boolean;                -- no frame data since it was last freed
    present : Mask;
    window  : Window;
    config  : Config;
    mixed   : boolean;                -- other frame, configuration or a repeat
  end;

  SramHolder  : enum { AT_BRIDGE, AT_BEAMFORMER };
  BridgeState : enum { BR_DOWN, BR_IDLE, BR_WAITING, BR_LANDING, BR_LOSING };
  RecordState : enum { REC_NONE, REC_LANDING, REC_BEAMFORMING };
  PushState   : enum { PUSH_IDLE, PUSH_WRITING, PUSH_WAITING };
  Fault       : enum { NO_FAULT, START_WHILE_BUSY, DONE_WITHOUT_RECORD,
                       LANDED_WITHOUT_RECORD, ADMITTED_WITH_RECORD,
                       LANDED_WITHOUT_FRAME, CLOSE_WHILE_LANDING,
                       DROP_WITH_RECORD, PUSH_WHILE_PUSHING,
                       PUSH_DONE_WITHOUT_PUSH };

var
  fault : Fault;

  -- TRANSMITTER
  tx_counter : Counter;
  tx_index   : Index;
  tx_window  : Window;
  tx_skips   : 0..MAX_SKIPS;

  -- SPEED BRIDGE
  bridge        : BridgeState;
  need_start    : boolean;
  bridge_record : Header;
  sram          : SramHolder;
  clean_start   : boolean;            -- ghost, sequence start admitted, no refusal or loss since

  -- BEAMFORMER
  beamformer_busy : boolean;
  beamformer_job  : Job;

  -- FRAME TRACKER
  open           : boolean;
  f0             : Counter;
  frame_mask     : Mask;
  frame_flags    : Events;
  frame_config   : Config;
  last_seen      : boolean;
  open_events    : Events;            -- ghost
  next_loss      : boolean;           -- loss while no frame was open
  loss_flagged   : boolean;           -- the coming loss is in its record's frame
  loss_owed      : boolean;           -- ghost, loss for the next frame opened
  record_state   : RecordState;
  record_closing : boolean;           -- record belongs to the closing frame
  record_index   : Index;
  record_window  : Window;
  closing        : boolean;
  closing_status : Status;
  closing_ghost  : FrameGhost;
  carry          : Flags;
  number         : Number;
  dropped        : Number;

  -- REGISTER COMMIT
  commit_pending : boolean;
  config_number  : Config;            -- configuration of newly opened frames
  config_active  : Config;            -- set the beamformer reads
  switch_pending : boolean;

  -- BUFFERS AND PUSH
  accumulate    : Buffer;
  first_pending : boolean;
  content       : array [Buffer] of Content;
  push_busy     : boolean;
  push_zero     : boolean;
  push_buffer   : Buffer;
  push_state    : PushState;
  written       : Position;           -- words put into the core-to-host FIFO
  push_serial   : boolean;            -- ghost, flips at every delivery
  push_touched  : boolean;            -- ghost, push buffer written since delivery

  -- HOST DOMAIN
  host_reset  : boolean;
  taken       : Position;             -- words the USB bridge has taken
  host_serial : boolean;              -- ghost, push of the last status word taken
  host_valid  : boolean;
  host_repeat : boolean;              -- a reset allows one repeated frame

  -- DELIVERY GHOST
  owed           : Events;
  drops          : Number;
  any_dropped    : boolean;
  last_number    : Number;
  last_dropped   : Number;
  delivered_once : boolean;


function distance(counter : Counter; base : Counter) : Counter;
begin
  return (counter + COUNTS - base) % COUNTS;
end;

function merge(a : Events; b : Events) : Events;
var m : Events;
begin
  m.refused := a.refused | b.refused;
  m.crc     := a.crc | b.crc;
  m.loss    := a.loss | b.loss;
  return m;
end;

procedure clear_events(var e : Events);
begin
  e.refused := false;
  e.crc     := false;
  e.loss    := false;
end;

procedure make_stale(b : Buffer);
begin
  content[b].stale := true;
  undefine content[b].present;
  undefine content[b].window;
  undefine content[b].config;
  undefine content[b].mixed;
end;


-- BEAMFORMER AND PUSH READER MESSAGES

procedure beamformer_start(j : Job);
begin
  if beamformer_busy then
    fault := START_WHILE_BUSY;
    return;
  endif;
  beamformer_busy := true;
  beamformer_job  := j;
  sram := AT_BEAMFORMER;
end;

procedure push_start();
begin
  if push_state != PUSH_IDLE then
    fault := PUSH_WHILE_PUSHING;
    return;
  endif;
  push_state := PUSH_WRITING;
  written := 0;
end;


-- DELIVERY

procedure drop(s : Status; g : FrameGhost);
begin
  dropped := (dropped + 1) % NUMBERS;
  carry.events  := merge(carry.events, s.flags.events);
  carry.dropped := true;
  owed  := merge(owed, g.events);
  drops := (drops + 1 + g.drops_before) % NUMBERS;
  any_dropped := true;
end;

procedure deliver(s : Status; g : FrameGhost);
var any : boolean;
begin
  -- status against the ghost
  assert s.flags.events = g.events "status flags differ from the link events";
  assert s.flags.dropped = g.any_dropped "dropped flag wrong";
  if delivered_once then
    assert (s.number + NUMBERS - last_number) % NUMBERS = (1 + g.drops_before) % NUMBERS
      "frame numbers out of order";
    assert (s.dropped + NUMBERS - last_dropped) % NUMBERS = g.drops_before
      "drop counter inconsistent";
  endif;
  last_number    := s.number;
  last_dropped   := s.dropped;
  delivered_once := true;

  -- pixels against the mask
  any := false;
  for i : Index do
    if s.mask[i] then any := true; endif;
  endfor;
  if any then
    assert !content[accumulate].stale & !content[accumulate].mixed
      "frame pixels mix frames or configurations";
    assert content[accumulate].config = s.config "frame pixels from another configuration";
    assert content[accumulate].present = s.mask "frame pixels differ from its mask";
  endif;

  -- once checked, only later writes to the pushed buffer matter
  push_busy := true;
  push_zero := !any;
  if any then
    push_buffer := accumulate;
    make_stale(accumulate);
    push_touched := false;
    accumulate := 1 - accumulate;
  else
    undefine push_buffer;
    undefine push_touched;
  endif;
  push_serial := !push_serial;
  push_start();
end;

procedure close_effect(s : Status; g : FrameGhost);
begin
  first_pending := true;
  if push_busy then
    make_stale(accumulate);
    drop(s, g);
  else
    deliver(s, g);
  endif;
end;

procedure request_close();
var s : Status;
    g : FrameGhost;
begin
  s.number  := number;
  number    := (number + 1) % NUMBERS;
  s.mask    := frame_mask;
  s.config  := frame_config;
  s.dropped := dropped;
  s.flags.events  := merge(frame_flags, carry.events);
  s.flags.dropped := carry.dropped;
  clear_events(carry.events);
  carry.dropped := false;

  g.events       := merge(open_events, owed);
  g.drops_before := drops;
  g.any_dropped  := any_dropped;
  clear_events(owed);
  drops := 0;
  any_dropped := false;

  open := false;
  undefine f0;
  undefine frame_mask;
  undefine frame_flags;
  undefine frame_config;
  undefine last_seen;
  undefine open_events;

  if record_state = REC_LANDING & !record_closing then
    fault := CLOSE_WHILE_LANDING;
  elsif closing then
    -- the frame ahead has not even been pushed, so this one is dropped
    if record_state != REC_NONE & !record_closing then
      fault := DROP_WITH_RECORD;
    endif;
    drop(s, g);
  elsif record_state = REC_BEAMFORMING then
    closing        := true;
    closing_status := s;
    closing_ghost  := g;
    record_closing := true;
  else
    close_effect(s, g);
  endif;
end;

-- The last record requests the close once it is beamformed, refused or has failed its CRC.
procedure close_if_complete();
begin
  if open & last_seen & record_state != REC_LANDING then
    request_close();
  endif;
end;

-- Checked at every outcome of a record only, because a loss that abandons the last record
-- closes the frame by its own rule.
procedure check_last_outcome();
begin
  assert !(open & last_seen & record_state != REC_LANDING)
    "close not requested at the outcome of the last record";
end;


-- FRAME TRACKER

procedure activate();
begin
  config_number  := 1 - config_number;
  commit_pending := false;
  if record_state = REC_BEAMFORMING then
    switch_pending := true;
  else
    config_active := config_number;
  endif;
end;

procedure open_frame(h : Header);
begin
  open := true;
  if h.start then
    f0 := h.counter;
  else
    f0 := (h.counter + COUNTS - h.index) % COUNTS;
  endif;
  for i : Index do frame_mask[i] := false; endfor;
  clear_events(frame_flags);
  clear_events(open_events);
  frame_flags.loss := next_loss;
  open_events.loss := loss_owed;
  next_loss    := false;
  loss_owed    := false;
  frame_config := config_number;
  last_seen    := false;
end;

procedure take_header(h : Header; admitted : boolean);
begin
  if admitted & record_state != REC_NONE then
    fault := ADMITTED_WITH_RECORD;
    return;
  endif;

  if h.start & commit_pending then
    activate();
  endif;

  -- frame boundary
  if !open | h.start | distance(h.counter, f0) >= SOURCES then
    if open then
      request_close();
    endif;
    open_frame(h);
  endif;

  if admitted then
    record_state   := REC_LANDING;
    record_closing := false;
    record_index   := h.index;
    record_window  := h.window;
  else
    frame_flags.refused := true;
    open_events.refused := true;
  endif;

  if distance(h.counter, f0) = SOURCES - 1 then
    last_seen := true;
  endif;
  close_if_complete();
  check_last_outcome();
end;

procedure take_landed(crc_ok : boolean; declared : boolean);
var j : Job;
begin
  if record_state != REC_LANDING then
    fault := LANDED_WITHOUT_RECORD;
    return;
  endif;
  if !open | record_closing then
    fault := LANDED_WITHOUT_FRAME;
    return;
  endif;

  if crc_ok then
    j.buffer := accumulate;
    j.first  := first_pending;
    j.index  := record_index;
    j.window := record_window;
    j.config := config_active;
    first_pending := false;
    record_state  := REC_BEAMFORMING;
    frame_mask[record_index] := true;
    beamformer_start(j);
  else
    frame_flags.crc := true;
    open_events.crc := true;
    if declared then
      frame_flags.loss := true;
      loss_flagged := true;
    endif;
    record_state := REC_NONE;
    undefine record_index;
    undefine record_window;
    undefine record_closing;
  endif;
  close_if_complete();
  check_last_outcome();
end;

procedure take_loss();
begin
  if record_state = REC_LANDING then
    -- the bridge still holds the SRAM, so ownership does not move
    record_state := REC_NONE;
    undefine record_index;
    undefine record_window;
    undefine record_closing;
  endif;

  -- the counter may restart across a loss, so the partial frame closes here
  if open then
    frame_flags.loss := true;
    request_close();
  elsif !loss_flagged then
    next_loss := true;
  endif;
  loss_flagged := false;
end;

procedure take_done();
begin
  if record_state != REC_BEAMFORMING then
    fault := DONE_WITHOUT_RECORD;
    return;
  endif;

  sram := AT_BRIDGE;
  record_state := REC_NONE;
  if switch_pending then
    config_active  := config_number;
    switch_pending := false;
  endif;

  if record_closing then
    closing := false;
    close_effect(closing_status, closing_ghost);
    undefine closing_status;
    undefine closing_ghost;
  endif;
  undefine record_index;
  undefine record_window;
  undefine record_closing;
end;

procedure take_push_done();
begin
  if !push_busy then
    fault := PUSH_DONE_WITHOUT_PUSH;
    return;
  endif;
  assert taken = 2 "push finished before the host took its last word";
  push_busy := false;
  if !push_zero then
    make_stale(push_buffer);
  endif;
  undefine push_zero;
  undefine push_buffer;
  undefine push_touched;
end;


-- SPEED BRIDGE

procedure transmitter_next();
begin
  tx_counter := (tx_counter + 1) % COUNTS;
  if tx_index = SOURCES - 1 then
    tx_index  := 0;
    tx_window := (tx_window + 1) % WINDOWS;
  else
    tx_index := tx_index + 1;
  endif;
end;

procedure report_header(admitted : boolean);
var h : Header;
begin
  h := bridge_record;
  if admitted then
    bridge := BR_LANDING;
    if h.start then clean_start := true; endif;
  else
    -- a refused record drains with nothing more to report
    clean_start := false;
    bridge := BR_IDLE;
    undefine bridge_record;
    undefine h.window;
  endif;
  take_header(h, admitted);
end;


-- CANONICAL FORM
-- Counters, windows, frame numbers, configurations and buffer names are only ever compared with
-- each other, so every rule ends by rotating them to a fixed origin. This keeps the state count
-- within the time limit without losing any behaviour.

function rotate_counter(c : Counter; shift : Counter) : Counter;
begin
  return (c + COUNTS - shift) % COUNTS;
end;

function rotate_window(w : Window; shift : Window) : Window;
begin
  return (w + WINDOWS - shift) % WINDOWS;
end;

function rotate_number(n : Number; shift : Number) : Number;
begin
  return (n + NUMBERS - shift) % NUMBERS;
end;

procedure normalize();
var shift  : Counter;
    wshift : Window;
    nshift : Number;
    dshift : Number;
    saved  : Content;
begin
  -- counters
  if open then shift := f0; else shift := tx_counter; endif;
  tx_counter := rotate_counter(tx_counter, shift);
  if open then f0 := 0; endif;
  if !isundefined(bridge_record.counter) then
    bridge_record.counter := rotate_counter(bridge_record.counter, shift);
  endif;

  -- windows
  wshift := tx_window;
  tx_window := 0;
  if !isundefined(bridge_record.window) then
    bridge_record.window := rotate_window(bridge_record.window, wshift);
  endif;
  if !isundefined(record_window) then
    record_window := rotate_window(record_window, wshift);
  endif;
  if !isundefined(beamformer_job.window) then
    beamformer_job.window := rotate_window(beamformer_job.window, wshift);
  endif;
  for b : Buffer do
    if !isundefined(content[b].window) then
      content[b].window := rotate_window(content[b].window, wshift);
    endif;
  endfor;

  -- frame numbers and drop counts
  nshift := number;
  dshift := dropped;
  number  := 0;
  dropped := 0;
  if !isundefined(closing_status.number) then
    closing_status.number  := rotate_number(closing_status.number, nshift);
    closing_status.dropped := rotate_number(closing_status.dropped, dshift);
  endif;
  if !isundefined(last_number) then
    last_number  := rotate_number(last_number, nshift);
    last_dropped := rotate_number(last_dropped, dshift);
  endif;

  -- configurations
  if config_number = 1 then
    config_number := 0;
    config_active := 1 - config_active;
    if !isundefined(frame_config) then frame_config := 1 - frame_config; endif;
    if !isundefined(beamformer_job.config) then
      beamformer_job.config := 1 - beamformer_job.config;
    endif;
    if !isundefined(closing_status.config) then
      closing_status.config := 1 - closing_status.config;
    endif;
    for b : Buffer do
      if !isundefined(content[b].config) then
        content[b].config := 1 - content[b].config;
      endif;
    endfor;
  endif;

  -- push serial
  if push_serial then
    push_serial := false;
    if !isundefined(host_serial) then host_serial := !host_serial; endif;
  endif;

  -- buffer names
  if accumulate = 1 then
    accumulate := 0;
    saved      := content[0];
    content[0] := content[1];
    content[1] := saved;
    if !isundefined(push_buffer) then push_buffer := 1 - push_buffer; endif;
    if !isundefined(beamformer_job.buffer) then
      beamformer_job.buffer := 1 - beamformer_job.buffer;
    endif;
  endif;
end;


startstate
begin
  fault := NO_FAULT;

  tx_counter := 0;
  tx_index   := 0;
  tx_window  := 0;
  tx_skips   := 0;

  bridge     := BR_DOWN;
  need_start := true;
  undefine bridge_record;
  sram := AT_BRIDGE;
  clean_start := false;

  beamformer_busy := false;
  undefine beamformer_job;

  open := false;
  undefine f0;
  undefine frame_mask;
  undefine frame_flags;
  undefine frame_config;
  undefine last_seen;
  undefine open_events;
  next_loss := false;
  loss_flagged := false;
  loss_owed := false;
  record_state := REC_NONE;
  undefine record_closing;
  undefine record_index;
  undefine record_window;
  closing := false;
  undefine closing_status;
  undefine closing_ghost;
  clear_events(carry.events);
  carry.dropped := false;
  number  := 0;
  dropped := 0;

  commit_pending := false;
  config_number  := 0;
  config_active  := 0;
  switch_pending := false;

  accumulate    := 0;
  first_pending := true;
  for b : Buffer do make_stale(b); endfor;
  push_busy := false;
  undefine push_zero;
  undefine push_buffer;
  push_state  := PUSH_IDLE;
  written     := 0;
  push_serial := false;
  undefine push_touched;

  host_reset := false;
  taken      := 0;
  undefine host_serial;
  host_valid  := false;
  host_repeat := false;

  clear_events(owed);
  drops := 0;
  any_dropped := false;
  undefine last_number;
  undefine last_dropped;
  delivered_once := false;
  normalize();
end;


-- TRANSMITTER AND SPEED BRIDGE RULES

rule "header arrives"
  bridge = BR_IDLE
==>
begin
  bridge_record.counter := tx_counter;
  bridge_record.index   := tx_index;
  bridge_record.start   := (tx_index = 0);
  bridge_record.window  := tx_window;
  transmitter_next();
  tx_skips := 0;

  if bridge_record.start then
    need_start := false;
  endif;
  if need_start then
    report_header(false);
  elsif sram = AT_BRIDGE then
    report_header(true);
  else
    bridge := BR_WAITING;
  endif;
  normalize();
end;

rule "header missed"
  bridge = BR_IDLE & tx_skips < MAX_SKIPS
==>
begin
  transmitter_next();
  tx_skips := tx_skips + 1;
  normalize();
end;

rule "waiting header admitted"
  bridge = BR_WAITING & sram = AT_BRIDGE
==>
begin
  report_header(true);
  normalize();
end;

rule "waiting header refused"
  bridge = BR_WAITING
==>
begin
  report_header(false);
  normalize();
end;

-- A failed record may declare the loss, as the second failure in a row. It has ended, so its
-- frame must show the loss, and the loss follows before any other link event.
ruleset crc_ok : boolean; declares : boolean do
  rule "record lands"
    bridge = BR_LANDING & !(crc_ok & declares)
  ==>
  begin
    undefine bridge_record;
    if declares then
      bridge := BR_LOSING;
      if open then open_events.loss := true; endif;
    else
      bridge := BR_IDLE;
    endif;
    take_landed(crc_ok, declares);
    normalize();
  end;
end;

rule "link lost"
  bridge = BR_IDLE | bridge = BR_LANDING | bridge = BR_LOSING
==>
begin
  if bridge != BR_LOSING then
    if open then open_events.loss := true; else loss_owed := true; endif;
  endif;
  bridge := BR_DOWN;
  undefine bridge_record;
  clean_start := false;
  take_loss();
  normalize();
end;

-- The transmitter may have restarted or run on for any time, so the counter resumes anywhere.
ruleset counter : Counter; index : Index do
  rule "link retrained"
    bridge = BR_DOWN
  ==>
  begin
    bridge     := BR_IDLE;
    need_start := true;
    tx_counter := counter;
    tx_index   := index;
    tx_window  := (tx_window + 1) % WINDOWS;
    tx_skips   := 0;
    normalize();
  end;
end;


-- BEAMFORMER RULE

rule "beamformer retires"
  beamformer_busy
==>
var b : Buffer;
    j : Job;
begin
  j := beamformer_job;
  b := j.buffer;
  if j.first | content[b].stale then
    content[b].stale  := false;
    content[b].mixed  := !j.first;
    content[b].window := j.window;
    content[b].config := j.config;
    for i : Index do content[b].present[i] := false; endfor;
  elsif content[b].window != j.window | content[b].config != j.config |
        content[b].present[j.index] then
    content[b].mixed := true;
  endif;
  content[b].present[j.index] := true;
  if push_busy & !push_zero & push_buffer = b then
    push_touched := true;
  endif;

  beamformer_busy := false;
  undefine beamformer_job;
  take_done();
  normalize();
end;


-- REGISTER COMMIT RULES

rule "host commits preset"
  COMMITS & !commit_pending
==>
begin
  commit_pending := true;
  normalize();
end;

rule "host cancels commit"
  commit_pending
==>
begin
  commit_pending := false;
  normalize();
end;


-- PUSH READER AND HOST RULES

rule "push reader writes word"
  push_state = PUSH_WRITING & !host_reset
==>
begin
  written := written + 1;
  if written = 2 then
    push_state := PUSH_WAITING;
  endif;
  normalize();
end;

rule "host takes word"
  !host_reset & taken < written
==>
begin
  taken := taken + 1;
  if taken = 1 then
    if host_valid & host_serial = push_serial then
      assert host_repeat "host sees a frame twice without a reset";
    endif;
    host_serial := push_serial;
    host_valid  := true;
    host_repeat := false;
  elsif !push_zero then
    assert !push_touched "host takes pixels from a reused buffer";
  endif;
  normalize();
end;

-- The core sees the host's read pointer through a synchronizer, so the push finishes only if
-- this rule fires before the host reset clears the pointer.
rule "push finished"
  push_state = PUSH_WAITING & !host_reset & taken = 2
==>
begin
  push_state := PUSH_IDLE;
  written := 0;
  take_push_done();
  taken := 0;
  normalize();
end;

-- The flush handshake itself is checked in its own model. Here the host side loses its
-- position at once and the core side rewinds the push when the handshake completes.
rule "host domain reset"
  !host_reset
==>
begin
  host_reset  := true;
  taken       := 0;
  host_repeat := true;
  normalize();
end;

rule "FIFO flush completes"
  host_reset
==>
begin
  host_reset := false;
  written    := 0;
  if push_state = PUSH_WAITING then
    push_state := PUSH_WRITING;
  endif;
  normalize();
end;


-- PROPERTIES

invariant "no unexpected message"
  fault = NO_FAULT;

invariant "SRAM written only by its owner"
  (bridge = BR_LANDING -> sram = AT_BRIDGE) &
  (beamformer_busy -> sram = AT_BEAMFORMER);

invariant "buffer never accumulated and pushed at once"
  !(beamformer_busy & push_busy & !push_zero & beamformer_job.buffer = push_buffer);

invariant "active set stable while beamforming"
  beamformer_busy -> beamformer_job.config = config_active;

-- One property covers both deadlock questions, because the liveness pass takes most of the run
-- time: every state can reach idle, and a state after a refusal or a loss can reach idle only
-- through a newly admitted sequence start. It is checked without commits, which no rule guard
-- and no term of the property reads, so the result holds for the full model.
liveness "idle reached after an admitted sequence start"
  !PROGRESS | clean_start & bridge = BR_IDLE & record_state = REC_NONE & !open & !closing &
  !beamformer_busy & !push_busy & push_state = PUSH_IDLE & !host_reset;
