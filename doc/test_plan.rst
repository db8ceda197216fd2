Test plan
=========

Every expected value comes from the bit-exact model (``model/``). Unit
testbenches check one block against the model or against hand-derived cases,
the beamformer testbench checks the whole datapath, and the top-level
testbench drives the FPGA design at its board ports. The hand-off protocol,
the crossing FIFO and the crossing handshake are also model-checked in
Murphi. Each check has been seen to fail on a planted fault, and CI runs a
drawn table of planted faults (``tests/cases/mutations.csv``) against the
checks that must catch them.

Checks in CI
------------

=======================  ===================================================
Target                   What it checks
=======================  ===================================================
``lint``                 the slice RTL in Verilator ``-Wall``, Icarus and
                         Yosys ``read_slang``
``lint-fpga``            the FPGA top level with the ECP5 cell models
``test-model``           model units, reduced delay and image checks, and
                         14 planted model faults
``test-rate``            cycle model against hand-derived clock counts
``test-link``,           link receiver and speed bridge: landing, CRC,
``test-link-x``          refusal, loss, slips, clock stops, drift; no
                         unknown control output after reset (Icarus)
``test-link-return``     link receiver and speed bridge: clock stops
                         through the retraining after a loss and of an idle
                         link, a core reset before the gearing start and a
                         stop inside a link restart (see Clock return)
``test-infra``           crossing FIFOs, handshakes and synchronizers with
                         each domain reset alone in mid-traffic
``test-host``            host bridge and control registers with the USB
                         bridge model, host, core and memory resets
``test-gather``          gather and channel SRAM against the cycle model
``test-lane``,           lanes bit-exact at every rounding edge;
``test-acc``             accumulator push, drops, host resets, repeat
                         assertion
``test-delay``           delay generator against the model with the walker
                         clock at several ratios to the core clock, stalls
                         and core resets
``test-sched``           scheduler with its transmit walker at twice the
                         core clock: transmit setups and quads, slot rule,
                         commit rules
``test-emission``        emission controller against the frame rules and the
                         hand-off cases
``test-beamformer``      the datapath bit-exact on short frames, with stalls,
                         gated lanes and short records
``test-trace``           trace capture and SDRAM controller with the SDRAM
                         model, resets in mid-capture
``test-top``             the FPGA design at its ports: registers, records,
                         frames, drops, commits, link restart, LED 7 dark
                         before the first error and lit after the errors
``test-top-cases``       the FPGA design at its ports: each domain reset
                         alone, slips, clock stops and hand-off cases (see
                         Top-level cases)
``test-top-return``      the FPGA design at its ports: clock stops through
                         the retraining after a loss (see Clock return)
``reset-check``,         asynchronous clears under registers of another reset
``test-reset-check``     in ``slice_top`` (see Asynchronous clears), and the
                         check itself on a small design, bad netlists and bad
                         waivers
``test-top-skew``        the FPGA design at its ports with a skew between
                         link pairs within the fixed sampling point's limit,
                         and with ``test-top-skew-beyond`` (a listed miss)
                         beyond it (see Top-level cases)
``pinplan-check``,       pin plan against the device database, timing report
``test-check-timing``    parser on good and bad reports
``pack-check``           whole-design synthesis and packing
``*-planted``,           planted faults in copies of the RTL, and the drawn
``test-planted``         fault table
=======================  ===================================================

Drawn faults
------------

``scripts/mutate.py draw`` picks a line and an operator with a given seed and
appends the fault to ``tests/cases/mutations.csv``, and ``test-planted`` runs
each live row's check on a copy of the tree that carries the fault. A row is
caught only when its check fails after the copy has compiled, so a lint
warning or a build error counts as a miss. A fault that was found to pass
every CI check, rather than drawn, is added by hand with the status
``reported`` once a check catches it, and is run like a drawn one. The table
holds six faults:

- two in the link receiver and one in the packet framer, caught by
  ``test-link`` and ``test-host``,
- one I/O standard in the pin constraints, caught by ``pinplan-check``,
- one that widens the slice of a 33-bit word which a 32-bit assignment
  truncates again. It is equivalent, stays listed with that status and is
  not run,
- one reported: the error light's countdown in ``slice_top`` taken when the
  count is zero instead of when it is not, which lights LED 7 from the first
  clock after the core reset and never lets it go dark. ``test-top`` catches
  it by the dark LED 7 it requires before the first error.

The run needs at least three live faults, one of them in constraints or flow
settings.

Full-size runs
--------------

``make full`` runs the model's full delay sweep and image check, the rate
model over the committed sequence, the delay generator sweep against the
model, the gather over every emission, the full-length link, the beamformer
frame of the committed sequence with clocks per emission, the full top-level
frame, eight full-size frames to a host draining 20 MB/s with a 20 ms host
stall (``top-host-rate``), LED 7 lit for its 2^23 core clocks after one
refused record and dark again (``top-error-light``, the ``error_light``
scenario), the planted words of the top-level cases
(``top-cases-planted``), the trace capture of the whole SDRAM, the
out-of-context timing of the units and the Murphi models. Their figures are
recorded in ``runs/``.

Walkers
-------

The root walkers are tested inside their delay generator and inside the
plane scheduler, because the rings, the root pipelines, the store handshake
and the root FIFO only work together. The expected quads come from the model,
which takes ``isqrt(floor(Q / 16))`` at every depth for receive and transmit
alike. The same vectors serve every clock ratio.

- ``test-delay`` runs the delay generator with ``clk_walker`` at 2, 2.37 and
  1.6 times ``clk_core``, with core resets in the middle of a pair. Every
  quad is compared with the model, and the quad order and pair starts with
  the receive slot rule.
- ``delay-sweep`` (outside CI) runs the same testbench on every channel,
  source, plane and line of the committed geometry and on the lines through
  and beside every front source.
- ``delay-planted`` plants faults in the ring and in the root pipeline, and
  ``test-delay`` must catch each.
- ``test-sched`` runs the scheduler with ``clk_walker`` at twice ``clk_core``
  and ``rst_walker_n`` released two walker clocks after the core reset. It
  compares the ``Q0`` and ``dQ0`` of every transmit line setup and every
  transmit quad with the model. Its rate run lets nothing stall and checks
  the clocks between consecutive transmit quads against the slot rule (three
  clocks from a pair's last quad to the next pair's first, one otherwise).
  Its norm run takes correctly rounded lines at ``φ`` = 30° and 120° whose
  ``n = |u|² - 1`` lies just inside and just outside ±2^-15, with one front
  source on such a line and one 0.5 λs beside another, and compares the same
  words.
- ``sched-planted`` plants, among others, a transmit store written at the
  wrong position, which ``test-sched`` must catch.

The root FIFO is an instance of the crossing FIFO whose Murphi model covers
the read side leading. The pair request and acknowledge toggles have no
Murphi model.

Asynchronous clears
-------------------

A reset that is asserted asynchronously changes the outputs of the registers
it clears at any point of their clock. A register that the same event also
clears does not care, but one that keeps running can see the change inside its
setup window, and two such registers can then disagree. ``reset-check`` reads
a flat word-level Yosys netlist of ``slice_top`` and reports every register
that breaks this rule:

- A register with a reset (asynchronous, or synchronous from a reset) must
  not sample, through logic on its own clock, a register which an event can
  clear asynchronously while the sampler is out of reset.
- An event is a top-level input, or a register on another clock, whose value
  reaches an asynchronous input through logic and through other registers'
  asynchronous inputs. A register on the sampling clock is not an event,
  because its path is timed.
- The assertion of a reset input is not an event for samplers on the clock
  that the specification (Resets) asserts it on: ``rst_core_n``,
  ``rst_mem_n`` and ``rst_host_n`` on their own clocks, and ``rst_link_n`` on
  ``clk_link_word``, which the gearing start holds low while it is asserted.
  Its path is timed too. Its release still counts, and so does its assertion
  under a sampler on another clock.
- Three-valued evaluation decides which registers an event clears for certain
  (the sampler side) and which it may clear (the sampled side), so a reset
  that an event releases never counts as taken.
- The sampled register is evaluated with the event asserted, every other
  input unknown, and the sampler out of reset. That holds each event that
  alone clears the sampler or keeps it in reset at its other value, and the
  sampler's asynchronous input at its inactive level. A joint reset that also
  needs the sampler's own reset, such as the crossing FIFO's pointer reset
  under the logic of either port, is therefore not reported. One that needs
  a second foreign reset, or the sampler's reset only through logic that can
  be inactive, is.
- An event that can only move an asynchronous input toward its inactive
  level does not clear, because the unknown inputs next to it stay put.
- The board reset asserts every reset input at once, so ``rst_mem_board_n``
  and ``rst_link_board_n`` are never asserted without each of the other five.
  A sampler that takes a domain reset also takes the board reset, so both are
  held inactive while it runs, and the joint resets of the crossings are
  asserted with it.

Registers without any reset are taken as data whose value after a reset is
not relied on, and the stored words of memories are never cleared. Sampling
on another clock is a clock crossing and is left to the synchronizers of the
crossing list. A register on another clock whose output reaches an
asynchronous clear counts as an event at any value, even where the design only
changes it together with a reset that also clears the sampler.

Each report line names the sampling register, its clock, the register it
samples and the events that can clear that register while the sampler runs.

A line that is safe for a reason the check cannot see is waived in
``tests/cases/reset_waivers.csv``. Each entry gives a pattern of the sampler's
name, a pattern of the sampled register's name, one event as the report
prints it, and the reason. A line is waived, and printed as ``WAIVED`` with its
entries, only when every one of its events is. The check fails on an entry that
matches no line, an entry without a reason and a line that does not parse.
The list holds one case at present: the readback FIFO's read side samples
``frame_fifo.word_valid`` through the packet framer's read enable, which a
core reset clears only together with a host reset.

``test-reset-check`` runs the check on
``tests/cases/reset_check/reset_cases.sv`` and requires exactly the lines of
``expected.txt``. With ``waivers.csv`` every line must be waived and the check
must pass, printing the lines of ``expected_waived.txt``. It must fail on a
missing, a cut and an unknown netlist, without ``--asserted-on`` (a sampler on
the input's own clock is then reported), on a clock that clocks no register,
on a line that is only partly waived, and on a stale entry, an entry without a
reason, an unparsed line and a missing list.

Top-level cases
---------------

Each case is one scenario of ``sim/top/stimulus.py`` on the short sizes (8
lines, 24 depths, 2 sources, records of 512 samples) unless the table says
otherwise. It starts with a clean
frame and ends with a read of every counter against the model's count.
``test-top-cases`` runs them side by side. The expected frame packets come
from the model's frame sequencer, with two additions in the stimulus: a record
cut by a loss after its header (frame boundaries and counter gap only), and a
fresh sequencer after a core reset, because every register and the open frame
return to reset.

============================  ==========================================================
Scenario                      Cases
============================  ==========================================================
``link_reset``                link restart while the second record of a frame lands,
                              register access at the release, refusal until the next
                              sequence start, then a restart between frames
``core_reset``                core reset during beamforming with commands waiting in
                              the bridge, which must read reset values; core reset with
                              a held frame packet, which is padded (F1)
``memory_reset``              memory reset during a ring capture with records flowing,
                              readback of the kept words, a new capture, memory reset
                              during a readback
``host_reset``                host reset in the middle of a held push, the frame sent
                              again whole, the next frame carrying the drop (H5)
``slips_low``,                slips of 1 to 8, 9 to 15 and 16 to 23 bits while a record
``slips_middle``,             lands, two illegal periods each, and a slip of 12 bits
``slips_high``                between records, read as a false header
``slip_in_record``            slips of 12 bits while a record lands, placed after 0, 13,
                              18 and 23 bits of a period, on samples that read 12 bits
                              late as a sequence start of the right length, two illegal
                              periods each
``clock_stop``                0.5 µs stop keeping the framing, 0.5 µs stop coming back
                              5 bits late, 1.5 µs stops while a record lands and while
                              the beamformer owns the SRAM
``waiting_header``            a header waiting for the SRAM when the link restarts or
                              the clock stops (F2)
``fifo_depth``                a header that waits 11 to 12 µs for the SRAM, with the
                              link-to-core FIFO filled behind it, and is admitted (F3)
``taken_report``              core reset while the last two words of frame 0 wait in
                              the slice with the bridge full, then a new frame 0 written
                              whole into the core-to-host FIFO before the bridge takes
                              words again (H6, steps 1 to 3)
``handoff``                   H1, R1, R2, P1 and P4 with a held host, H4
``long_emission``             H2, H3, P3 and P5 on 48 lines by 48 depths, where an
                              emission (96 µs) outlasts the landing of a record
``refused_behind_waiting``    one source per frame: a sequence start waits for the SRAM
                              past its limit while the frame ahead waits for its record,
                              and is refused, its frame dropped at once
``loss_behind_waiting``       a loss refuses a sequence start that waits for the SRAM
                              while the last record of the frame ahead is beamformed
``back_to_back``              twelve records of 40 samples 2.1 µs apart while an
                              emission takes about 20 µs, headers refused after 12.4 µs
``crc_loss``                  four sources per frame: the second of two failing records
                              declares the loss, after a landed and after a refused
                              record
``double_close``              one refused header closes the open frame and its own
                              frame in one clock, with and without a held push
``gearing``                   1.5 µs stops of the forwarded clock in each state of the
                              link, each followed by a gearing start and the next
                              sequence start, with no register write
``crc_loss_last``             three sources per frame and no clean frame first: a
                              frame's last record declares the loss by a second CRC
                              failure in a row, then by a cut at a header pattern
                              after a CRC failure. Its frame must carry the CRC and
                              link-loss flags, and the next frame, opened by a refused
                              record, no link-loss flag
``error_light``               one refused record, the last of its frame: LED 7 dark
                              before it and lit after it, then dark again 2^23 core
                              clocks (167.77 ms) after it lit, to within half a clock;
                              run by ``top-error-light`` outside CI (Full-size runs)
``skew_spread_N``             every pair 0.94 ns (0.45 bit) early or late at random, the
                              frame pair too, one fixed draw for each N from 1 to 5
``skew_one_late``             data pair 5 alone 1.0 ns late
``skew_one_early``            data pair 2 alone 0.9 ns early
``skew_within``               every pair within 0.52 ns (0.25 bit) of the middle at
                              random
``skew_edge_late``            every pair 0.70 ns late
``skew_edge_both``            pairs alternating 0.70 ns late and early, the frame pair
                              late
============================  ==========================================================

Every register access that follows a reset is sent at the clock edge on which
the reset ends or, for the core, is already waiting in the bridge. The access
cannot be placed closer from the ports. ``top-cases-planted`` flips one
expected pixel word in the last packet of each scenario and requires the
testbench to report that word.

In every scenario the testbench checks that a push ends only after the bridge
has taken the last word of a frame packet begun after the push started. In
``taken_report`` the old frame 0 and the new one carry the same number, so a
taken report of the old packet that reached the core would end the new push
early. A copy of the host bridge that reports a packet across a core reset
failed this check in a single run outside CI.

The wait in ``fifo_depth`` is set by the start of the second record, from the
emission time of the short sizes (16.2 µs). The testbench checks on every run
that the header is still waiting 11 µs after it reached the FIFO head and that
the SRAM is released within 12 µs, so a change of emission time fails the
case instead of moving it into the band from 12 to 12.8 µs, where either
outcome is allowed.

In the skew scenarios the transmitter model moves the transitions of each
pair from the middle between forwarded-clock edges by the pair's own skew,
positive when late. The skew holds from time zero, so the link trains under
it. Three frames follow, and after each the testbench reads ``CRC_ERRORS``,
``REFUSED`` and ``EMISSIONS`` before it waits for the frame packet. Every
record must be admitted and beamformed. ``test-top-skew`` runs the three
scenarios within the 0.72 ns that the fixed sampling point serves (Interface,
Link), and ``test-top-skew-beyond`` the seven with a pair beyond it, whose
skews of up to a bit no receiver-only design can serve. The second fails and
is listed in the README's known issues. Both run three scenarios at a time. The model delays each line by less than a bit, since Verilator
loses events of a transport delay longer than the time between changes, and
a pair that leads the clock is made by delaying the clock and every other
pair.

The scenario ``slip_in_record_early`` places the same slip after 6 bits of a
period. That period reads as 24 ones and the next as a header where a sample
is due, so the loss must follow the second of them with two illegal periods.
The link testbench has the same slip as ``slip_early_in_record``, with 64-sample
records.

Clock return
------------

After a detected stop of the forwarded clock the clock block starts the
gearing within 0.3 µs of the clock's return, which the slice shows by the rise
of ``link_clock_running``, and holds the link word domain in reset until the
start ends. From the detected stop until that start has ended the link must
not train, show up or admit a record, for any delay of the clock block within
the bound. After the start it trains once and counts no further loss.

``test-link-return`` runs the link testbench with ``+clock_return``. A model of
the clock block begins the gearing start at the end of the allowed time, 0.3 µs
after the bridge's ``clock_running`` rises, and then takes the clock block's
steps of 40 ns:

- step 1: edge clock stopped and divider reset,
- step 2: link reset asserted,
- step 8: divider released,
- step 16: edge clock released and the link reset released on the word clock.

The testbench stops the clock for 2 µs at eight points 0 to 490 ns after a
loss by two illegal idle periods. Without a stop the link comes up again 620
to 660 ns after the loss. Eight more stops hit an idle, trained link, begun 0
to 7 word clocks into an idle period so that they meet the clock toggle at
each of its phases. After every return the testbench checks the loss and stop
counts, that ``link_up`` stays low and no header is admitted from the detected
stop until the start's link reset is released, and that the sequence start
sent as soon as ``link_up`` rises is admitted and lands with every sample. The
model runs in every link testbench run, so the other clock stop cases also get
a gearing start after each return.

Two further cases meet a return with a reset of their own. Each ends with the
checks above and counts one loss and one stop.

- A core reset alone is asserted 20, 100, 200 or 280 ns after
  ``clock_running`` rises on an idle link stopped for 2 µs, ahead of the
  gearing start. It is asserted just after a core clock edge and the bridge
  sees it for 640 ns, as from the FPGA clock block. The reset clears the
  bridge's hold, and the model still runs the start of that return. The
  testbench also requires that ``link_up`` rises once after the reset. We
  begin at 20 ns because the FPGA clock block takes no return whose rise falls
  on the core clock edge that asserts the reset, so that return gets no start.
- A link restart, which is the clock block's gearing start with its link
  reset, meets a 2 µs stop of the forwarded clock 20, 280 or 580 ns after its
  step 1. The restart releases the link reset while the clock is stopped, so
  the reset synchronizer still holds it at the return. The testbench requires
  that the first word clocks release it within 300 ns of the return, before
  the return's own start.

With the 640 ns length the bridge is still in reset when the start asserts
the link reset, 0.4 µs after the rise at the latest, so the first case does
not depend on how fast the receiver trains. Note that the second case does not
show whether the bridge ignores the early release. A bridge that took it as
the end of the start would clear the hold about 0.4 µs before the start's link
reset, but the receiver needs about 0.57 µs to train once the hold is clear,
so the link would still come up only once.

``test-top-return`` runs the scenario ``stop_in_retraining`` on the short
sizes. Eight times, two illegal idle periods after a frame declare a loss and
the forwarded clock stops for 2 µs, 0 to 490 ns after LED 1 goes dark. Without
a stop LED 1 lights again 640 to 660 ns after it went dark. The next frame is
sent as soon as LED 1 lights. The testbench then requires

- a gearing start after the return, with LED 1 dark from the return until the
  start's link reset is released,
- ``LINK_STATUS`` at 0x3 2 µs later (clock running, trained, no wait for a
  sequence start),
- ``LINK_LOSSES`` and ``CLOCK_STOPS`` as the model counts them, one loss and
  one stop per point,
- every word of every frame packet as the model gives it.

``top-cases-planted`` also plants a word in the last packet of
``stop_in_retraining``.

Planned
-------

These cases follow from the design review and the hand-off models and have no
testbench yet.

- Top level: the variant of H5 and the host-domain reset of H6 (step 4),
  which need a reset placed on a given clock.
- The smoke test on the synthesized netlist (``make netlist-smoke``) runs but
  fails until the project has a simulation model of the DP16KD block RAM.
- Top level: a memory reset alone while an emission is beamformed, which the
  receive walkers on the memory clock must ride through. The
  ``memory_reset`` case resets the memory domain while a record lands, before
  its emission is beamformed.

Release checks
--------------

``make coverage`` measures the line coverage of the RTL by the CI testbenches
against the 90 % goal, and ``make fourstate`` runs the FPGA top level in
Icarus through reset, idle and a register access, failing on any unknown
control output. The four-state run is also in CI.
