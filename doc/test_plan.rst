Test plan
=========

Every expected value comes from the bit-exact model (``model/``). Unit
testbenches check one block against the model or against hand-derived cases,
the beamformer testbench checks the whole datapath, and the top-level
testbench drives the FPGA design at its board ports. The hand-off protocol and
the built clock crossings are also model-checked in Murphi. Each check has been
seen to fail on a planted fault, and CI runs a drawn table of planted faults
(``tests/cases/mutations.csv``) against the checks that must catch them.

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
``test-infra``           crossing FIFOs, handshakes and synchronizers with
                         each domain reset alone in mid-traffic
``test-host``            host bridge and control registers with the USB
                         bridge model, host, core and memory resets
``test-gather``          gather and channel SRAM against the cycle model
``test-lane``,           lanes bit-exact at every rounding edge;
``test-acc``             accumulator push, drops, host resets, repeat
                         assertion
``test-delay``           delay generator against the model, slot rule,
                         random quadratics
``test-sched``           scheduler transmit stream and commit rules
``test-emission``        emission controller against the frame rules and the
                         hand-off cases
``test-beamformer``      the datapath bit-exact on short frames, with stalls,
                         gated lanes and short records
``test-trace``           trace capture and SDRAM controller with the SDRAM
                         model, resets in mid-capture
``test-top``             the FPGA design at its ports: registers, records,
                         frames, drops, commits, link restart
``test-top-cases``       the FPGA design at its ports: each domain reset
                         alone, slips, clock stops and hand-off cases (see
                         Top-level cases)
``pinplan-check``,       pin plan against the device database, timing report
``test-check-timing``    parser on good and bad reports
``pack-check``           whole-design synthesis and packing
``*-planted``,           planted faults in copies of the RTL, and the drawn
``test-planted``         fault table
=======================  ===================================================

Full-size runs
--------------

``make full`` runs the model's full delay sweep and image check, the rate
model over the committed sequence, the delay generator sweep against the
model, the gather over every emission, the full-length link, the beamformer
frame of the committed sequence with clocks per emission, the full top-level
frame, eight full-size frames to a host draining 20 MB/s with a 20 ms host
stall (``top-host-rate``), the planted words of the top-level cases
(``top-cases-planted``), the trace capture of the whole SDRAM, the
out-of-context timing of the units and the Murphi models. Their figures are
recorded in ``runs/``.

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

==================  ==========================================================
Scenario            Cases
==================  ==========================================================
``link_reset``      link restart while the second record of a frame lands,
                    register access at the release, refusal until the next
                    sequence start, then a restart between frames
``core_reset``      core reset during beamforming with commands waiting in
                    the bridge, which must read reset values; core reset with
                    a held frame packet, which is padded (F1)
``memory_reset``    memory reset during a ring capture with records flowing,
                    readback of the kept words, a new capture, memory reset
                    during a readback
``host_reset``      host reset in the middle of a held push, the frame sent
                    again whole, the next frame carrying the drop (H5)
``slips_low``,      slips of 1 to 8, 9 to 15 and 16 to 23 bits while a record
``slips_middle``,   lands, two illegal periods each, and a slip of 12 bits
``slips_high``      between records, read as a false header
``clock_stop``      0.5 µs stop keeping the framing, 0.5 µs stop coming back
                    5 bits late, 1.5 µs stops while a record lands and while
                    the beamformer owns the SRAM
``waiting_header``  a header waiting for the SRAM when the link restarts or
                    the clock stops (F2)
``handoff``         H1, R1, R2, P1 and P4 with a held host, H4
``long_emission``   H2, H3, P3 and P5 on 48 lines by 48 depths, where an
                    emission (96 µs) outlasts the landing of a record
==================  ==========================================================

Every register access that follows a reset is sent at the clock edge on which
the reset ends or, for the core, is already waiting in the bridge. The access
cannot be placed closer from the ports. ``top-cases-planted`` flips one
expected pixel word in the last packet of each scenario and requires the
testbench to report that word.

Planned
-------

These cases follow from the design review and the hand-off models and have no
testbench yet.

- Top level: the hand-off cases H5 (variant), H6 and F3, which need a reset or
  a release placed on a given clock.
- Top level: a slip of 12 bits inside a record, whose false header is made of
  sample data.
- The smoke test on the synthesized netlist (``make netlist-smoke``) runs but
  fails until the project has a simulation model of the DP16KD block RAM.

Release checks
--------------

``make coverage`` measures the line coverage of the RTL by the CI testbenches
against the 90 % goal, and ``make fourstate`` runs the FPGA top level in
Icarus through reset, idle and a register access, failing on any unknown
control output. The four-state run is also in CI.
