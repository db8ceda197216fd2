Slice interface
===============

The prototype joins the slice to three devices: the acquisition board over the
channel link, a 32 MB SDRAM that holds the trace, and a USB FIFO bridge to the
host. The host reaches every register and receives every frame through the
packet protocol of the specification. Pin numbers and banks are fixed in the
pin plan (``doc/pin_plan.rst``).

Top-level ports
---------------

Link
~~~~

The link enters on the left side in bank 6 at 2.5 V, with 100 Ω termination in
the input cells.

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 18 42

   * - Port
     - Dir
     - Standard
     - Clock
     - Use
   * - ``link_clk_p``, ``link_clk_n``
     - in
     - LVDS
     - is ``clk_link_edge``
     - forwarded 240 MHz clock, on a PCLK pin of bank 6
   * - ``link_frame_p``, ``link_frame_n``
     - in
     - LVDS
     - both edges of ``clk_link_edge``
     - frame pair
   * - ``link_data_p[7:0]``, ``link_data_n[7:0]``
     - in
     - LVDS
     - both edges of ``clk_link_edge``
     - pair ``n`` carries channels ``2n`` and ``2n + 1``

Each pair sends the 24 bits of a period MSB first, one bit per clock edge. We
assume that the acquisition board centres the clock edges in the data eye at
the connector. The FPGA samples every pair at one fixed point, the clock edge,
because its input delays only offset the clock insertion delay and are never
trimmed. Each pair's transitions may therefore move from the middle between
clock edges by at most half a bit less the sampler's setup or hold time.

================================================  ==========================
Figure                                            Value
================================================  ==========================
Bit time at 480 Mb/s                              2.083 ns
Half a bit, from a clock edge to the next middle  1.042 ns
IDDRX2F setup and hold time, each                 0.32 ns, assumed
Skew of any pair against the clock                ±0.72 ns max (±0.35 bit)
================================================  ==========================

The skew limit covers the board, the transmitter and jitter together. A run
of the link testbench with one pair skewed, made outside CI, passes at
±0.72 ns and fails at ±0.73 ns (``runs/link-skew.md``). The setup and hold
time is the example that ECP5 and ECP5-5G High-Speed I/O Interface gives for a
centred x2 receive interface, not a data sheet figure. Pairs that differ by more would each need their own delay
trim, and a data pair can only be trimmed against transitions, which it does
not carry in idle periods (normal framing, zero data). The transmitter model
of the testbench follows these assumptions. The forwarded clock may stop and
restart at any time, and the stream may come back with any slip.

SDRAM
~~~~~

Every SDRAM port is LVCMOS33 on the right or bottom side.

.. list-table::
   :header-rows: 1
   :widths: 30 6 20 44

   * - Port
     - Dir
     - Clock
     - Use
   * - ``sdram_clk``
     - out
     - shifted copy of ``clk_mem``
     - SDRAM clock
   * - ``sdram_cke``
     - out
     - ``clk_mem``
     - high from the end of the power-up wait on
   * - ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``, ``sdram_we_n``
     - out
     - ``clk_mem``
     - command
   * - ``sdram_ba[1:0]``, ``sdram_a[11:0]``
     - out
     - ``clk_mem``
     - bank, row or column address (``sdram_a[10]`` selects auto precharge)
   * - ``sdram_dq[31:0]``
     - inout
     - ``clk_mem``
     - data
   * - ``sdram_dqm[3:0]``
     - out
     - ``clk_mem``
     - byte masks, high during the power-up wait and low afterwards

Commands, addresses, masks and write data leave on the rising edge of
``clk_mem``. The PLL shifts ``sdram_clk`` against ``clk_mem`` so that the SDRAM
samples them inside its setup and hold window, and the read data are sampled on
a rising edge of ``clk_mem`` after the CAS latency and the shift. The SDRAM
timing budget of the constraints sets the shift and the capture edge from the
assumed figures in the specification's SDRAM section. The SDRAM ports of
``slice_top`` expect one register stage each way between them and the pins, as
in the FPGA's I/O cells, and the controller's read latency counts both.

USB FIFO bridge
~~~~~~~~~~~~~~~

The bridge is a 32-bit FIFO bridge in 245-synchronous mode, in the style of the
FT601. Every port is LVCMOS33 on the right or bottom side.

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``usb_clk``
     - in
     - is ``clk_host``
     - 100 MHz bridge clock, on a PCLK pin
   * - ``usb_data[31:0]``
     - inout
     - ``clk_host``
     - command words in, packet words out
   * - ``usb_be[3:0]``
     - inout
     - ``clk_host``
     - byte enables, 1111 on every word the slice sends
   * - ``usb_txe_n``
     - in
     - ``clk_host``
     - low while the bridge can take a word
   * - ``usb_rxf_n``
     - in
     - ``clk_host``
     - low while the bridge holds a word for the slice
   * - ``usb_wr_n``
     - out
     - ``clk_host``
     - write strobe
   * - ``usb_rd_n``
     - out
     - ``clk_host``
     - read strobe
   * - ``usb_oe_n``
     - out
     - ``clk_host``
     - low while the bridge drives the bus
   * - ``usb_reset_n``
     - out
     - none
     - low during the board reset
   * - ``usb_wakeup_n``
     - out
     - none
     - held high, remote wakeup is not used
   * - ``usb_gpio[1:0]``
     - inout
     - none
     - driven low, which a typical such bridge reads as its 245-synchronous
       mode when it leaves reset

All bridge signals are driven and sampled on the rising edge of ``usb_clk``.

- Write. The slice drives ``usb_data``, ``usb_be`` and a low ``usb_wr_n``. The
  bridge takes a word at every rising edge at which ``usb_wr_n`` and
  ``usb_txe_n`` are both low. The slice samples ``usb_txe_n`` at the same edge
  and keeps a word that was not taken. Every bridge pin is registered in its
  I/O cell, so the slice learns three clocks after an offer whether the word
  was taken, and it offers the next word only then. It writes at most one word
  every four clocks (100 MB/s), because the bridge may refuse one word and take
  the next.
- Read. The slice releases the bus, lowers ``usb_oe_n`` and lowers
  ``usb_rd_n`` one clock later. The bridge drives ``usb_data`` and ``usb_be``
  while ``usb_oe_n`` is low. The slice takes a word at every rising edge at
  which ``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low.
- Turnaround. The slice drives the bus only while ``usb_oe_n`` is high, and at
  each change of direction leaves one clock in which neither side drives.
- Reads and writes may alternate between any two words, so a command is taken
  even while a long packet waits for the host.
- A command word whose ``usb_be`` is not 1111 is dropped and counted in
  ``HOST_ERRORS``. The data word of a write is treated the same way, and the
  write then takes the next whole word as its data.

The bare slice has ``USB_INPUT_STAGES`` and ``USB_OUTPUT_STAGES`` register
stages between its bridge ports and the pins (one each in the FPGA top), and
it offers a word at most every 2 + ``USB_INPUT_STAGES`` + ``USB_OUTPUT_STAGES``
clocks.

The bridge figures below are assumed for a typical such bridge and must be
replaced by the data sheet of the fitted part.

=====================================================  ======================
Parameter                                              Assumed
=====================================================  ======================
``usb_clk`` period                                     10 ns
Bridge output valid after ``usb_clk`` rises            1.0 ns min, 7.0 ns max
Bridge input setup before ``usb_clk`` rises            1.0 ns
Bridge input hold after ``usb_clk`` rises              0.0 ns
Board delay of every line, clock and data matched      0.5 ns max
=====================================================  ======================

Measured at the slice's ``usb_clk`` pin, this leaves the following budget.
Whether the routed design meets it has not been checked yet.

- Inputs (``usb_txe_n``, ``usb_rxf_n``, ``usb_data``, ``usb_be``) are valid
  from 1.0 to 7.0 ns after the clock, so the slice may need at most 3.0 ns of
  setup and 1.0 ns of hold.
- Outputs (``usb_wr_n``, ``usb_rd_n``, ``usb_oe_n``, ``usb_data``,
  ``usb_be``) must be valid at most 8.0 ns after the clock (10 ns less the
  1.0 ns setup and the board delay out and back). Any non-negative
  clock-to-output meets the bridge's hold.

Board
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 22 14 36

   * - Port
     - Dir
     - Standard
     - Clock
     - Use
   * - ``osc_clk``
     - in
     - LVCMOS33
     - 25 MHz
     - PLL reference and board reset counter, on a PLL input pin at the top
   * - ``reset_button_n``
     - in
     - LVCMOS33, pull-up
     - none
     - board reset while low, top side
   * - ``led[7:0]``
     - out
     - LVCMOS33
     - ``clk_core``
     - status, lit when high, top side

===  =========================================================================
LED  Lit while
===  =========================================================================
0    the PLL is locked
1    the link is trained
2    the accept bit is set
3    toggles at every delivered frame
4    a commit is pending
5    a trace capture is armed or running
6    the SDRAM is ready
7    for 2^23 core clocks (168 ms) after any refusal, CRC error, link loss or
     dropped frame
===  =========================================================================

Register map
------------

Registers are 32 bits wide at 16-bit word addresses, reached through the host
packet protocol. Fields narrower than 32 bits are right-aligned. A signed field
is sign-extended on read and takes the low bits on write. Addresses not listed
read zero and ignore writes.

Control and status
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 21 7 11 52

   * - Address
     - Name
     - Mode
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     -
     - 0x5A42_0001
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bit 0 accept records, bit 1 trace enable
   * - 0x002
     - ``COMMIT``
     - WO
     -
     - bit 0 commit, bit 1 cancel
   * - 0x003
     - ``STATUS``
     - RO
     -
     - bit 0 commit pending, bit 1 shadow locked, bit 2 link trained, bit 3
       preset write refused since last read, bits 15:8 active configuration
       number
   * - 0x004
     - ``RESET``
     - WO
     -
     - bit 0 link restart, bit 1 core, bit 2 memory, bit 3 host
   * - 0x005
     - ``LINK_STATUS``
     - RO
     -
     - bit 0 forwarded clock running, bit 1 trained, bit 2 waiting for a
       sequence start (also while the accept bit is clear), bit 3 header
       waiting for the SRAM
   * - 0x008
     - ``REFUSED``
     - RO
     - 0
     - refused records
   * - 0x009
     - ``CRC_ERRORS``
     - RO
     - 0
     - admitted records failing their CRC (a refused record's CRC counts
       only toward the loss rule)
   * - 0x00A
     - ``LINK_LOSSES``
     - RO
     - 0
     - declared link losses
   * - 0x00B
     - ``DROPPED``
     - RO
     - 0
     - dropped frames
   * - 0x00C
     - ``PRESET_ERRORS``
     - RO
     - 0
     - refused shadow writes and commits
   * - 0x00D
     - ``HOST_ERRORS``
     - RO
     - 0
     - dropped host command words
   * - 0x00E
     - ``FRAMES``
     - RO
     - 0
     - closed frames
   * - 0x00F
     - ``EMISSIONS``
     - RO
     - 0
     - beamformed emissions
   * - 0x010
     - ``LAST_CYCLES``
     - RO
     - 0
     - core clocks of the last beamformed emission
   * - 0x011
     - ``WORST_CYCLES``
     - RO
     - 0
     - largest ``LAST_CYCLES`` since reset
   * - 0x012
     - ``ILLEGAL_PERIODS``
     - RO
     - 0
     - illegal periods while the link was trained
   * - 0x013
     - ``CLOCK_STOPS``
     - RO
     - 0
     - detected stops of the forwarded clock
   * - 0x030
     - ``SCRATCH``
     - RW
     - 0
     - no function

Counters are 32 bits, saturate, and clear only at a core reset. ``LAST_CYCLES``
counts from the clock in which the beamformer takes the SRAM to the clock in
which it returns it, both included, which equals the number of trace words with
bit 27 set for that emission. A link restart through ``RESET`` while the link
is up or a record is in hand is handled as a loss and counted in
``LINK_LOSSES``. A clock stop while the link is not trained counts in
``CLOCK_STOPS`` only. After a detected stop ``LINK_STATUS`` bit 1 reads 0 until
the link has trained after the gearing start that follows the clock's return,
and that start counts no loss. ``ILLEGAL_PERIODS`` counts every illegal period
of the specification's legal-period rules that the receiver sees while trained,
the period that declares a loss included. A ``RESET`` write acts on the bits
set in it, and one with bits 3:0 clear has no effect. ``LINK_STATUS`` bit 1 is
the same as ``STATUS`` bit 2.

Trace
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 21 7 11 52

   * - Address
     - Name
     - Mode
     - Reset
     - Content
   * - 0x020
     - ``TRACE_CONTROL``
     - RW
     - 0
     - bits 1:0 mode (0 off, 1 one-shot, 2 ring, 3 off), bit 2 start at
       sequence start, bits 7:4 selected channel, bits 9:8 selected lane
   * - 0x021
     - ``TRACE_COMMAND``
     - WO
     -
     - bit 0 arm, bit 1 stop, bit 2 read back
   * - 0x022
     - ``TRACE_STATUS``
     - RO
     -
     - bit 0 armed and waiting, bit 1 running, bit 2 full, bit 3 wrapped,
       bit 4 overflow, bit 5 stopped by reset, bit 6 memory ready, bit 7
       readback busy, bit 8 command refused since last read, bit 9 readback
       cut
   * - 0x023
     - ``TRACE_WORDS``
     - RO
     - 0
     - words captured since the arm, saturating
   * - 0x024
     - ``TRACE_POSITION``
     - RO
     - 0
     - SDRAM word address of the next trace word (23 bits)
   * - 0x025
     - ``TRACE_READ_ADDRESS``
     - RW
     - 0
     - SDRAM word address of the next readback (23 bits)
   * - 0x026
     - ``TRACE_READ_LENGTH``
     - RW
     - 1,024
     - words per readback packet (1 to 65,535)

``TRACE_CONTROL`` is latched at the arm, so a write during a capture applies to
the next one. Its bit 3 holds no field and reads 0. A ``TRACE_COMMAND`` write
with more than one bit set is refused. Bits 31:3 of a command are ignored, so a
write with none of bits 2:0 set has no effect and is not refused. A refused
arm, stop or readback sets bit 8 of ``TRACE_STATUS``. Bits 2 to 5 and 9 clear
at the next arm, bit 9 also at the next readback.

``TRACE_READ_ADDRESS`` advances by the length in the clock of the readback
command, so a write during a readback sets the start of the next one. A
``TRACE_READ_LENGTH`` of 0 is stored and read back, and a readback is refused
while it is 0.

Preset (shadow) registers
~~~~~~~~~~~~~~~~~~~~~~~~~

Every preset register reads back its shadow value. Formats are those of the
specification.

===================================  ===========================  ==========
Address                              Register                     Format
===================================  ===========================  ==========
0x100 + 2j, 0x101 + 2j (j < 48)      sin θ_j, cos θ_j             S1.16
0x160 + 2P, 0x161 + 2P (P < 2)       cos φ_P, sin φ_P             S1.16
0x170                                r0                           U12.4
0x171                                dr                           U8.8
0x172                                t_start                      S11.6
0x173                                tan² α                       U2.16
0x174                                lines per plane (8 to 48,    U6
                                     multiple of 8)
0x175                                depths per line (1 to 384)   U9
0x176                                sources per frame (1 to 16)  U5
0x177                                record length (2 to 4,096)   U13
0x178                                lane shift (1 to 31)         U5
0x180 + 2s, 0x181 + 2s (s < 16)      subaperture centre x, y      S13.4
0x1C0 + 4v + {0, 1, 2} (v < 16)      source x, y, z               S13.4
0x1C3 + 4v                           source offset ``|v - o|``    U12.6
0x400 + 32 (16 P + s) + 4 n + {0,    apodization segment ``n``    U1.16, S-7.24, U9
1, 2}                                (start, slope, length) of
                                     subaperture ``s``, plane
                                     ``P``
===================================  ===========================  ==========

After reset every preset register is zero except the lane shift (22), lines
(48), depths (384), sources (16) and record length (4,096).

Access rules
~~~~~~~~~~~~

- Every access is one host command, carried out in the core domain in the
  order received.
- Reads of write-only and unlisted addresses return zero. Writes to read-only
  and unlisted addresses are ignored and not counted.
- A read returns the value that the register holds at the start of the core
  clock in which it is carried out. A change in that clock shows at the next
  read.
- ``STATUS`` bit 3 and ``TRACE_STATUS`` bit 8 clear when read. An event in the
  clock of the read stays set for the next read.
- Writes to registers other than the presets take effect in the core clock of
  the write.
- A preset write goes to the shadow set. It is refused, counted in
  ``PRESET_ERRORS`` and flagged in ``STATUS`` bit 3 while the shadow set is
  locked or when the value lies outside the register's range, including an
  apodization start above 1.0.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Reset
     - Ports while in reset
     - First register access after it ends
   * - link
     - The link pins are received and discarded.
     - Carried out as usual. ``STATUS`` bit 2 and ``LINK_STATUS`` bit 1 read 0
       until training ends, and ``LINK_LOSSES`` already counts the loss.
   * - core
     - The slice takes no command word (``usb_rd_n`` high) from the fifth
       ``usb_clk`` edge of the reset on. The host side sees the reset through
       a two-flop synchronizer, so words can still be taken at the first four
       edges (five if the first flop goes metastable). They wait in the
       bridge. The frame FIFO's host port closes by the third ``usb_clk``
       edge after the third core clock edge of the reset (fourth and fourth
       with metastable first flops), so until then a frame packet in flight
       can still carry words that the core wrote before the reset. It is
       then padded to its length.
     - Words waiting at the bridge are taken again from the sixth ``usb_clk``
       edge after the reset ends (seventh with a metastable first flop) if
       no packet is being sent. The first command word taken after the core
       leaves reset sees every register at its reset value. A preset write is
       accepted, because the shadow set is unlocked. Status bits that mirror
       other domains (link trained, memory ready) show their current state.
   * - memory
     - ``sdram_cs_n`` high, ``sdram_cke`` high, ``sdram_dq`` released. A trace
       packet in flight is padded to its length. Frame packets go on
       unchanged.
     - Registers keep their values. ``TRACE_STATUS`` shows bit 5 set and bit
       1 clear, and bit 6 reads 0 until the SDRAM restart ends. An arm or
       readback before then is refused and sets bit 8.
   * - host
     - ``usb_wr_n``, ``usb_rd_n`` and ``usb_oe_n`` high, ``usb_data`` and
       ``usb_be`` released.
     - Registers keep their values. The first word taken from the bridge
       starts a command. The first word sent is a packet header, of the frame
       whose push was cut (from its status word) if there was one.
   * - board
     - All of the above, and ``usb_reset_n`` low.
     - As after a core reset. The memory reads ready only after the SDRAM
       power-up sequence.

Coinciding requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.
"Same clock" means the same core clock. Requests that arrive from the host or
the link cannot be placed in a chosen core clock from the ports, so a
testbench must accept either order there, and each order has a fixed outcome.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - SRAM release and a waiting header in the same clock
     - The header is admitted. The release takes effect first, so the SRAM
       never has two owners.
   * - Commit and a sequence-start header in the same clock
     - The commit does not apply to that header. The pending bit stays set and
       the set becomes active at the next sequence start.
   * - Shadow write in the clock of activation
     - Refused, counted in ``PRESET_ERRORS`` and flagged in ``STATUS`` bit 3,
       because the shadow set stays locked until its reload ends.
   * - Frame close while the previous push runs
     - The closed frame is dropped and counted, its flags go to the next
       delivered frame, and the next frame reuses its buffer. The running push
       goes on.
   * - Frame close in the clock in which the push's finish arrives
     - The close sees the push as finished and the frame is pushed.
   * - Trace full and stop in the same clock
     - The word of that clock is the last one. ``TRACE_STATUS`` shows full and
       ``TRACE_WORDS`` reads 8,388,608.
   * - Counter read in the clock in which the counter increments
     - The read returns the old value. The increment shows at the next read.
   * - Loss and landing complete in the same clock
     - The bridge takes one of them per clock. A loss that it sees before it
       has read the record's end entry abandons the record, which is neither
       counted nor beamformed, and the link-loss flag goes to the record's
       frame. Otherwise the landing completes first, and
       a record with a good CRC passes to the beamformer, which keeps the SRAM
       and beamforms it. The link-loss flag then goes to the record's frame if
       that frame is still open. If the record was its frame's last, the
       frame's close was requested when the record completed, so the flag goes
       to the next frame opened. A record whose CRC failure declares the loss
       is counted in ``CRC_ERRORS``, and its frame gets both the CRC flag and
       the link-loss flag, also when it is the frame's last record.
   * - Host reset during a frame push
     - The push restarts at the frame's status word when the host domain is
       back, with the same frame number. The frame is not counted as dropped.
       Frames that close before the restarted push finishes are dropped.
   * - Two commands back to back
     - Carried out in order, each with its register access. A read's packet
       goes out ahead of any packet not yet started, so a write behind a read
       can take effect before that packet has been sent. A read
       after a write to the same address returns the written value (for a
       refused preset write, the old one). A second commit while pending has
       no effect, and a cancel right after a commit clears it unless the set
       has already become active.
   * - Arm while a capture is armed or running
     - Refused, bit 8 of ``TRACE_STATUS`` set.
   * - Readback command right after a stop
     - The readback starts once the FIFO has drained into the SDRAM.
   * - Register command during a core reset
     - It waits in the bridge and is carried out after the reset, on the reset
       values.
   * - Clock stop while the link is already lost
     - Counted in ``CLOCK_STOPS`` only. The flush in progress waits for the
       clock.
