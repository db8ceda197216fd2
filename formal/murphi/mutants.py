MUTANTS = [
    # MESSAGE MODEL
    dict(
        name="boundary_as_first_written",
        model="handoff.m",
        expect="frame pixels",
        old="""  if !open | h.start | distance(h.counter, f0) >= SOURCES then""",
        new="""  if !open | (h.start & h.counter != f0) | distance(h.counter, f0) >= SOURCES then""",
        extra=[("""    frame_flags.loss := true;
    request_close();""", """    frame_flags.loss := true;""")],
    ),
    dict(
        name="loss_releases_sram",
        model="handoff.m",
        expect="SRAM written only by its owner",
        old="""    -- the bridge still holds the SRAM, so ownership does not move
    record_state := REC_NONE;""",
        new="""    record_state := REC_NONE;""",
        extra=[("""  -- the counter may restart across a loss, so the partial frame closes here
""", """  sram := AT_BRIDGE;
""")],
    ),
    dict(
        name="activation_while_beamforming",
        model="handoff.m",
        expect="active set stable while beamforming",
        old="""  if record_state = REC_BEAMFORMING then
    switch_pending := true;
  else
    config_active := config_number;
  endif;""",
        new="""  config_active := config_number;""",
    ),
    dict(
        name="drop_loses_flags",
        model="handoff.m",
        expect="status flags differ",
        old="""  carry.events  := merge(carry.events, s.flags.events);
""",
        new="",
    ),
    dict(
        name="close_before_retire",
        model="handoff.m",
        expect="frame pixels",
        old="""  elsif record_state = REC_BEAMFORMING then
    closing        := true;""",
        new="""  elsif false then
    closing        := true;""",
    ),
    dict(
        name="close_requested_at_retire",
        model="handoff.m",
        expect="close not requested at the outcome of the last record",
        old="""  if open & last_seen & record_state != REC_LANDING then""",
        new="""  if open & last_seen & !(record_state != REC_NONE & !record_closing) then""",
        extra=[("""  undefine record_closing;
end;

procedure take_push_done();""", """  undefine record_closing;
  close_if_complete();
end;

procedure take_push_done();""")],
    ),
    dict(
        name="host_reset_fakes_push_done",
        model="handoff.m",
        expect="before the host took its last word",
        old="""  host_reset  := true;
  taken       := 0;""",
        new="""  host_reset  := true;
  if push_state = PUSH_WAITING then
    push_state := PUSH_IDLE;
    written := 0;
    take_push_done();
  endif;
  taken       := 0;""",
    ),
    dict(
        name="drop_keeps_first_write",
        model="handoff.m",
        expect="frame pixels mix",
        old="""  first_pending := true;
  if push_busy then""",
        new="""  if !push_busy then first_pending := true; endif;
  if push_busy then""",
    ),
    dict(
        name="push_over_push",
        model="handoff.m",
        expect="no unexpected message",
        old="""  first_pending := true;
  if push_busy then""",
        new="""  first_pending := true;
  if false then""",
    ),
    dict(
        name="declared_loss_to_next_frame",
        model="handoff.m",
        expect="status flags differ",
        old="""    if declared then
      frame_flags.loss := true;
      loss_flagged := true;
    endif;
""",
        new="",
    ),
    dict(
        name="declared_loss_flags_next_frame",
        model="handoff.m",
        expect="status flags differ",
        old="""  elsif !loss_flagged then
    next_loss := true;""",
        new="""  else
    next_loss := true;""",
    ),
    dict(
        name="sram_kept_at_close",
        model="handoff.m",
        expect="idle reached after an admitted sequence start",
        set=["COMMITS=false"],
        threads=0,
        old="""  sram := AT_BRIDGE;
  record_state := REC_NONE;""",
        new="""  if !record_closing then sram := AT_BRIDGE; endif;
  record_state := REC_NONE;""",
    ),

    # PIPELINE MODEL
    dict(
        name="sram_returned_at_gather_end",
        model="accumulator.m",
        expect="dropped frame had records",
        old="""  return !held.valid & !running & pipeline_empty();""",
        new="""  return !held.valid & !running;""",
        extra=[("""  return held.valid & !running & pipeline_empty() & !(closing & held.frame != closing_frame);""",
                """  return held.valid & !running;""")],
    ),
    dict(
        name="close_at_request",
        model="accumulator.m",
        expect="pushed pixel differs",
        old="""    elsif frame_busy(open_frame) then""",
        new="""    elsif false then""",
    ),
    dict(
        name="close_ignores_pipeline",
        model="accumulator.m",
        expect="written into the buffer being pushed",
        old="""  return (held.valid & held.frame = f) | (running & job_frame = f) |
         exists s : Stage do pipe[s].valid & pipe[s].frame = f endexists;""",
        new="""  return (held.valid & held.frame = f) | (running & job_frame = f);""",
    ),
    dict(
        name="pipeline_drop_keeps_first_write",
        model="accumulator.m",
        expect="pushed pixel differs",
        old="""  first_pending := true;
  if push_active then
    return;""",
        new="""  if push_active then
    return;""",
        extra=[("""  push_active := true;
  push_frame  := f;""", """  first_pending := true;
  push_active := true;
  push_frame  := f;""")],
    ),
    dict(
        name="quad_order_repeats",
        model="accumulator.m",
        expect="address repeats within the pipeline",
        old="""  case 1: return 2;""",
        new="""  case 1: return 0;""",
    ),
    dict(
        name="sram_returned_at_gather_end_deeper",
        model="accumulator.m",
        expect="written into the buffer being pushed",
        old="""  return !held.valid & !running & pipeline_empty();""",
        new="""  return !held.valid & !running;""",
        extra=[("""  return held.valid & !running & pipeline_empty() & !(closing & held.frame != closing_frame);""",
                """  return held.valid & !running;"""),
               ("""      assert !any_set(open_mask) "dropped frame had records";""", "")],
    ),
    dict(
        name="start_waits_for_own_close",
        model="accumulator.m",
        expect="accumulator returns to idle",
        old="""  return held.valid & !running & pipeline_empty() & !(closing & held.frame != closing_frame);""",
        new="""  return held.valid & !running & pipeline_empty() & !closing;""",
    ),

    # FLUSH HANDSHAKE MODEL
    dict(
        name="far_side_not_held_at_core_reset",
        model="fifo_flush.m",
        expect="read of a stale or empty slot",
        set=["CORE_WRITES=true"],
        old="""  core_reset := true;
  hold_core_side();
  hold_far_side();""",
        new="""  core_reset := true;
  hold_core_side();""",
    ),
    dict(
        name="core_side_not_held_at_far_reset",
        model="fifo_flush.m",
        expect="read of a stale or empty slot",
        old="""  far_reset := true;
  hold_core_side();
  hold_far_side();""",
        new="""  far_reset := true;
  hold_far_side();""",
    ),
    dict(
        name="full_one_late",
        model="fifo_flush.m",
        expect="write over an unread word",
        old="""  return (writer + 2*DEPTH - reader) % (2*DEPTH) = DEPTH;""",
        new="""  return (writer + 2*DEPTH - reader) % (2*DEPTH) = DEPTH + 1;""",
    ),

    # BUILT FIFO MODEL
    dict(
        name="follower_reset_moves_pointers",
        model="cdc_fifo.m",
        expect="words discarded outside a flush",
        old="""  follower_active := false;
  flush_owed      := true;""",
        new="""  follower_active := false;
  flush_owed      := true;
  if READ_LEADS then
    write_jump();
    write_pointer := 0;
    discard_words();
  else
    read_jump();
    read_pointer := 0;
    drop_held_word();
  endif;""",
    ),
    dict(
        name="follower_reset_skips_flush",
        model="cdc_fifo.m",
        expect="follower port open while its pointers are in reset",
        set=["READ_LEADS=false"],
        old="""  if !pending then
    pending       := true;
    pending_fresh := true;
  endif;""",
        new="",
    ),
    dict(
        name="full_flag_top_bit_only",
        model="cdc_fifo.m",
        expect="write over an unread word",
        old="""  FULL_FLIP  : DEPTH + DEPTH / 2;""",
        new="""  FULL_FLIP  : DEPTH;""",
    ),
    dict(
        name="leader_pointer_kept_at_flush",
        model="cdc_fifo.m",
        expect="stale word read",
        old="""    read_jump();
    read_pointer := 0;
    drop_held_word();""",
        new="""    drop_held_word();""",
    ),
    dict(
        name="leader_clears_while_closed",
        model="cdc_fifo.m",
        expect="words discarded outside a flush",
        set=["READ_LEADS=false"],
        old="""  zero := flush_state = RAISE & ack_seen;""",
        new="""  zero := !leader_active;""",
    ),
    dict(
        name="leader_reset_clears_pointers",
        model="cdc_fifo.m",
        expect="stale word read",
        set=["READ_LEADS=false"],
        old="""  -- the leader's pointer stages are in its own reset""",
        new="""  write_jump();
  write_pointer := 0;
  -- the leader's pointer stages are in its own reset""",
    ),
    dict(
        name="leader_reset_restarts_handshake",
        model="cdc_fifo.m",
        expect="words discarded outside a flush",
        old="""  -- the leader's pointer stages are in its own reset""",
        new="""  flush_state := RAISE;
  set_request(true);
  for i : Stage do
    ack_chain[i]     := false;
    pending_chain[i] := false;
    leader_chain[i]  := false;
  endfor;
  -- the leader's pointer stages are in its own reset""",
    ),
    dict(
        name="follower_reset_restarts_handshake",
        model="cdc_fifo.m",
        expect="leader port open while the follower's pointers are held",
        old="""  flush_owed      := true;
  if !pending then""",
        new="""  flush_owed      := true;
  for i : Stage do request_chain[i] := false; endfor;
  follower_hold := false;
  if acknowledge then
    acknowledge := false;
    ack_fresh   := true;
  endif;
  if !pending then""",
    ),
    dict(
        name="acknowledge_before_clear",
        model="cdc_fifo.m",
        expect="words discarded outside a flush",
        old="""    if hold != acknowledge then
      acknowledge := hold;""",
        new="""    if request_seen != acknowledge then
      acknowledge := request_seen;""",
    ),
    dict(
        name="follower_port_open_while_held",
        model="cdc_fifo.m",
        expect="follower port open while its pointers are held",
        set=["READ_LEADS=false"],
        old="""  if !follower_reset then next_active := !pending & !request_seen; endif;""",
        new="""  if !follower_reset then next_active := !pending; endif;""",
    ),

    # BUILT HANDSHAKE MODEL
    dict(
        name="source_ready_while_pending",
        model="cdc_handshake.m",
        expect="request taken while the destination is in reset",
        old="""    ready := !source_pending & !down_chain[1] & !notice_chain[1] & !request & !ack_chain[1];""",
        new="""    ready := !down_chain[1] & !notice_chain[1] & !request & !ack_chain[1];""",
    ),
    dict(
        name="source_ready_while_target_pending",
        model="cdc_handshake.m",
        expect="request taken while the destination is in reset",
        old="""    ready := !source_pending & !down_chain[1] & !notice_chain[1] & !request & !ack_chain[1];""",
        new="""    ready := !source_pending & !notice_chain[1] & !request & !ack_chain[1];""",
    ),
    dict(
        name="source_ready_while_noticed",
        model="cdc_handshake.m",
        set=["DROP_AT_DESTINATION_RESET=true"],
        expect="request from before a destination reset taken after it",
        old="""    ready := !source_pending & !down_chain[1] & !notice_chain[1] & !request & !ack_chain[1];""",
        new="""    ready := !source_pending & !down_chain[1] & !request & !ack_chain[1];""",
    ),
    dict(
        name="answer_before_drop",
        model="cdc_handshake.m",
        set=["DROP_AT_DESTINATION_RESET=true"],
        expect="request from before a destination reset taken after it",
        old="""    set_target_answer(notice_chain[1] & !(DROP_AT_DESTINATION_RESET & request_before));""",
        new="""    set_target_answer(notice_chain[1]);""",
    ),
    dict(
        name="request_kept_at_destination_reset",
        model="cdc_handshake.m",
        set=["DROP_AT_DESTINATION_RESET=true"],
        expect="deadlock",
        old="""    elsif DROP_AT_DESTINATION_RESET & down_chain[1] then
      set_request(false);
    endif;""",
        new="""    endif;""",
    ),
    dict(
        name="destination_answers_under_request",
        model="cdc_handshake.m",
        expect="request ended by the acknowledge of an older request",
        old="""    set_source_answer(call_chain[1] & !request_chain[1]);""",
        new="""    set_source_answer(call_chain[1]);""",
    ),
    dict(
        name="destination_serves_while_pending",
        model="cdc_handshake.m",
        set=["DROP_AT_DESTINATION_RESET=true"],
        expect="request from before a destination reset taken after it",
        old="""  valid      := request_chain[1] & !acknowledge & !target_pending;""",
        new="""  valid      := request_chain[1] & !acknowledge;""",
    ),
    dict(
        name="notice_raised_over_answer",
        model="cdc_handshake.m",
        set=["JITTER=false"],
        expect="abandoned request taken after the source reset was answered",
        old="""  case LOWER:
    if !answer then
      if pending then return RAISE; endif;
      return RUN;
    endif;""",
        new="""  case LOWER:
    if pending then return RAISE; endif;
    if !answer then return RUN; endif;""",
    ),
    dict(
        name="notice_lowered_without_wait",
        model="cdc_handshake.m",
        set=["JITTER=false"],
        expect="abandoned request taken after the source reset was answered",
        old="""    if answer then return LOWER; endif;""",
        new="""    if answer then return RUN; endif;""",
    ),
    dict(
        name="pending_cleared_outside_raise",
        model="cdc_handshake.m",
        expect="abandoned request taken after the source reset was answered",
        old="""    if source_state = RAISE & answer_chain[1] then set_source_pending(false); endif;""",
        new="""    if answer_chain[1] then set_source_pending(false); endif;""",
    ),
    dict(
        name="source_exchange_in_own_reset",
        model="cdc_handshake.m",
        expect="abandoned request taken after the source reset was answered",
        old="""  acknowledge_fresh    := false;
  target_pending_fresh := false;
  if target_reset then reset_joint(); endif;""",
        new="""  acknowledge_fresh    := false;
  target_pending_fresh := false;
  source_state := RAISE;
  set_source_notice(true);
  for i : Stage do
    answer_chain[i] := false;
    own_chain[i]    := false;
  endfor;
  if target_reset then reset_joint(); endif;""",
    ),
    dict(
        name="destination_answer_in_own_reset",
        model="cdc_handshake.m",
        expect="abandoned request taken after the source reset was answered",
        old="""  set_target_pending(true);
  if source_reset then reset_joint(); endif;""",
        new="""  set_target_pending(true);
  set_source_answer(false);
  for i : Stage do call_chain[i] := false; endfor;
  if source_reset then reset_joint(); endif;""",
    ),
    dict(
        name="acknowledge_in_own_reset",
        model="cdc_handshake.m",
        expect="request taken twice",
        old="""  set_target_pending(true);
  if source_reset then reset_joint(); endif;""",
        new="""  set_target_pending(true);
  set_acknowledge(false);
  for i : Stage do request_chain[i] := false; endfor;
  if source_reset then reset_joint(); endif;""",
    ),

    # TAKEN REPORT MODEL
    dict(
        name="core_reset_keeps_report",
        model="frame_taken.m",
        set=["CORE_RESETS=true"],
        expect="buffer freed before the host took the frame's last word",
        old="""  offered        := false;
  age            := 0;
  fading         := 0;
  target_pending := true;""",
        new="""  target_pending := true;""",
    ),
    dict(
        name="report_taken_before_core_reset_seen",
        model="frame_taken.m",
        set=["CORE_RESETS=true"],
        expect="buffer freed before the host took the frame's last word",
        old="""      offered      := !target_pending;""",
        new="""      offered      := true;""",
    ),
    dict(
        name="report_before_bridge_takes",
        model="frame_taken.m",
        expect="buffer freed before the host took the frame's last word",
        old="""      elsif tx_count = 0 then
        next_state := REPORT;""",
        new="""      else
        next_state := REPORT;""",
    ),
    dict(
        name="finish_without_report",
        model="frame_taken.m",
        expect="buffer freed before the host took the frame's last word",
        old="""    if finished then next_state := PUSH_IDLE; endif;""",
        new="""    next_state := PUSH_IDLE;""",
    ),
    dict(
        name="restart_keeps_position",
        model="frame_taken.m",
        expect="deadlock",
        old="""  if restart | next_state = PUSH_IDLE then""",
        new="""  if next_state = PUSH_IDLE then""",
    ),
    dict(
        name="report_after_port_closed",
        model="frame_taken.m",
        expect="buffer freed before the host took the frame's last word",
        set=["CORE_RESETS=true"],
        old="""      if !frame_active then
        next_state := IDLE;
      elsif tx_count = 0 then""",
        new="""      if tx_count = 0 then""",
        extra=[("""      if !frame_active | ready then next_state := IDLE; endif;""",
                """      if ready then next_state := IDLE; endif;"""),
               ("""packet_state = REPORT & frame_active & ready""",
                """packet_state = REPORT & ready""")],
    ),
]
