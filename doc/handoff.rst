Emission hand-off
=================

An emission passes from the link through the channel SRAM to the beamformer
and the plane accumulator, and a closed frame passes from the accumulator to
the host. One core-domain controller, ``emission_ctrl``, decides who owns the
SRAM, where frames begin and end, which accumulator buffer is written and which
is pushed, and when a committed preset becomes active. The speed bridge, the
beamformer and the push reader report to it with one-clock pulses.

We checked this protocol in Murphi (rumur) before writing the controller. The
rules below are the ones the models check and the RTL implements. Where they
differ from the specification as first written, the reason is given under
`Decisions`_.

Protocol
--------

SRAM ownership
~~~~~~~~~~~~~~

- The SRAM has one owner, the speed bridge or the beamformer. After reset the
  bridge owns it.
- A record that lands with a good CRC passes the SRAM to the beamformer. The
  controller starts the beamformer in the same clock.
- The beamformer returns the SRAM when the accumulator has written the last
  pixel of the emission (``beamform_done``), not when the last quad leaves the
  gather units.
- A link loss never moves the SRAM. A record that is still landing is
  abandoned and the bridge keeps the SRAM. A record that is being beamformed
  finishes, and the SRAM returns at its done.
- A header that arrives while the beamformer owns the SRAM waits in the link
  FIFO. It is admitted if the SRAM returns in time, and refused otherwise.
- After a loss the bridge admits again from the first sequence start it sees,
  even when that one is refused, so the rest of its frame can still land.

Frame boundaries
~~~~~~~~~~~~~~~~

Every header that the link receiver sees is taken in record order, whether it
is admitted or refused, and whatever the CRC of its record turns out to be.

- It opens a new frame when no frame is open, when it carries the sequence
  start, or when ``(counter - F0) mod 2^24 >= N_src``.
- A new frame gets ``F0 = counter`` with a sequence start, and
  ``F0 = counter - index`` without one, in which case its missing-start flag
  is set.
- A counter that is not the previous counter plus one sets the counter-gap
  flag of the frame that the record joins.

The close of a frame is requested when a header opens the next frame, when a
link loss is declared, or when its record with ``counter - F0 = N_src - 1`` has
been beamformed, refused or has failed its CRC. A loss while no frame is open
sets the loss flag of the next frame opened. A loss that an admitted record
declares by its own CRC failure is the exception. The record's landing flags
its frame with both the CRC and the loss flag, also when the record is the
frame's last and closes it, and the loss that follows flags no later frame.

Close and delivery
~~~~~~~~~~~~~~~~~~

At the close request the frame takes its number, its status words and the
flags carried from frames dropped before it. The close takes effect once the
beamformer has retired every admitted record of the frame. At most one frame
waits in this way, because the SRAM is held by its last record. A frame whose
close is requested while another is still waiting has no record in flight, and
the frame ahead of it has not even been pushed, so it is dropped at once.

When the close takes effect:

- If the push of the previous frame has not finished, the frame is dropped.
  The drop counter increments, its flags (including those it carried) go to
  the next frame delivered, and the next frame reuses its buffer.
- Otherwise the frame is pushed, status first. If its mask is not empty the
  buffers swap. If its mask is empty, the push reader sends zero pixels and
  reads no buffer, and the buffers do not swap.
- In both cases the first-write flag is armed. The next beamform start carries
  it to the accumulator and clears it.

The buffer select and the first-write flag are loaded at the beamform start
and read by every accumulator stage. This is safe because an emission starts
only after the previous one has retired, which the return of the SRAM at the
last write guarantees.

Push and host acknowledge
~~~~~~~~~~~~~~~~~~~~~~~~~

A push has finished when the push reader sees, through the synchronized read
pointer of the core-to-host FIFO, that the host domain has taken the frame's
last word. Only then is the pushed buffer free. After a host-domain reset the
FIFO is flushed, and a push that has not finished restarts at its status word.
A frame is therefore sent twice if the host took its last word just before the
reset, but it is never sent in part, never from a reused buffer, and frame
numbers never decrease.

Register commit
~~~~~~~~~~~~~~~

A commit is taken at the first sequence-start header seen after it, admitted
or refused. The configuration number increments there, and every frame opened
from then on carries it. The active set changes only while the beamformer is
idle, so a switch that falls inside an emission waits for its done. The
record-length test of the header that takes the commit must use the committed
value, which the bridge reads from the locked shadow set.

The bridge judges a header against the pending bit of the clock in which it
admits or refuses it, and reports that bit with the header. The scheduler
activates a clock later on the pending bit of the bridge's clock, so a commit
or a cancel in any clock is seen alike by the bridge, the controller and the
scheduler. A header that waits for the SRAM is judged when it is admitted, so
its length is tested again then.

FIFO flush
~~~~~~~~~~

Every clock-crossing FIFO (link to core, core to memory, core to host, memory
to host) uses the same handshake. For the memory-to-host FIFO the memory side
takes the part of the core side.

- A reset of either domain, or a flush requested by the core side (link loss),
  closes that side's port and starts a flush. Neither moves a pointer.
- The core side raises the flush request. The far side closes its port on its
  own clock, clears its pointers and acknowledges. The core side then clears
  its pointers and drops the request.
- Each side opens its port again once it sees the other side's signal fall.

A side that goes on transferring while the other side's pointer returns to
zero reads a stale word (cases F1 and F2 of ``tests/cases/handoff_cases.md``).
The pointers are therefore cleared only while both ports are closed, and never
by the reset of one domain alone.

Controller ports
----------------

``emission_ctrl`` takes the events of one clock in a fixed order (push done,
beamformer done, then the bridge event), which is one of the orders the model
checks. All outputs are registered.

=====================  =====  =====  ==================================================
Port                   Dir    Bits   Meaning
=====================  =====  =====  ==================================================
``clk``, ``rst_n``     in     1      core clock, core reset (asynchronous, active low)
``sources_per_frame``  in     5      active ``N_src``, 1 to 16
``lines_per_plane``    in     6      active lines, kept by a frame when it opens
``depths_per_line``    in     9      active depths, kept by a frame when it opens
``commit_pending``     in     1      with ``header_valid``, a commit was pending when
                                     the bridge judged the header
``committed_sources``  in     5      shadow ``N_src``, stable while a commit is pending
``committed_lines``    in     6      shadow lines, stable while a commit is pending
``committed_depths``   in     9      shadow depths, stable while a commit is pending
``header_valid``       in     1      bridge saw a header (pulse)
``header_counter``     in     24     emission counter of the header
``header_index``       in     4      virtual-source index
``header_start``       in     1      sequence-start flag
``header_admitted``    in     1      admitted (1) or refused (0)
``landed_valid``       in     1      admitted record landed (pulse)
``landed_crc_ok``      in     1      its CRC matched
``landed_loss``        in     1      its failure declared the loss
``link_loss``          in     1      loss declared (pulse)
``sram_bridge``        out    1      the bridge owns the SRAM
``beamform_start``     out    1      start an emission (pulse)
``beamform_first``     out    1      write instead of add
``beamform_index``     out    4      source index, for the status mask
``beamform_buffer``    out    1      accumulator buffer to write
``beamform_done``      in     1      last pixel written (pulse)
``push_start``         out    1      push a frame (pulse)
``push_zero``          out    1      empty mask, send zero pixels
``push_buffer``        out    1      buffer to read
``push_status``        out    4x32   status words 0 to 3
``push_done``          in     1      host took the last word (pulse)
``activate``           out    1      commit taken, shadow stays locked (pulse)
``switch_sets``        out    1      active set may take the shadow set (pulse)
``config_number``      out    8      number carried by newly opened frames
``closed_frames``      out    32     ``FRAMES`` register, saturating
``dropped_frames``     out    32     ``DROPPED`` register, saturating
=====================  =====  =====  ==================================================

A sequence-start header with ``commit_pending`` takes the commit. It is judged
with the committed sources per frame and opens a frame that keeps the committed
lines and depths for status word 3, because the active registers change only
in the next clock. Every other frame keeps the active sizes of the clock in
which it opens.

The bridge issues at most one of ``header_valid``, ``landed_valid`` and
``link_loss`` per clock. A ``landed_valid`` with ``landed_loss`` is followed by
``link_loss`` in the next clock, and the controller takes that loss as
already flagged. A ``landed_valid`` without a landing record and a
``beamform_done`` without a started emission are ignored. The model shows that
neither occurs.

Models
------

``make model`` runs the three models and the planted-bug mutants, and fails
if a property fails, a run takes more than five minutes, or rumur is missing.
It is not part of CI. The runs and their figures are in ``runs/murphi.md``.

Message model
~~~~~~~~~~~~~

``formal/murphi/handoff.m`` holds the transmitter, the speed bridge, the SRAM,
the beamformer, the frame tracker, the two accumulator buffers, the push reader
and the host domain, with two sources per frame. Any agent that receives a
message its state does not expect sets a fault, and an invariant asserts that
no fault is reachable. The transmitter misses up to two headers in a row
without a loss, and resumes at any counter and index after a loss, which covers
a restarted counter. A record that fails its CRC may declare the loss, which
then follows before any other link event, and the ghost status of the record's
frame expects the loss flag. A waiting header is admitted or refused in either
order with the SRAM's return.

==============================================  ===============================
Property                                        Kind
==============================================  ===============================
No unexpected message                           invariant
SRAM written only by its owner                  invariant
Buffer never accumulated and pushed at once     invariant
Active set stable while beamforming             invariant
Pixels of a delivered frame are exactly the     assertion at every delivery
emissions of its mask, each once, one window,
one configuration
Status flags equal the link events of the       assertion at every delivery
frame and of the frames dropped before it
Frame numbers and drop count consecutive        assertion at every delivery
Close requested at the outcome of the frame's   assertion at every record
last record                                     outcome
Host never takes pixels of a reused buffer      assertion at every host word
Host sees a frame twice only after a reset      assertion at every status word
Push finishes only after the host took the      assertion at every push done
last word
Idle reached after an admitted sequence start   liveness
==============================================  ===============================

The liveness property covers both deadlock questions. Every state can reach
idle, and a state after a refusal or a loss reaches it only through a newly
admitted sequence start.

Counters, frame windows, frame numbers, configurations and buffer names are
compared only with each other, so every rule ends by rotating them to a fixed
origin. The moduli are the smallest that the rules cannot alias: a counter
modulus of 4 with at most two missed headers in a row and a close at every
loss, two frame windows, and frame numbers modulo 2. Core-domain events are
pulses taken in the clock they are sent, so the model delivers them at once.
The host-domain crossing keeps its delay, and the order of "push finished" and
"host reset" covers both outcomes of the pointer synchronizer.

The liveness pass takes most of the run time. We therefore check every
invariant with commits and the liveness property without them. No rule guard
and no term of the property reads the commit or configuration state, so the
liveness result holds for the full model.

Left out of the message model:

- the missing-start and counter-gap flags (the RTL computes them, the model
  does not check them), and a header whose own fields are corrupted, which the
  record's CRC catches only after the header has been counted
- a sources-per-frame value other than two, and a change of it at a commit
- saturation of the drop counter
- a core-domain reset, which clears the whole controller
- the 12.8 µs FIFO wait, which is a free choice between admission and refusal
- the FIFO flush itself, which is only the rewind of the push here

Pipeline model
~~~~~~~~~~~~~~

``formal/murphi/accumulator.m`` steps one lane bank of the accumulator clock
by clock: the lane pixel enters the read stage, the read data and sum stage,
then the write stage, with the buffer select and first-write flag loaded at the
beamform start. A frame has up to two records, a close request may arrive at
any clock, and the push reader reads the other buffer one word per clock while
the host allows it. The RMW has no stall and no bypass. The four pixel
addresses follow the quad order (A and B line groups interleaved at each
depth), and a stale read is caught by carrying the read data through the
pipeline.

Checked: no address repeats within the pipeline depth, the buffer never
changes between the read and the write of a pixel, no pixel is written into
the buffer being pushed, every pushed pixel holds exactly the frame's
emissions (which shows that first-write applies to exactly the first emission
of each frame in each buffer), and every state returns to idle.

Left out: the other three lanes, which run in lockstep with this one; more
than four pixels per emission (the smallest real emission has four quads per
lane bank); gather stalls other than idle clocks at the lane input; status and
pixel words of the push other than one per address.

Flush handshake model
~~~~~~~~~~~~~~~~~~~~~

``formal/murphi/fifo_flush.m`` holds one FIFO of depth two with two-flop
pointer and acknowledge synchronizers, and resets of either domain asserted at
any time and released on their own clocks. It runs twice, with the core side
reading (link to core) and writing (core to host). It checks that no word is
written over an unread one, that no stale word is read, that words arrive in
order, and that words flow again after any resets. A synchronizer copies a
whole gray-coded pointer in one step, so metastability is not modelled.

Decisions
---------

The models forced these choices where the specification was silent or
wrong:

1. A sequence start always opens a frame, and a declared loss closes the
   open frame. The first-written rule kept a frame open across a loss and
   opened a frame at a sequence start only if its counter differed from
   ``F0``. A transmitter that restarts its counter at ``F0`` after a loss then
   joins the old frame (case H1). Either change alone passes the invariants
   (liveness was not run on them). We keep both, because the loss close also
   delivers the partial frame at once, and the simpler start rule holds even
   for a counter that restarts without a declared loss.
2. The SRAM returns at the last accumulator write. Returning it when the last
   quad leaves the gather units lets the next frame's record start while the
   closing frame's pixels are still in the pipeline. It then adds into the
   closing frame's buffer without first-write (case H4). The cost is the
   pipeline drain, well under 1 µs of the 12.8 µs FIFO margin.
3. A loss does not release the SRAM (case H2).
4. The active set changes only while the beamformer is idle (case H3).
5. A frame closed while another waits for its record is dropped at once, so
   one waiting frame is enough.
6. An empty frame is pushed with zero pixels without reading or swapping a
   buffer.
7. A push finishes on the synchronized read pointer of the core-to-host FIFO,
   not on a separate acknowledge that a host reset could fake (case H5). A
   frame may be sent twice after a host reset, never in part.
8. A reset of one domain never lets the other side act on a FIFO pointer that
   has returned to zero (cases F1, F2). The flush handshake model holds both
   sides at once. The RTL clears the pointers only in the flush handshake,
   while both ports are closed.
9. After a loss, a refused sequence start counts as seen, so the rest of its
   frame can be admitted (case H2).
10. The host bridge reports a frame taken only while its FIFO port is open,
    and a core reset drops a report in flight (case H6).

Counterexamples
---------------

======  ================================================  ===================================
Case    What the model showed                             Mutant run
======  ================================================  ===================================
H1      A counter restart after a loss joins the old      ``boundary_as_first_written``
        frame, whose status names one preset over
        pixels of another
H2      A loss releases the SRAM while the beamformer     ``loss_releases_sram``
        reads it, and the bridge lands into it
H3      A commit taken by a refused sequence start        ``activation_while_beamforming``
        switches the active set inside an emission
H4      With the SRAM returned at gather end, the next    ``sram_returned_at_gather_end``,
        frame starts into the closing frame's buffer,     ``sram_returned_at_gather_end_deeper``
        and two frames wait to close
H5      An acknowledge faked by a host reset frees the    ``host_reset_fakes_push_done``
        buffer of a frame the host never received
H6      The report of a frame 0 taken before a core       ``report_after_port_closed``
        reset finishes the push of the new frame 0
        before the host has read it
F1      Core reset alone: the host side reads a word      ``far_side_not_held_at_core_reset``
        from before the reset
F2      Link reset alone: the core reads a word from      ``core_side_not_held_at_far_reset``
        before the reset
======  ================================================  ===================================

Each case is written for the top-level testbench in
``tests/cases/handoff_cases.md``, together with the cases of the other planted
bugs.

Models of the built crossings
-----------------------------

The flush handshake model above checks the scheme first planned for decision
8, in which a reset of either domain holds both sides at once. The RTL builds
a leader-led flush instead, and a push finishes on a frame-numbered taken
report from the host bridge rather than on the synchronized read pointer. We
therefore model the FIFO and the request and acknowledge handshake as built,
signal by signal, in ``formal/murphi/cdc_fifo.m`` and
``formal/murphi/cdc_handshake.m``, and the push with its taken report in
``formal/murphi/frame_taken.m``. ``make model`` runs them before the hand-off
models, and ``runs/murphi-crossings.md`` records the runs.

FIFO model
~~~~~~~~~~

``cdc_fifo.m`` follows ``cdc_fifo.sv`` flop by flop at a depth of four. It
holds the leader's flush state, request, port flag and pending flag with the
synchronizers of the acknowledge and of both pending flags, the follower's
request synchronizer, hold, acknowledge, pending flag and port flag, the joint
reset synchronizer of each side, both pointers in binary and gray with their
two-flop synchronizers, and the first-word-through read register. One rule is
one clock edge of one side, so the two clocks interleave freely, and either
reset is asserted or released between any two edges. Each clock keeps running
in reset. The leader also takes a ``flush`` at any clock. Both settings of
``READ_LEADS`` are run.

The synchronizers are modelled as follows.

- A one-bit synchronizer whose input changed since its last sample may catch
  the old or the new value, independently of every other synchronizer. An
  input that changes while its synchronizer is in reset has settled by the
  first sample.
- A gray pointer moves one bit per word, so its sample is the old or the new
  pointer.
- The first sample after a pointer is cleared may mix any bits from before and
  after the clear. Stages that are cleared at that edge take no sample.
- A reset synchronizer may release one clock late after its input rises.

Every word carries a tag of its place in the write order, and a slot that has
been read or discarded is marked stale.

Two choices of the RTL come from runs of this model.

- The flush handshake is reset only while both sides are in reset. With the
  leader's handshake in the leader's own reset, a leader reset in LOWER raised
  a request that the leader dropped again a clock later, on the acknowledge of
  the previous request. The follower, which had already opened its port,
  caught the short request late and cleared its pointers under a word it had
  accepted, or while the leader's port was open again. The mutant
  ``leader_reset_restarts_handshake`` puts that reset back.
- A reset of either side alone leaves its pointers and only closes its port.
  A leader whose own reset cleared its write pointer would let the follower
  fetch stale words before the request reached it (mutant
  ``leader_reset_clears_pointers``).

==================================================  =========================
Property                                            Kind
==================================================  =========================
No word written over an unread one                  assertion at every write
No stale word read, and words read in order         assertion at every fetch
Words and the read register lost only under the     assertion at every clear
flush request
No word taken while its side is in reset            assertion at every
                                                    transfer
No pointer cleared while its port is open           assertion at every clear
Ports closed in reset and while the follower's      invariant
pointers are held
After a follower reset, its port opens again only   assertion
after its pointers were held
Words flow again after resets stop                  liveness
==================================================  =========================

Handshake model
~~~~~~~~~~~~~~~

``cdc_handshake.m`` follows ``cdc_handshake.sv`` flop by flop. It holds the
request and the acknowledge with their synchronizers, and for each side the
pending flag, its synchronizer into the joint reset, the notice state and
notice, the other side's answer with the synchronizers that carry notice and
answer, and the joint reset synchronizer. The source also keeps its
synchronizer of the destination's pending flag. The source offers a word at
any clock and the destination takes one at any clock. Clocks, resets and
synchronizers are modelled as in the FIFO model, and every synchronizer may
take a change a clock late. Both settings of ``DROP_AT_DESTINATION_RESET`` are
run.

==================================================  =========================
Property                                            Kind
==================================================  =========================
A word is taken only from a sample of the request   assertion at every take
that is up, or of the last one
A request ends only on an acknowledge of its own,   assertion at every end
after the destination took it
No request is taken twice                           assertion at every take
A request abandoned by a source reset is taken      assertion at every take
only while that reset is unanswered
With ``DROP_AT_DESTINATION_RESET``, no request      assertion at every take
that was up at a destination reset, or was raised
before the source answered it, is taken
No word is taken once the destination has been in   assertion at every take
reset for three source clocks
Neither side transfers in its own reset             invariant
The source takes words again after resets stop      liveness
==================================================  =========================

Four choices of the RTL come from runs of this model.

- The notice exchange of each side is reset only while both sides are in
  reset. With the source's exchange in the source's own reset, a second
  source reset cut a notice short, and the destination answered it while its
  request synchronizer still held the request that this reset abandoned, and
  then took that request (mutant ``source_exchange_in_own_reset``). The
  destination's answer in its own reset failed the same way
  (``destination_answer_in_own_reset``).
- A notice rises only once the answer to the one before has fallen
  (``notice_raised_over_answer``, ``notice_lowered_without_wait``).
- The destination's request synchronizer and acknowledge are in the joint
  reset too. In the destination's own reset they let a request that was taken
  just before a destination reset be taken again after it
  (``acknowledge_in_own_reset``).
- The destination answers only while its request sample is low
  (``destination_answers_under_request``).

Taken report model
~~~~~~~~~~~~~~~~~~

``frame_taken.m`` holds the push of ``plane_acc`` (hold, send, wait, restart
while the FIFO port is closed, and finish on a report whose number equals
status word 0), the frame numbering of ``emission_ctrl``, the core-to-host FIFO
with the flush control of ``cdc_fifo`` and its pointers reduced to a queue of
three words, the frame path of ``host_bridge`` with its two-word transmit
queue, and the taken handshake at its ports as ``cdc_handshake.m`` checks it.
A frame closes at any core clock and is dropped while a push runs. The USB
bridge takes a queued word at any host clock. A packet has two status words
and one pixel word, so a whole frame fits in the FIFO.

==================================================  =========================
Property                                            Kind
==================================================  =========================
A push returns to idle only after the USB bridge    assertion at every finish
took the last word of a packet that held exactly
this push's words, in order
Every push finishes when the host keeps reading     liveness
after resets stop
==================================================  =========================

The taken handshake is reduced to its behaviour at the ports, because with
the flops of an earlier build of the handshake this model passed 40 million
states in 15 minutes without finishing.

- The core takes a report in its third or fourth clock after the host raised
  it, the depth of the request synchronizer with a late sample.
- A report abandoned by a host reset can still be taken in the next three core
  clocks, and the host takes no report until its reset is answered.
- A core reset drops the report that is up. The host sees the reset in one to
  three clocks, can raise a report before that, and drops it when it does. It
  takes no report until the core has seen the answer, and the core takes none
  until then.
- The host's request falls with the take, as if the acknowledge crossed at
  once, which lets the next report come sooner than in the RTL.

We run it with host resets at any time, and with host and core resets at any
time, both for this packet and for one of four status words and two pixel
words, which does not fit in the FIFO. The run with the longer packet checks
the assertions only, because its liveness check took the run past five
minutes.

The run with core resets and the short packet failed on the first build (case
H6). The host bridge waited for the USB bridge with the last word of frame 0
when the core was reset, closed a new frame 0 and wrote all of it into the
FIFO. The report of the old frame 0 then finished the new push before the host
had read any of it, and a host reset from there lost the frame without a drop
count. The fault needs a packet about as short as the FIFO, whose 512 words
the push can fill while the host bridge waits, so full-size frames were safe
and the short frames of the testbenches were not. The host bridge now leaves
its last-word and report states without reporting once its FIFO port closes,
and the taken handshake drops a report that a core reset finds up or that the
host raises before it has seen the reset. The mutant
``report_after_port_closed`` puts the old host bridge back and must fail, and
``core_reset_keeps_report`` and ``report_taken_before_core_reset_seen`` take
the drop away. In the RTL the host's FIFO port closes before the core reset
is answered, because the answer passes through two more synchronizers than
the flush request. The model lets the answer come at any core clock after the
reset, so the host can still report the old frame 0 after the answer. That
report reaches the core in its fourth clock at the latest, while the new push
still waits for the flush, and is ignored.

Left out of ``frame_taken.m``:

- metastability in the FIFO control of ``frame_taken.m``, where the
  synchronizers follow the interleaving only, and the release delay of the
  FIFO's joint reset, which ``frame_taken.m`` takes as immediate
  (``cdc_fifo.m`` covers the FIFO control with both)
- the flops of the taken handshake, which ``cdc_handshake.m`` covers
- the register-read and trace packets of the host bridge, which only delay the
  frame path, and the USB pin sequence, which is reduced to a free choice of
  when a word is taken
- the pixel count from status word 3, the buffer select and the accumulator,
  which the pipeline model covers
- frame numbers above three. Numbers are only compared with each other, so the
  model restarts them from zero once none is held in flight.
