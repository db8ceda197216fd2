# Hand-off cases for the top-level testbench

Each case comes from a counterexample of the hand-off models (`doc/handoff.rst`). Unless a case says otherwise, the slice starts from reset with records accepted, sources per frame set to 2, record length 64 samples, 8 lines and 4 depths, and a host that drains every frame at once. A loss is declared by stopping the forwarded clock for 1.5 µs. A CRC error is made by flipping one trailer bit. "Header c/i" is a record whose header carries counter c and index i, with the sequence start exactly when i is 0. Expected pixels always come from the bit-exact model.

## H1. Counter restart across a loss

Top-level scenario: `handoff`, on the short sizes (24 depths, record length 512).

Initial state: preset P1 written and committed.

1. Header 0/0, admitted, record with a CRC error.
2. Loss, then retrain.
3. Host writes preset P2 (another lane shift) and commits.
4. Header 0/0 again (the transmitter restarted its counter), admitted, CRC error.
5. Header 1/1, admitted, good CRC.

Expected:

- The frame opened at step 1 closes at the loss and is delivered with an empty mask, the CRC-error and link-loss flags, configuration 1 and zero pixels.
- Step 4 opens a new frame with configuration 2. It is delivered with mask bit 1 only, the CRC-error and counter-gap flags, and the pixels of source 1 under P2.
- No frame names one configuration in its status and carries pixels of another.

## H2. Loss while the beamformer owns the SRAM

Top-level scenario: `long_emission`, on 48 lines by 48 depths (96 µs per emission, records of 512 samples).

Initial state: 48 lines and 384 depths, so that an emission beamforms for far longer than a record lands.

1. Header 0/0, admitted, good CRC. Beamforming starts.
2. While it runs, loss, then retrain.
3. Header 2/0, which waits for the SRAM and is refused after 12.8 µs.
4. After emission 0 retires, header 3/1, admitted, good CRC.

Expected:

- No channel SRAM write while the beamformer owns the SRAM (testbench assertion on the bank write enables).
- The frame of step 1 closes at the loss and is delivered after emission 0 retires, with mask bit 0, the link-loss flag, and the pixels of emission 0.
- `REFUSED` and `LINK_LOSSES` each increment by one.
- The refused sequence start opens its frame. That frame is delivered with mask bit 1, the refused and counter-gap flags, and the pixels of emission 3 alone (written, not added).

## H3. Commit taken while an emission is beamforming

Top-level scenario: `long_emission`, on 48 lines by 48 depths.

Initial state: 48 lines and 384 depths, preset P1 active (configuration k).

1. Header 0/0, admitted, good CRC. Beamforming starts.
2. Host writes preset P2 and commits.
3. Header 2/0 arrives during beamforming, waits, and is refused.
4. After emission 0 retires, header 3/1, admitted, good CRC.

Expected:

- The frame of step 1 is delivered with configuration k and the pixels of emission 0 under P1 alone.
- The frame opened at step 3 carries configuration k+1, the refused flag, and the pixels of emission 3 under P2.
- The active set seen by the beamformer does not change before emission 0 retires.

## H4. Back-to-back short records

Top-level scenario: `handoff`, with each record sent 10 µs into the emission before it instead of one idle period after the record, because an emission of this size takes 15 to 21 µs and a queue of records one period apart would be refused after 12.8 µs.

Initial state: 8 lines, 1 depth, record length 2, one idle period between records, at least ten frames.

Expected:

- The SRAM returns to the bridge only after the accumulator has written the last pixel of the emission (testbench assertion). Each frame's first emission starts only after the previous frame's swap.
- Every delivered frame holds exactly the sum of its two emissions, and none is dropped.

## H5. Host-domain reset during a push

Top-level scenario: `host_reset`; the variant has none yet.

1. A frame is delivered. The host takes its status word and half of its pixels, then stalls.
2. The next frame closes and is dropped.
3. Host-domain reset in mid-frame, released, then the host drains.
4. The frame after that closes.

Expected:

- After the reset the host receives the same frame again from its status word, whole, with the pixels of the model.
- The frame of step 4 has the dropped flag and the flags of the frame dropped at step 2, word 2 counts one more drop, and its frame number is two above the re-sent frame.
- Variant: if the reset comes right after the host took the last word, that frame arrives once or twice, whole each time, and frame numbers never decrease.

## H6. Taken report across a core reset

Top-level scenario: `taken_report`, steps 1 to 3; the variant has none yet.

Initial state: frame packets that fit in the core-to-host FIFO (the defaults above).

1. After a core reset, frame 0 is pushed. The USB bridge stops taking words (`usb_txe_n` high) while the last two words of its packet wait in the slice.
2. Core reset, released. Header 0/0 and header 1/1, both admitted with a good CRC, so the new frame 0 closes and is written whole into the core-to-host FIFO.
3. The USB bridge takes words again.
4. Variant: host-domain reset right after the rest of the old packet has arrived.

Expected:

- The host receives the rest of the old frame 0, then the new frame 0 whole, with the pixels of the model.
- The push of the new frame 0 finishes only after the bridge has taken its last word (testbench assertion), so in the variant the push restarts at its status word, the new frame 0 still reaches the host whole, and `DROPPED` stays unchanged.
- The host-side testbench (`sim/host`) runs steps 1 to 3 with its stand-in frame source, which marks each frame with a count of core resets.

## F1. Core reset alone with words in the core-to-host FIFO

Top-level scenario: `core_reset`, second reset.

1. The host stalls with the core-to-host FIFO holding words of a frame.
2. Core reset for a few clocks, then released.
3. The host reads in the first clock after the core reset ends.

Expected: the host receives no word written before the core reset, and the next word it receives starts a packet.

## F2. Link reset alone with words in the link-to-core FIFO

Top-level scenario: `waiting_header`, once by a link restart and once by a 1.5 µs clock stop.

1. With the beamformer busy, a header waits in the link-to-core FIFO.
2. The forwarded clock stops, the link domain resets, and the clock returns.
3. Header 5/0 follows.

Expected: the core pops no word written before the link reset, the waiting header is refused, and header 5/0 is the first one admitted.

## F3. Link-to-core FIFO at its depth

Top-level scenario: `fifo_depth`, with a wait of 11 to 12 µs, because the specification allows either outcome between 12 and 12.8 µs.

A header waits 12.7 µs (511 periods) for the SRAM and is then admitted. Expected: the record lands whole with a good CRC, and the FIFO never overwrites an unread entry.

## P1. Flags of dropped frames

Top-level scenarios: `handoff` with a shorter stall, and `host_rate` (full size, outside CI) with the 20 ms stall.

1. The host stalls for 20 ms.
2. During the stall, one frame has a record with a CRC error and a later frame has a refused record.
3. The host resumes.

Expected: the first frame delivered after the stall carries the refused, CRC-error and dropped flags, word 2 counts every drop, and its frame number is above the last one delivered by one plus the number of drops.

## P2. Buffer reuse after a drop

Top-level scenarios: `handoff`, `host_reset`.

After a dropped frame, the next delivered frame holds only its own emissions, and its first emission writes instead of adding.

## P3. Close before the last record retires

Top-level scenario: `long_emission`, on 48 lines by 48 depths, without the accumulator assertion.

Initial state: 48 lines and 384 depths.

1. Header 0/0, admitted, good CRC.
2. While it beamforms, header 1/1 waits and is refused, which closes the frame.

Expected: the frame is pushed only after emission 0 retires, its pixels are the whole of emission 0, and the accumulator never writes the buffer being pushed (testbench assertion).

## P4. Close while a push is in progress

Top-level scenarios: `handoff`, `host_reset`.

A frame closes while the host is still draining the previous one. Expected: the frame is dropped and counted, and no second push starts on top of the first.

## P5. Progress after a close that waits

Top-level scenario: `long_emission`.

After P3 the next sequence start is admitted and its frame is delivered.

## R1. Missed sequence start

Top-level scenario: `handoff`.

1. Header 10/0, admitted, good CRC.
2. Header 11/1 and header 12/0 are lost (their header periods corrupted).
3. Header 13/1, admitted, good CRC.

Expected: two frames. The first has mask bit 0. The second has first counter 12, mask bit 1, and the missing-start and counter-gap flags. No frame holds emissions 10 and 13 together.

## R2. Refused first record

Top-level scenario: `handoff`.

Header 20/0 is refused while the beamformer owns the SRAM, and header 21/1 is admitted. Expected: one frame with first counter 20, mask bit 1 and the refused flag, whose pixels are emission 21 written, not added.
