Design review
=============

Every finding below was shown on a concrete case worked through the plan. The
first seven came from the review of the plan, the next five from a later pass
over the fixed plan, and the last from working bit slips through the loss rule
of the specification. The fixes are those the specification now states.

.. list-table::
   :header-rows: 1
   :widths: 11 30 8 25 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Gather rate
     - With a source in front at 25 mm, 3.75 mm off axis, lanes outside the
       opening angle still fetched samples up to 290 apart. The emission took
       16,284 clocks (2.26 px/clk) against the 14,755-clock window, so every
       later emission was refused.
     - serious
     - Gated and out-of-record lanes issue no request. A conflict stalls only
       its own channel, behind per-lane FIFOs. The rate is judged on the worst
       emission.
     - ``make rate-full`` gives 11,917 clocks for the worst emission (4)
       against the goal of 13,405 (``runs/rate-estimate.md``).
       ``make gather-full`` runs every emission through the RTL of all 16
       gathers and ends in the model's clock count for each. Full-length
       Verilator run of the slice: planned.
   * - Delay walker
     - A line passing 0.278 mm from the source at 25 mm changes its distance
       step by 3.64 samples in one depth, which a correction of 1/16 sample per
       depth follows only after about 58 depths. Flipping σ after the smooth
       branch ends 500 samples off.
     - serious
     - Exact ``Q`` and residual, groups of digits per clock with extra slots,
       the non-negative root, and σ from ``L(i)``.
     - Model delay sweep over the committed geometry, lines through and
       0.5 λs beside each front source and the first 50 depths of every line
       (``tests/model/check_delays.py``), no run recorded yet. RTL walker
       against the model: planned.
   * - Framing loss
     - A link that came back slipped by 1 to 8 or 16 to 23 bits showed at
       most two bad frame words in a row, so a rule of eight bad words never
       fired and the link never retrained.
     - serious
     - Every period must show the normal or the header pattern. Two illegal
       periods or two CRC failures in a row declare the loss.
     - Testbench slips of every size from 1 to 23 bits and a 0.5 µs clock
       stop, each retraining, resuming at the next sequence start and flagging
       the partial frame: planned.
   * - Single-domain resets
     - A link reset with the pointers at 340 and 300 made the core see 724
       entries of stale data and the writer a full FIFO. The activity toggle
       was reset with its domain, so the reset could never end.
     - serious
     - Every crossing FIFO is flushed by a two-sided handshake. The toggle
       runs outside the link reset. After a host reset the readout restarts
       at the status word.
     - Each domain reset alone in mid-traffic, and a register access in the
       first clock after each reset: planned.
   * - Register commit
     - A preset of about 900 words written across a sequence start gave a
       frame with sources 0 to 9 new and 10 to 15 old, under a clean status
       word.
     - serious
     - Commit register, activation at the next sequence start, configuration
       number in the status word.
     - Preset written across a sequence start, every frame matching the model
       under the one configuration its status names: planned.
   * - Frame delivery
     - A host at 18.4 MB/s needs 8.01 ms per 8 ms frame, so dropping the
       frame that closed during a read halved the rate to 62.5 frames/s and
       lost the dropped frames' flags.
     - serious
     - Every frame is pushed at its swap with a frame number, and the flags
       of dropped frames carry into the next delivered frame.
     - A host draining 20 MB/s receives 125 frames/s, and a 20 ms host stall
       drops, counts and carries flags: planned.
   * - Depth-parallel lanes
     - The plan's argument against depth-parallel lanes was wrong.
       Consecutive depths lie about 8 samples apart, a multiple of the four
       banks, so four addresses fall on two banks.
     - minor
     - Reason corrected, line-parallel lanes kept.
     - None, the design is unchanged.
   * - Lost sequence start
     - A bit error that clears one sequence-start flag let the open frame take
       in the next 16 records, 32 emissions under a clean status word.
     - serious
     - Frames also open on the emission counter, with counter-gap and
       missing-start flags.
     - Testbench clears one start flag and drops one header, every frame
       matching the model with its flags: planned.
   * - Writes after a commit
     - Writes of the next preset between a commit and its activation went into
       the set about to become active, so a mixed preset ran under one
       configuration number.
     - serious
     - Shadow set locked from the commit to the end of its reload, refused
       writes counted and flagged, pending bit, cancel.
     - Writes between commit and activation and in the activation clock:
       planned.
   * - Loss during beamforming
     - A loss while the beamformer owned the SRAM handed it to the bridge,
       which landed the next record over banks still being read.
     - serious
     - A loss releases the SRAM only if the bridge owns it.
     - Clock stop during beamforming, with the emission matching the model
       and the frame flagged: planned. Hand-off model
       (``formal/murphi/handoff.m``), no run recorded yet.
   * - Host reset after reuse
     - A push counted as finished once its last word entered the FIFO, so the
       next close reused the buffer. A host reset then restarted the push from
       the status word over the next frame's partial sums.
     - serious
     - A push finishes only when the host domain reports that the bridge took
       the last word.
     - Host reset in the last words of a push while the next frame closes:
       planned.
   * - Trace FIFO flush
     - A memory reset alone reset one pointer of the core-to-memory FIFO, so
       stale words were written again and every later word landed off its
       address.
     - serious
     - The same two-sided flush. Capture ends and must be armed again, and the
       SDRAM keeps what was written.
     - Memory reset during a ring capture, readback, and a new capture:
       planned.
   * - Slip of 12 bits
     - A 12-bit slip turns two normal periods into a legal header pattern, so
       the period check stayed quiet until the next real header, up to 500 µs
       later, while false headers could open frames.
     - serious
     - A header pattern where a sample or trailer period is due is illegal,
       so the loss follows within three periods.
     - Part of the slip sweep of the framing-loss row: planned.
   * - Counter restart after a loss
     - With a loss leaving the frame open, a counter that restarts after the
       retraining joined the old frame, whose status named one preset over
       pixels of another.
     - serious
     - A loss requests the close of the open frame, and every sequence start
       opens a frame.
     - ``make model``, case H1 (``runs/murphi.md``). Testbench case in
       ``tests/cases/handoff_cases.md``: planned.
   * - Commit inside an emission
     - A commit taken by a refused sequence start switched the active set
       while an emission of the old frame was still beamformed.
     - serious
     - The configuration number moves at the header, the active set only
       while the beamformer is idle.
     - ``make model``, case H3. Testbench case: planned.
   * - SRAM returned at gather end
     - Returning the SRAM when the last quad left the gathers let the next
       emission start into the closing frame's buffer, with two frames
       waiting to close.
     - serious
     - The SRAM returns at the accumulator's last write.
     - ``make model``, case H4. Testbench case: planned.
   * - Device area
     - The plan gives a delay generator 1,000 LUTs, but a walker meeting the
       delay and image figures at four steps per clock per channel takes
       9,231 LUTs, and the unit 12,012. The design packs at 294 % of the
       device's logic cells.
     - serious
     - None yet. A study of seven walker organizations brought the walker to
       4,805 LUTs at best, still far too large; the next revision has to
       change the algorithm or the walker's share of the work.
     - ``runs/ooc-delay_gen.md``, ``runs/walker-area.md``,
       ``runs/full-synth.md``. Open.
   * - Unit line vector
     - The line setup took ``|u| = 1``, but the rounded sine and cosine leave
       ``|u|² - 1`` near 2e-5. At the deepest pixel that moves ``Q`` by tens of
       λs², and near a front source the delay by 1.1 samples.
     - serious
     - The projection ``u · q`` is divided by ``|u|`` (second-order series)
       at line setup.
     - Model delay check, 0.020 samples worst on the extra lines
       (``runs/model-checks.md``). RTL walker sweep: planned.
   * - Fraction of 4 bits
     - Rounding every delay to 1/16 sample keeps within the delay budget, but
       puts the 5 MHz point-target image 3.7 dB from double precision.
     - serious
     - Full 6-bit fraction, and one output digit of 2^-7 from each walker.
     - Model image check, 0.62 dB at full size (``runs/model-checks.md``).
   * - Gather area
     - Out of context the gather with a two-quad queue took 2,998 LUTs per
       channel against the 750 estimated for the gather and its SRAM. Sixteen
       of them need 48,000 LUTs, and the design about 89,200 of the device's
       83,640.
     - serious
     - One quad at a time, with its grant schedule fixed when it is taken, no
       merging across quads and one set of capture registers. The four lanes
       of a channel share one FIFO read pointer.
     - Out-of-context runs before and after, 2,998 and 1,162 LUTs per channel
       at 153 to 160 MHz (``runs/ooc-gather.md``). ``make rate-full`` puts the
       worst emission at 11,917 clocks, 1,488 under the goal.
   * - Walker architecture
     - The digit walker that meets the delay and image figures makes each
       delay generator 12,012 LUTs out of context against the 1,000
       estimated, and the whole design packs at 294 % of the device's logic
       cells.
     - serious
     - A walker that gives the exact root from an order-2 prediction, a
       window of exact compares on one multiplier per lane, and retry slots.
       The line setup and the square roots move out of the 16 delay
       generators into one engine in the plane scheduler.
     - Model sweeps: the root exact on 3,000 random and 80 focal lines and
       on the committed geometry, delay error 0.020 samples, image 0.61 dB,
       worst emission 12,548 clocks (``make test-model``, ``make
       model-full``, ``make rate-full``). RTL walkers against the model on
       9.2 million quads (``make delay-sweep``). Whole-design pack at
       136,915 logic cells, 164 % of the device, and 104,019 (124 %) after
       the area cuts (``make pack-check``). The walkers on the memory clock
       below take the design to 67,901 (81 %).

The cycle model gives 16,355 clocks for the gather-rate case under its own
reading of the earlier rules, against the 16,284 quoted in the failing case.

Proposed walker on a doubled clock
----------------------------------

The study in ``runs/walker-root-study.md`` proposes two pipelined square-root
walkers per delay generator on a 100 MHz walker clock from the fourth PLL
output. It was worked through like the plan before any RTL was written, and
it is not adopted. The findings below stand against it. The later change
"Walkers on the memory clock" takes the same rings onto the memory clock.

.. list-table::
   :header-rows: 1
   :widths: 11 30 8 25 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Negative ``Q``
     - On the line through source 12 with ``r0 = 16.5`` λs, ``Q(126) = -2``.
       The model gives ``D = 0``, while a 40-bit unsigned ring gives 262,143.
     - serious
     - ``Q`` and ``Q0`` kept as 41-bit signed values, and a negative ``Qt``
       clamped to 0 before the root, as the transmit setup already does.
     - The source-line vectors through a root-walker testbench.
   * - Sixth clock
     - The requirements name five clocks, and the specification relates no
       two clocks in the ASIC. The proposal adds a walker clock and crosses
       roots between it and the core clock without a synchronizer, which
       only holds if the core clock is the walker clock divided by two.
     - serious
     - None that keeps a doubled clock. The root walkers could run on the
       core clock (about 110,000 packed cells) or on the memory clock behind
       FIFOs, which changes what a memory reset alone does.
     - A further review of whichever is chosen.
   * - Unchecked crossing
     - A small placed design with a PLL giving 50 and 100 MHz shows that
       nextpnr reports only a maximum delay between the two clocks, with no
       slack, no clock skew and no hold check.
     - serious
     - A gray-pointer FIFO per root walker, listed and bounded like the
       other crossings.
     - ``check_timing.py`` on the routed design.
   * - Hold of the root pipeline
     - With a clock enable on the valid chain only, a two-clock hold drops
       two roots and repeats another.
     - minor
     - A clock enable on every register of the ring and the root.
     - The delay generator testbench's 30 % holds.
   * - Pair reload
     - Without load slots the eight walkers would reload within two core
       clocks, four store words per clock, from a store with one read port.
     - minor
     - Keep four load slots at depth 0, which puts the worst emission at
       11,769 clocks in the cycle model.
     - ``make rate-full`` with the new slot rule.
   * - Rate figure
     - The proposal quoted the current 12,548 clocks. With one slot per depth
       the cycle model gives 11,727.
     - minor
     - Quote the run of the new rule.
     - ``make rate-full``.

Walkers on the memory clock
---------------------------

The receive walkers of the 16 delay generators and the transmit walker of the
plane scheduler are rings of ``Q`` and ``dQ`` with a pipelined non-restoring
square root on the memory clock, one root per clock, two rings per walker
(``rtl/slice/root_walker.sv``). This answers "Proposed walker on a doubled
clock" without a sixth clock. The proposal was worked through before its RTL
was written, and the findings below stand with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 11 30 8 25 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - Device still full
     - Replacing only the receive walkers saves at most 1,185 cells per delay
       generator once the root FIFO and the split store are paid for, which
       leaves 84,553 logic cells, 101 % of the device.
     - serious
     - The transmit walker moves to the same rings, the lanes form the
       interpolation product on a multiplier, and unread carry outputs are
       disconnected before packing.
     - ``make pack-check``: 69,726 logic cells (83 %) at 8dff229
       (``runs/full-synth.md``). Placed once at 8dff229 after the gathers'
       capture registers lost their clears, but not yet routed and short of
       every fabric clock in the estimate after placement
       (``runs/pnr-attempts.md``), so the finding stays open.
   * - Enable and reset
     - A depth counter outside the clock enable passes the last depth while
       the ring is frozen, and a synchronous reset inside the enable never
       clears the root valid chain while the FIFO is full.
     - minor
     - Every walker-side register has the enable, and the control and valid
       registers reset asynchronously, ahead of the enable.
     - ``make test-delay`` with 25 % and 60 % stalls at three clock ratios and
       resets in mid-pair, ``make fourstate``.
   * - Rate figure
     - The proposal quoted no cycle count, and the unchanged transmit walker
       would have kept four load slots and up to 42 retry slots per pair.
     - minor
     - Both walkers take one pair step per depth and two clocks per pair
       start. The cycle model follows.
     - ``make rate-full``: worst emission 11,741 clocks, and the scheduler
       testbench checks every gap between transmit quads.
   * - Pair-start wait
     - Holding the first quad two clocks after the announcing clock costs
       three clocks per pair, while the apodization weight is valid after two.
     - minor
     - The first quad may leave in the second clock after ``pair_start``.
     - ``test-delay`` checks two clocks per pair start and 2 depths + 2
       clocks per pair at the 2:1 ratio.
   * - Negative ``Q``
     - No receive line of the committed geometry has a negative ``Q``, so the
       clamp of the new walker was never run.
     - minor
     - Random delay-generator vectors with ``Q`` below zero and at 2^39.
     - ``make test-delay``, ``make delay-sweep``.
   * - Clock ratio and crossings
     - The specification gave the memory clock to the SDRAM controller only
       and listed none of the new crossings.
     - minor
     - The clock and crossing tables name the walkers, the root FIFOs, the
       pair toggles and the held store and constants, and the walkers need at
       least twice the core clock for one quad per clock.
     - ``make test-check-timing``, and ``check_timing.py`` on the routed
       design.
   * - Memory reset in an emission
     - The walkers are reset by the core reset on the memory clock, but no
       top-level case resets the memory domain while an emission is
       beamformed.
     - minor
     - None yet.
     - Listed as a planned case in ``doc/test_plan.rst``.
