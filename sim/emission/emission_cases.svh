// Directed cases of emission_tb, included in the module.

  // HAND-OFF CASES
  task automatic case_h1();
    begin_case("H1 counter restart across a loss");
    add_commit(2, 8, 4);
    add_record(0, 0, .crc_ok(1'b0));
    add_item(ITEM_LOSS, 10);
    add_commit(2, 8, 4, 5);
    add_record(0, 0, .gap(30), .crc_ok(1'b0));
    add_record(1, 1);
    wait_quiet();
    expect_push(0, 16'h0000, CRC | LOSS, 1, 0);
    expect_push(1, 16'h0002, CRC | GAP, 2, 0);
    expect_no_push();
  endtask

  task automatic case_h2();
    begin_case("H2 loss while the beamformer owns the SRAM", 2, 48, 384);
    add_record(0, 0, .beamform(2000));
    add_item(ITEM_LOSS, 100);
    add_record(2, 0, .gap(50), .limit(WAIT_LIMIT));
    add_item(ITEM_WAIT_IDLE);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0001, LOSS, 0, 0);
    expect_push(1, 16'h0002, REFUSED | GAP, 0, 2);
    expect_no_push();
  endtask

  task automatic case_h3();
    begin_case("H3 commit taken while an emission is beamformed", 2, 48, 384);
    add_record(0, 0, .beamform(2000));
    add_commit(2, 16, 100, 50);
    add_record(2, 0, .gap(50), .limit(WAIT_LIMIT));
    add_item(ITEM_WAIT_IDLE);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0001, NO_FLAG, 0, 0, 0, 48, 384);
    expect_push(1, 16'h0002, REFUSED | GAP, 1, 2, 0, 16, 100);
    expect_no_push();
  endtask

  task automatic case_h4();
    begin_case("H4 back-to-back short records", 2, 8, 1, 10, 20, 15);
    for (int frame = 0; frame < 20; frame++) begin
      add_record(2 * frame, 0, .gap(2));
      add_record(2 * frame + 1, 1, .gap(2));
    end
    wait_quiet();
    for (int frame = 0; frame < 20; frame++) expect_push(frame, 16'h0003, NO_FLAG, 0, 2 * frame);
    expect_no_push();
    if (dropped_frames != 0) error("frames dropped with a host that drains at once");
  endtask

  task automatic case_h5();
    begin_case("H5 push restarted by a host reset");
    add_item(ITEM_HOLD_PUSH);
    add_record(0, 0);
    add_record(1, 1);
    add_record(2, 0);
    add_record(3, 1, .crc_ok(1'b0));
    add_item(ITEM_RELEASE_PUSH, 50);
    add_item(ITEM_SPURIOUS_PUSH_DONE, 20);
    add_record(4, 0);
    add_record(5, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(2, 16'h0003, CRC | DROPPED, 0, 4, 1);
    expect_no_push();
  endtask

  // Core reset with a push, an emission and a waiting close, then an event in the first
  // clock after each reset.
  task automatic case_f1();
    begin_case("F1 core reset in mid-traffic");
    add_item(ITEM_HOLD_PUSH);
    add_record(0, 0);
    add_record(1, 1);
    add_record(2, 0, .beamform(500));
    add_record(3, 1, .refuse(1'b1));
    add_reset(3, 50);
    add_record(7, 0, .gap(0));
    add_record(8, 1);
    add_item(ITEM_RELEASE_PUSH);
    add_item(ITEM_WAIT_IDLE);
    add_reset(1, 20);
    add_item(ITEM_LOSS);
    add_record(10, 0);
    add_record(11, 1);
    add_item(ITEM_WAIT_IDLE);
    add_reset(1, 20);
    add_record(20, 1, .gap(0));
    add_record(21, 0);
    add_record(22, 1);
    add_item(ITEM_WAIT_IDLE);
    add_reset(1, 20);
    add_item(ITEM_SPURIOUS_DONE);
    add_record(30, 0);
    add_record(31, 1);
    add_item(ITEM_WAIT_IDLE);
    add_reset(1, 20);
    add_item(ITEM_SPURIOUS_LANDED);
    add_record(40, 0);
    add_record(41, 1);
    add_item(ITEM_WAIT_IDLE);
    add_reset(1, 20);
    add_item(ITEM_SPURIOUS_PUSH_DONE);
    add_record(50, 0);
    add_record(51, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(0, 16'h0003, NO_FLAG, 0, 7);
    expect_push(0, 16'h0003, LOSS, 0, 10);
    expect_push(0, 16'h0000, REFUSED | MISSING, 0, 19);
    expect_push(1, 16'h0003, NO_FLAG, 0, 21);
    expect_push(0, 16'h0003, NO_FLAG, 0, 30);
    expect_push(0, 16'h0003, NO_FLAG, 0, 40);
    expect_push(0, 16'h0003, NO_FLAG, 0, 50);
    expect_no_push();
  endtask

  task automatic case_f2();
    begin_case("F2 loss with a header waiting for the SRAM");
    add_record(0, 0, .beamform(400));
    add_record(1, 1, .gap(5), .limit(WAIT_LIMIT), .loss_after(50), .report_cut(1'b1));
    add_item(ITEM_WAIT_IDLE);
    add_record(5, 0);
    add_record(6, 1);
    add_item(ITEM_WAIT_IDLE);
    add_record(10, 0, .beamform(400));
    add_record(11, 1, .gap(5), .limit(WAIT_LIMIT), .loss_after(50));
    add_item(ITEM_WAIT_IDLE);
    add_record(12, 0);
    add_record(13, 1);
    wait_quiet();
    expect_push(0, 16'h0001, REFUSED, 0, 0);
    expect_push(1, 16'h0003, LOSS | GAP, 0, 5);
    expect_push(2, 16'h0001, LOSS | GAP, 0, 10);
    expect_push(3, 16'h0003, GAP, 0, 12);
    expect_no_push();
  endtask

  task automatic case_f3();
    begin_case("F3 header admitted after a wait of 635 clocks");
    add_record(0, 0, .beamform(635));
    add_record(1, 1, .gap(0), .limit(WAIT_LIMIT));
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_no_push();
  endtask

  task automatic case_p1();
    begin_case("P1 P2 P4 flags and buffers of dropped frames");
    add_record(0, 0);
    add_record(1, 1);
    add_item(ITEM_HOLD_PUSH);
    add_record(2, 0);
    add_record(3, 1, .crc_ok(1'b0));
    add_record(4, 0, .refuse(1'b1));
    add_record(5, 1);
    add_record(6, 0);
    add_record(7, 1);
    add_item(ITEM_WAIT_IDLE);
    add_item(ITEM_RELEASE_PUSH, 10);
    add_record(8, 0, .gap(50));
    add_record(9, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(4, 16'h0003, CRC | REFUSED | DROPPED, 0, 8, 3);
    expect_no_push();
  endtask

  task automatic case_p3();
    begin_case("P3 P5 close before the last record retires", 2, 48, 384);
    add_record(0, 0, .beamform(2000));
    add_record(1, 1, .gap(5), .limit(WAIT_LIMIT));
    add_item(ITEM_WAIT_IDLE);
    add_record(2, 0);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0001, REFUSED, 0, 0);
    expect_push(1, 16'h0003, NO_FLAG, 0, 2);
    expect_no_push();
  endtask

  task automatic case_r1();
    begin_case("R1 missed sequence start");
    add_record(10, 0);
    add_record(11, 1, .seen(1'b0));
    add_record(12, 0, .seen(1'b0));
    add_record(13, 1);
    wait_quiet();
    expect_push(0, 16'h0001, NO_FLAG, 0, 10);
    expect_push(1, 16'h0002, MISSING | GAP, 0, 12);
    expect_no_push();
  endtask

  task automatic case_r2();
    begin_case("R2 refused first record");
    add_record(18, 0);
    add_record(19, 1, .beamform(300));
    add_record(20, 0, .gap(5));
    add_item(ITEM_WAIT_IDLE);
    add_record(21, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 18);
    expect_push(1, 16'h0002, REFUSED, 0, 20);
    expect_no_push();
  endtask

  // SECOND-REVIEW CASES
  task automatic case_crc_first();
    begin_case("CRC-failed first record");
    add_record(20, 0, .crc_ok(1'b0));
    add_record(21, 1);
    wait_quiet();
    expect_push(0, 16'h0002, CRC, 0, 20);
    expect_no_push();
  endtask

  task automatic case_start_cleared();
    begin_case("cleared sequence-start flag", 4, 8, 4);
    for (int index = 0; index < 4; index++) add_record(index, index);
    add_record(4, 0, .start(0));
    for (int index = 1; index < 4; index++) add_record(4 + index, index);
    wait_quiet();
    expect_push(0, 16'h000F, NO_FLAG, 0, 0);
    expect_push(1, 16'h000F, MISSING, 0, 4);
    expect_no_push();
  endtask

  task automatic case_missed_boundary();
    begin_case("missed headers across a frame boundary", 4, 8, 4);
    add_record(0, 0);
    add_record(1, 1);
    add_record(2, 2);
    add_record(3, 3, .seen(1'b0));
    add_record(4, 0, .seen(1'b0));
    add_record(5, 1);
    add_record(6, 2);
    add_record(7, 3);
    wait_quiet();
    expect_push(0, 16'h0007, NO_FLAG, 0, 0);
    expect_push(1, 16'h000E, MISSING | GAP, 0, 4);
    expect_no_push();
  endtask

  task automatic case_loss_no_free();
    begin_case("loss in the clock after a landing");
    add_record(0, 0, .beamform(100));
    add_item(ITEM_LOSS);
    add_item(ITEM_WAIT_IDLE);
    add_record(2, 0);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0001, LOSS, 0, 0);
    expect_push(1, 16'h0003, GAP, 0, 2);
    expect_no_push();
  endtask

  task automatic case_loss_landing();
    begin_case("loss during a landing");
    add_record(0, 0, .loss_after(5));
    add_record(1, 1);
    add_record(2, 0);
    add_record(3, 1);
    add_item(ITEM_WAIT_IDLE);
    add_item(ITEM_LOSS);
    add_record(4, 0);
    add_record(5, 1);
    wait_quiet();
    expect_push(0, 16'h0000, LOSS, 0, 0);
    expect_push(1, 16'h0000, REFUSED | MISSING, 0, 0);
    expect_push(2, 16'h0003, NO_FLAG, 0, 2);
    expect_push(3, 16'h0003, LOSS, 0, 4);
    expect_no_push();
  endtask

  // A push is finished only at push_done, which is taken before a close in the same clock.
  task automatic case_push_finish();
    item_t finish;
    begin_case("push finish and close in one clock");
    add_item(ITEM_HOLD_PUSH);
    add_record(0, 0);
    add_record(1, 1);
    finish = blank_item(ITEM_FINISH_AT_HEADER, 0);
    finish.counter = 24'd3;
    finish.clocks  = 0;
    items.push_back(finish);
    add_record(2, 0, .refuse(1'b1), .gap(20));
    add_record(3, 1, .refuse(1'b1));
    add_item(ITEM_HOLD_PUSH, 20);
    add_record(4, 0);
    add_record(5, 1);
    finish.counter = 24'd7;
    finish.clocks  = 1;
    items.push_back(finish);
    add_record(6, 0, .refuse(1'b1), .gap(20));
    add_record(7, 1, .refuse(1'b1));
    add_record(8, 0, .gap(20));
    add_record(9, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(1, 16'h0000, REFUSED, 0, 2);
    expect_push(2, 16'h0003, NO_FLAG, 0, 4);
    expect_push(4, 16'h0003, REFUSED | DROPPED, 0, 8, 1);
    expect_no_push();
  endtask

  task automatic case_restart_without_loss();
    begin_case("counter restart without a loss", 4, 8, 4);
    add_record(0, 0);
    add_record(1, 1);
    add_record(0, 0);
    add_record(1, 1);
    add_record(2, 2);
    add_record(3, 3);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(1, 16'h000F, GAP, 0, 0);
    expect_no_push();
  endtask

  task automatic case_counter_wrap();
    begin_case("emission counter wrap", 4, 8, 4);
    add_record(32'hFFFFFE, 0);
    add_record(32'hFFFFFF, 1);
    add_record(0, 2);
    add_record(1, 3);
    for (int index = 0; index < 4; index++) add_record(2 + index, index);
    add_record(1, 3);
    wait_quiet();
    expect_push(0, 16'h000F, NO_FLAG, 0, 32'hFFFE);
    expect_push(1, 16'h000F, NO_FLAG, 0, 2);
    expect_push(2, 16'h0008, MISSING | GAP, 0, 32'hFFFE);
    expect_no_push();
  endtask

  task automatic case_sixteen();
    begin_case("sixteen sources per frame", 16, 48, 384);
    for (int index = 0; index < 16; index++) add_record(100 + index, index);
    for (int index = 0; index < 16; index++) add_record(116 + index, index, .crc_ok(index != 9));
    wait_quiet();
    expect_push(0, 16'hFFFF, NO_FLAG, 0, 100, 0, 48, 384);
    expect_push(1, 16'hFDFF, CRC, 0, 116, 0, 48, 384);
    expect_no_push();
  endtask

  task automatic case_index_beyond();
    begin_case("index beyond the sources per frame");
    add_record(0, 0);
    add_record(1, 5);
    add_record(7, 5);
    add_record(8, 0);
    add_record(9, 1);
    wait_quiet();
    expect_push(0, 16'h0021, NO_FLAG, 0, 0);
    expect_push(1, 16'h0020, MISSING | GAP, 0, 2);
    expect_push(2, 16'h0003, NO_FLAG, 0, 8);
    expect_no_push();
  endtask

  // CLOSE REQUEST
  task automatic case_loss_after_last();
    begin_case("loss in the clock after the last record lands");
    add_record(0, 0);
    add_record(1, 1, .beamform(200));
    add_item(ITEM_LOSS);
    add_item(ITEM_WAIT_IDLE);
    add_record(2, 0);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(1, 16'h0003, LOSS, 0, 2);
    expect_no_push();
  endtask

  // The second CRC failure in a row ends its record and declares the loss in the next clock.
  // The loss belongs to that record's frame, also when the record is its frame's last.
  task automatic case_declared_loss();
    begin_case("loss declared by a failed record", 3, 8, 4);
    add_record(0, 0);
    add_record(1, 1, .crc_ok(1'b0));
    add_record(2, 2);
    add_record(3, 0);
    add_record(4, 1, .crc_ok(1'b0));
    add_record(5, 2, .crc_ok(1'b0), .declares_loss(1'b1));
    add_record(6, 0, .start(0), .gap(40));
    add_record(7, 0);
    add_record(8, 1);
    add_record(9, 2);

    // not the last record of its frame
    add_item(ITEM_WAIT_IDLE);
    add_record(10, 0, .crc_ok(1'b0));
    add_record(11, 1, .crc_ok(1'b0), .declares_loss(1'b1));
    add_record(12, 2, .gap(40));
    add_record(13, 0);
    add_record(14, 1);
    add_record(15, 2);

    // a refused last record requests the close at its refusal, so the loss goes on
    add_item(ITEM_WAIT_IDLE);
    add_record(16, 0);
    add_record(17, 1, .crc_ok(1'b0));
    add_record(18, 2, .crc_ok(1'b0), .refuse(1'b1), .declares_loss(1'b1));
    add_record(19, 0, .gap(40));
    add_record(20, 1);
    add_record(21, 2);
    wait_quiet();
    expect_push(0, 16'h0005, CRC, 0, 0);
    expect_push(1, 16'h0001, CRC | LOSS, 0, 3);
    expect_push(2, 16'h0000, REFUSED | MISSING, 0, 6);
    expect_push(3, 16'h0007, NO_FLAG, 0, 7);
    expect_push(4, 16'h0000, CRC | LOSS, 0, 10);
    expect_push(5, 16'h0000, REFUSED | MISSING, 0, 10);
    expect_push(6, 16'h0007, NO_FLAG, 0, 13);
    expect_push(7, 16'h0001, CRC | REFUSED, 0, 16);
    expect_push(8, 16'h0007, LOSS, 0, 19);
    expect_no_push();
  endtask

  task automatic case_drop_behind_waiting();
    begin_case("frame closed while the frame ahead waits");
    add_record(0, 0);
    add_record(1, 1, .beamform(600));
    add_item(ITEM_LOSS, 20);
    add_record(2, 0, .limit(20));
    add_record(3, 1, .refuse(1'b1));
    add_item(ITEM_WAIT_IDLE);
    add_record(4, 0);
    add_record(5, 1);
    wait_quiet();
    expect_push(0, 16'h0003, NO_FLAG, 0, 0);
    expect_push(2, 16'h0003, LOSS | REFUSED | DROPPED, 0, 4, 1);
    expect_no_push();
  endtask

  // REGISTER COMMIT
  task automatic case_commit_timing();
    begin_case("commit in the clock of a sequence start");
    add_record(0, 0, .refuse(1'b1));
    add_commit(2, 8, 5);
    add_record(1, 1);
    add_record(2, 0);
    add_record(3, 1);
    add_item(ITEM_WAIT_IDLE);
    add_commit(2, 8, 6, 20);
    add_record(4, 0, .gap(0));
    add_record(5, 1);
    wait_quiet();
    expect_push(0, 16'h0002, REFUSED, 0, 0, 0, 8, 4);
    expect_push(1, 16'h0003, NO_FLAG, 1, 2, 0, 8, 5);
    expect_push(2, 16'h0003, NO_FLAG, 2, 4, 0, 8, 6);
    expect_no_push();
  endtask

  task automatic case_commit_sizes();
    begin_case("committed sizes in the status", 2, 8, 4);
    add_commit(3, 20, 30, 5);
    add_record(0, 0);
    add_record(1, 1);
    add_record(2, 2);
    wait_quiet();
    expect_push(0, 16'h0007, NO_FLAG, 1, 0, 0, 20, 30);
    expect_no_push();
  endtask

  // The header that takes a commit opens a frame of the committed configuration, so it is
  // judged with the committed sources per frame, and the frame's status carries the
  // committed sizes whenever its close is requested.
  task automatic case_commit_sources_from_one();
    begin_case("activation from one source per frame to two", 1, 8, 4);
    add_record(0, 0);
    add_commit(2, 8, 4, 20);
    add_record(1, 0);
    add_record(2, 1);
    wait_quiet();
    expect_push(0, 16'h0001, NO_FLAG, 0, 0);
    expect_push(1, 16'h0003, NO_FLAG, 1, 1);
    expect_no_push();
  endtask

  task automatic case_commit_loss_next_clock();
    begin_case("loss in the clock after an activating header");
    add_commit(2, 16, 100);
    add_record(0, 0, .refuse(1'b1));
    add_item(ITEM_LOSS);
    add_record(2, 0);
    add_record(3, 1);
    wait_quiet();
    expect_push(0, 16'h0000, REFUSED | LOSS, 1, 0, 0, 16, 100);
    expect_push(1, 16'h0003, GAP, 1, 2, 0, 16, 100);
    expect_no_push();
  endtask

  task automatic case_commit_refused_single();
    begin_case("refused activating header of a one-source frame", 1, 8, 4);
    add_commit(1, 16, 100);
    add_record(0, 0, .refuse(1'b1));
    add_record(1, 0);
    wait_quiet();
    expect_push(0, 16'h0000, REFUSED, 1, 0, 0, 16, 100);
    expect_push(1, 16'h0001, NO_FLAG, 1, 1, 0, 16, 100);
    expect_no_push();
  endtask

  // STATUS WORD LIMITS
  task automatic case_drop_saturation();
    begin_case("drop count saturating in the status", 1, 8, 4);
    add_record(0, 0);
    add_item(ITEM_HOLD_PUSH);
    for (int counter = 1; counter <= 65537; counter++) add_record(counter, 0, .refuse(1'b1), .gap(0));
    add_item(ITEM_RELEASE_PUSH, 10);
    add_record(65538, 0, .gap(50));
    wait_quiet();
    expect_push(0, 16'h0001, NO_FLAG, 0, 0);
    expect_push(65538, 16'h0001, REFUSED | DROPPED, 0, 2, 32'hFFFF);
    expect_no_push();
    if (dropped_frames != 32'd65537) error($sformatf("dropped_frames %0d, expected 65537", dropped_frames));
  endtask

  // The count starts two below its limit, because four billion drops would take too long.
  // Every drop must still give its pulse once the count stops.
  task automatic case_drop_pulse_saturated();
    int pulses;
    begin_case("drop pulse with the drop count saturated", 1, 8, 4);
    @(posedge clk);
    #1;                                           // after the register update of this edge
    dut.current.dropped = 32'hFFFF_FFFE;
    model_dropped       = 32'hFFFF_FFFE;
    expected.dropped    = 32'hFFFF_FFFE;
    pulses              = drop_pulses;
    add_record(0, 0);
    add_item(ITEM_HOLD_PUSH);
    for (int counter = 1; counter <= 3; counter++) add_record(counter, 0, .refuse(1'b1), .gap(0));
    add_item(ITEM_RELEASE_PUSH, 10);
    add_record(4, 0, .gap(50));
    wait_quiet();
    expect_push(0, 16'h0001, NO_FLAG, 0, 0, 32'hFFFF);
    expect_push(4, 16'h0001, REFUSED | DROPPED, 0, 4, 32'hFFFF);
    expect_no_push();
    if (drop_pulses != pulses + 3) error($sformatf("%0d drop pulses for 3 drops", drop_pulses - pulses));
    if (dropped_frames != 32'hFFFF_FFFF) error($sformatf("dropped_frames %h, expected ffffffff", dropped_frames));
  endtask

  task automatic run_cases();
    case_h1();
    case_h2();
    case_h3();
    case_h4();
    case_h5();
    case_f1();
    case_f2();
    case_f3();
    case_p1();
    case_p3();
    case_r1();
    case_r2();
    case_crc_first();
    case_start_cleared();
    case_missed_boundary();
    case_loss_no_free();
    case_loss_landing();
    case_push_finish();
    case_restart_without_loss();
    case_counter_wrap();
    case_sixteen();
    case_index_beyond();
    case_loss_after_last();
    case_declared_loss();
    case_drop_behind_waiting();
    case_commit_timing();
    case_commit_sizes();
    case_commit_sources_from_one();
    case_commit_loss_next_clock();
    case_commit_refused_single();
    case_drop_saturation();
    case_drop_pulse_saturated();
  endtask
