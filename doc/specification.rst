Beamformer slice specification
==============================

The slice forms two rotated planes of 48 lines by 384 depth samples from the
16 subaperture channel records of one emission, and sums 16 emissions into a
frame. An emission lands in the channel SRAM over the link, is beamformed, and
releases the SRAM for the next one. The FPGA prototype wraps the slice with the
ECP5 I/O cells, the PLL, the SDRAM and the USB FIFO bridge.

Every figure below is exact for the bit-exact model (``model/``), which sets
every expected value in the testbenches. Fixed-point values are written
``S<i>.<f>`` (signed, two's complement) or ``U<i>.<f>`` (unsigned) with ``i``
integer and ``f`` fraction bits. In ``S<i>.<f>`` the sign bit comes on top of
the ``i`` integer bits (S1.16 is 18 bits wide), and ``S<n>`` is an n-bit signed
integer. ``rnd_n(x)`` rounds an exact value ``x`` to a
multiple of 2^-n, halves upward (``floor(x * 2^n + 1/2) / 2^n``).

Units and coordinates
---------------------

All distances are kept in sample lengths, λs = c / fs = 1540 m/s / 20 MHz =
77 µm. A delay of one sample is one λs of travel. The probe axis is ``z``,
pointing into the medium, and the aperture lies in ``z = 0`` with its centre at
the origin. ``x`` is azimuth and ``y`` elevation.

A plane contains the ``z`` axis and is rotated about it by ``φ``. Line ``j`` of
a plane leaves the origin at angle ``θ_j`` from the axis, with direction

    u = (sin θ_j cos φ, sin θ_j sin φ, cos θ_j)

Depth sample ``i`` of a line lies at range ``r_i = r0 + i · dr``, so the pixel
is ``p = r_i u``.

Committed geometry
------------------

The committed geometry is ``tests/cases/geometry.json``, written by
``model/geometry.py``. The sustained rate and the delay and image checks are
judged on it.

=============================  ==========================================
Item                           Value
=============================  ==========================================
Subapertures                   4 x 4 grid, pitch 32 λs (2.464 mm)
Subaperture centres            x, y in {-48, -16, 16, 48} λs, z = 0
Planes                         φ = 0° and φ = 90°
Lines per plane                48, θ_j = (j - 23.5) · 1.25°
Depth samples per line         384, r0 = 16 λs, dr = 4 λs (to 119.2 mm)
Record length                  4,096 samples, record start 0
Opening angle                  F = 1, tan² α = 0.25
Virtual sources                16, listed below
=============================  ==========================================

Subaperture ``s`` has its centre at ``x = 32 (s mod 4) - 48``,
``y = 32 (s div 4) - 48``. The emission origin ``o`` of every source is the
foot point ``(v_x, v_y, 0)``, so ``|v - o| = |v_z|``.

==========  ===================================  ==========================
Sources     Position (λs)                        Kind
==========  ===================================  ==========================
0 to 3      (±24, ±24, -130), order (-,-) (+,-)   behind, 10.0 mm
            (-,+) (+,+)
4 to 7      (±24, ±24, -260), same order          behind, 20.0 mm
8 to 11     (±48, ±48, 325), same order           in front, 25.0 mm
12 to 15    (±16, ±16, 520), same order           in front, 40.0 mm
==========  ===================================  ==========================

Every delay of the committed geometry lies inside the record, with the largest
near 3,200 samples.

The committed apodization is a Hann weight ``cos²(π ρ / 2A)`` over depth, with
``ρ`` the subaperture's distance from the aperture centre and
``A = min(r / 2, 128 λs)`` at range ``r``. It is fitted with knots at depths 0,
4, 8, 12, 16, 24, 36, 60 and 384, slopes clamped to ±(2^17 - 1) · 2^-24, and is
the same on both planes. The point-target records treat each subaperture as one
element at its centre, with a 5 MHz Gaussian pulse (σ of 3 samples) at
20 MSa/s.

Rates
-----

At 2,000 emissions per second an emission has 500 µs and a frame of 16
emissions 8 ms, so 125 frames per second leave the slice. Landing and
beamforming share the 500 µs, because they never overlap in the channel SRAM.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Quantity
     - Figure
     - Derivation
   * - Link payload
     - 3.84 Gb/s
     - 16 channels × 12 bits × 20 MSa/s, carried as 8 pairs × 480 Mb/s
   * - Link words
     - 120 M/s of 32 bits
     - 4 bits per pair per word clock, six words per 50 ns period
   * - Link-to-core entries
     - 40 M/s of 96 bits
     - two per period, against one per core clock (80 % load)
   * - Landing
     - 204.9 µs
     - (4,096 + 2) periods × 50 ns
   * - Beamforming window
     - 295.1 µs, 14,755 clocks
     - 500 µs - landing, at 50 MHz
   * - Required rate
     - 2.5 px/clk
     - 36,864 pixels / 14,755 clocks = 2.498
   * - Design goal
     - 2.75 px/clk, 13,405 clocks
     - 36,864 / 2.75, a tenth above the requirement
   * - Zero-stall time
     - 9,216 clocks
     - 2 planes × 12 line groups × 384 depths, one quad per clock
   * - Allowance in the goal
     - 4,189 clocks
     - 13,405 - 9,216, for pair starts (2 clocks for each of 12 pairs),
       gather stalls and pipeline fill
   * - Late-release limit
     - 15,355 clocks
     - window + 12 µs (600 clocks) for which the link-to-core FIFO holds a
       waiting header
   * - Frame packet
     - 36,869 words
     - header, 4 status words and 36,864 pixels (147,476 bytes)
   * - Host readout
     - 18.4 MB/s
     - 147,476 bytes × 125 frames/s, against 100 MB/s that the slice writes
       to the bridge
   * - Trace
     - 200 MB/s
     - 32 bits × 50 MHz, against 283 MB/s usable in the SDRAM
   * - Capture depth
     - 168 ms, 20 frames
     - 33,554,432 bytes / 200 MB/s

The design goal is 2.75 pixels per clock on the worst emission of the committed
geometry, 13,405 clocks for 36,864 pixels, a tenth above the requirement of 2.5
pixels per clock in the 14,755-clock beamforming window. It is judged on the
worst emission and not on the frame average, because one SRAM and 12.8 µs of
FIFO leave nothing to average over. The tenth in hand keeps a late release from
refusing an emission. An emission that holds the SRAM past the late-release
limit, counted from the clock in which its landing completes, refuses the next
record at the full rate.

The slice writes one word to the bridge every four host clocks (see the bridge
port in ``doc/interface.rst``), so a frame push takes 1.5 ms, and any host that
drains more than 147,476 bytes per 8 ms receives every frame. The 400 MB/s of
the bridge is its pin rate. What the PC side of the bridge sustains depends on the
host and has not been measured.

Device resources
----------------

The unit estimates of the requirements fill the LFE5U-85F as follows.

==================  ======  ========  =====
Resource            Device  Estimate  Share
==================  ======  ========  =====
LUT4                83,640  53,200    64 %
EBR (DP16KD)        208     150       72 %
MULT18X18D          156     88        56 %
User I/O            259     132       51 %
==================  ======  ========  =====

- EBR: 64 channel SRAM banks (16 channels × 4 banks of 1,024 × 12), 72 in the
  accumulator (2 buffers × 4 lane banks × 9), 4 each for the link receiver,
  the plane scheduler and the trace unit, and 2 for the host bridge. The
  design adds 3 for each of the 17 walkers' root FIFOs, which the FPGA keeps
  in block RAM to save logic cells, and uses 197 of the 208.
- Multipliers: 16 for the walker line setup (one per delay generator), 64 in
  the lanes (one per channel and lane) and 8 in the plane scheduler. The
  design moves the line setup into the scheduler, where the receive setup
  engine takes 3 in place of the 16. No walker holds one, because the receive
  walkers and the transmit walker take their roots from rings of pipelined
  square roots. The lanes take two per channel, one for the interpolation
  product and one for the apodization, 128 in all. The whole design uses 134
  of the 156 (86 %).
- I/O: 20 link pins, 56 SDRAM pins, 46 bridge pins, the oscillator, the reset
  button and 8 LEDs.

These are estimates, and nothing is padded or cut to match them. The whole
design packs at 69,726 logic cells (83 % of the device), well above the
estimate, mainly because exact square roots for 68 walker lanes cost far more
than the plan allowed. The later dynamic receive F-number may add a tenth to
the delay generators and the apodization, about 2,000 LUT4, which would take
the design to about 86 %.

Two-way delay
-------------

The delay of pixel ``p`` for subaperture ``s`` (centre ``c_s``) and emission
``e`` (virtual source ``v``, origin ``o``) is ::

    τ = t_tx(p, e) + |p - c_s| - t_start

in samples. The transmit time follows the virtual-source time of flight of
*An Object-oriented Multi-threaded Software Beamformation Toolbox* (section 2,
equation 2), as reprinted in the thesis *Synthetic Aperture Compound Imaging*
(appendix A.2):

- source behind the aperture (``v_z <= 0``): ``t_tx = |p - v| - |v - o|``
- source in front (``v_z > 0``): ``t_tx = |v - o| + σ |p - v|``, with
  ``σ = -1`` while ``z_p < v_z`` and ``σ = +1`` from ``z_p >= v_z`` on.

The beam axis of every emission is taken parallel to ``z``, so the plane through
``v`` normal to it is ``z = v_z``. The sign is decided by the exact linear form
``L(i) = r_i u_z - v_z`` (S13.24). ``L`` is linear in ``i``, so the set of depths
with ``L(i) < 0`` is a prefix of the line or its complement. The scheduler finds
its last depth once per line by a binary search of nine steps on ``L`` (depth
``i + 2^k`` tried from the last passing depth ``i``, ``k`` from 8 down), which
avoids a divider, and each lane then compares the quad's depth with it.

Delay budget
~~~~~~~~~~~~

The delay must stay within 1/8 sample of the same delay computed in double
precision from the exact geometry. We split it into four equal parts.

=======================================  ==========  ========================
Part                                     Allowance   Design bound
=======================================  ==========  ========================
Receive walker against its exact ``Q``   1/32        1/128 (2 D + 1 in 2^-7)
Transmit walker against its exact ``Q``  1/32        1/128
Geometry quantization                    1/32        checked by the model
Rounding to the interpolation fraction   1/32        0 (6-bit fraction)
=======================================  ==========  ========================

The plan rounded the delay to a 4-bit fraction. The delay budget allows it,
but with a 5 MHz pulse at 20 MSa/s that rounding alone puts the point-target
image 3.7 dB from double precision, against the 1 dB required down to -40 dB.
We therefore keep the full 6-bit fraction of the delay. It is one operand of
the interpolation multiplier and costs no further logic.

Geometry registers
------------------

The host writes the trigonometry, not the angles, so the slice needs no
trigonometric function.

==================  ========  ================================================
Quantity            Format    Note
==================  ========  ================================================
sin θ, cos θ        S1.16     per line
cos φ, sin φ        S1.16     per plane
u_x, u_y            S1.16     ``rnd16(sin θ · cos φ)``, ``rnd16(sin θ · sin φ)``
u_z                 S1.16     ``cos θ``
c_s (x, y)          S13.4     per subaperture
v (x, y, z)         S13.4     per source
``|v - o|``         U12.6     per source, written by the host
r0                  U12.4
dr                  U8.8
t_start             S11.6
tan² α              U2.16     opening angle, ``1 / (4 F²)``
==================  ========  ================================================

Every line direction must keep ``|u|² - 1`` inside the range given under Line
setup, which correctly rounded values meet.

Delay walker
------------

Each walker follows one distance ``|p_i - q|`` down one line, where ``q`` is a
subaperture centre (receive walker) or a virtual source (transmit walker). It
outputs, for every depth ``i``, the exact root

    D(i) = isqrt(Qt(i)),   Qt(i) = floor(Q(i) / 16)

in units of 2^-6 λs (U12.6), with ``D = 0`` where ``Qt <= 0``. ``Q(i)`` is
the squared distance in 2^-16 λs² and ``Qt`` the same in 2^-12 λs².

Every delay generator walks eight receive distances, one per lane and line
group of a line-group pair, and the plane scheduler walks the eight transmit
distances of the same pair. Both use the same root walker (``root_walker``),
which keeps its distances in two rings of ``Q`` and ``dQ`` that feed
pipelined square roots on the memory clock. Inside the range given below it
gives exactly the root defined above, with no prediction and no retry.

Line setup
~~~~~~~~~~

One setup engine in the plane scheduler sets up every walker of the slice.
``Q(i) = |r_i û - q|²`` is a quadratic in ``i``, where ``û`` is the unit
vector along ``u``. With a projection ``b`` of ``q`` on the line, the setup
computes in units of 2^-16 λs²:

- ``Q0  = r0² + |q|² - rnd16(2 r0 b)``
- ``dQ0 = 2 r0 dr + dr² - rnd16(2 dr b)``
- ``ddQ = 2 dr²``

``Q(i) = Q0 + i dQ0 + i (i - 1) / 2 · ddQ`` is then exact along the line.
``ddQ`` (25 bits) is the same for every walker of an emission and reaches the
delay generators as an emission constant.

The receive walkers take ``b = u_x c_x + u_y c_y``, exact in 2^-20 λs, with
no correction for ``|u| ≠ 1``. The rounded sine and cosine leave ``|u|² - 1``
near 2e-5, which moves the receive distance by about ``|c| · ||u| - 1|``.
On the committed geometry that is at most 1.5e-4 λs, and at the host's bound
on ``|u|² - 1`` (Line setup, below) about 8e-3 λs.

A transmit walker cannot take that error, because near a focus a wrong
``|u|`` moves ``D`` by whole samples. Its projection is divided by ``|u|``
with a second-order series:

- ``n = u_x² + u_y² + u_z² - 1`` (exact, 2^-32)
- ``m = 1 - n/2 + rnd40(3 n² / 8)`` (2^-40)
- ``b = rnd24((u · v) · m)`` (2^-24 λs, with ``u · v`` exact in 2^-20)

The host must keep ``|n|`` below 2^-12 on every line. Inside that range the
setup forms ``n`` and ``m`` exactly, and outside it the transmit ``Q0`` and
``dQ0`` of the line are free. Correctly rounded registers keep ``|n|`` below
2^-14 at any θ and φ. Each of the six roundings (sin θ, cos θ, cos φ, sin φ,
``u_x`` and ``u_y``) is at most 2^-17, and to first order together they move
``n`` by at most ``2^-16 (|sin θ| + |cos θ| + √2 sin² θ + √2 |sin θ|)``, which
stays below 7.9 · 2^-17.

``n`` and ``m`` belong to the line. Inside the range the series is within
``5 |n|³ / 16`` of ``1 / |u|``, at most 4.6e-12, which moves ``b`` by less than
1e-7 λs. Apart from that, the roundings of ``m``, ``b`` and the two products
are the only geometry error of a walker beyond the quantized ``u``.
Near a source the two roundings can leave ``Q`` a few units of 2^-16 below
zero, where the walker gives ``D = 0``.

A delay generator receives, per line-group pair, its eight apodization segment
words and then eight walker words in walker order ``{context, lane}``. A
receive walker word is ``{26'b0, dQ0, Q0}`` on the 108-bit setup bus, with
``Q0`` and ``dQ0`` as 41-bit signed values in 2^-16 λs². The transmit line
setup in the scheduler writes its ``Q0`` and ``dQ0`` in the same form straight
into the transmit walker's store. No walker receives a root from its setup.

Root walker
~~~~~~~~~~~

The root walkers run on ``clk_mem``, which enters the beamformer as the
walker clock ``clk_walker``. There is one in every delay generator and one in
the plane scheduler. A root walker holds two rings, ``h`` = 0 and 1, of four
positions each. Position ``p = {context, lane[0]}`` of ring ``h``
walks lane ``{h, p[0]}`` of line group A (context 0) or B (context 1).
Ring 1 runs one revolution behind ring 0, so the two rings never load in the
same revolution and share one store read port.

==============  ===================  ========================================
Register        Units                Meaning
==============  ===================  ========================================
``Q``           2^-16 λs², S41       ``Q`` at the depth being walked, one per
                                     position
``dQ``          2^-16 λs², S34       next increment of ``Q``, one per
                                     position
position        0 to 3               ring position at the adders, shared by
                                     both rings and both roots
loading,        one bit per ring     kind of the current revolution, ring 1's
walking                              taken from ring 0's of the revolution
                                     before
``depths``,     as the emission      copies taken with each pair
``ddQ``         constants
==============  ===================  ========================================

Each ring has a 41-bit adder for ``Q`` and a 34-bit adder for ``dQ``, whose
sum is sign-extended into ``Q``, and turns once per depth. A revolution is
four enabled clocks, one per position. A ring loads the low 34 bits of
``dQ0`` from the store.

- Load revolution, depth 0. Each position takes ``Q0`` and ``dQ0`` from the
  store and sends ``Q0`` to its root.
- Walk revolution, depths 1 to ``depths - 1``. Each position forms
  ``Q <- Q + dQ`` and ``dQ <- dQ + ddQ`` and sends the new ``Q`` to its root.

The revolution kinds are decided for ring 0, and ring 1 repeats them one
revolution later. A pair therefore takes exactly ``depths`` revolutions of
each ring, and ``depths + 1`` revolutions in all. Ring 0 loads the next pair
in the revolution after its depth ``depths - 1`` if one is waiting, while ring
1 walks its last depth, so consecutive pairs follow with no idle revolution.
Otherwise the rings turn without sending roots until a pair arrives, and the
first pair after that gives its first quad one revolution later than a single
load revolution would.

Each ring feeds its own square root. The root input is ``floor(Q / 16)``
(``Q[39:4]``, 36 bits), clamped to 0 when ``Q`` is negative. The root is
non-restoring, with 18 iterations of one adder each and a register after
every second iteration. It takes one input per enabled clock and returns
``floor(sqrt(x))`` of its 36-bit input ten enabled clocks later, with the
position carried along as a tag.

- The remainder of iteration ``j`` (0 to 17) lies in
  ``[-2^(j+2), 2^(j+2))``, so the adder of iteration ``j`` is ``j + 3`` bits
  wide and its sum is exact modulo ``2^(j+3)``.
- The operand is the root with every bit inverted when the remainder is
  non-negative, followed by ``11``. Behind a pipeline register the sign is
  known a clock early, so that register holds the operand already formed and
  the adder has no LUT in front of it. The odd iterations, chained to the one
  before, still form theirs in front of the adder.

Ring 0's roots pass a delay line of four enabled clocks, so they meet
ring 1's roots of the same quad. Ring 1's pipeline carries the valid and tag
that mark the quad. The roots of the even position wait in a register. When
the roots of the odd position leave ring 1's pipeline, the four roots of the
quad, its context and a flag on the first quad of a pair are written into the
root FIFO as one 74-bit entry.

The walker side has a single clock enable, the root FIFO's write port not
full. It gates every register of the rings, the position counter, both root
pipelines and ring 0's delay line, so a full FIFO freezes the walker with no
root lost or repeated. The write port also shows full during a flush. No depth
needs a retry slot.

On the core side the head of the root FIFO is the quad offered (``emit``),
and ``emit`` without ``hold`` pops it. When the head is the first quad of a
pair, the core side first pulses ``pair_start`` and withholds ``emit`` for two
more clocks, because the apodization needs two clocks from ``pair_start`` to
a valid weight. The scheduler loads the gate forms of the pair on the same
pulse. Otherwise a quad is offered whenever the FIFO is not empty.

Store and pair handshake
~~~~~~~~~~~~~~~~~~~~~~~~

The delay generator keeps the eight walker words of the next pair in one
store at address ``{context, lane}``, with one read port on the walker clock.
Ring 0 reads lanes 0 and 1 in its load revolution, and ring 1 reads lanes 2
and 3 in the revolution after. On the ECP5 the store is a distributed RAM of
21 four-bit columns (TRELLIS_DPR16X4). The core side writes the store only
while no pair is pending, and the walker side reads it only between a pair
request and its acknowledge, so a read never meets a write. The pair is
handed over by two toggles, each through a two-flop synchronizer:

1. The core side toggles ``request`` when ``pair_ready`` rises. In a delay
   generator that is when the eighth walker word of a pair is stored
   (``pending`` rises).
2. The walker side has a pair waiting while the synchronized request differs
   from its ``acknowledge``. In ring 0's load revolution it copies ``depths``
   and ``ddQ`` into walker-side registers. It toggles ``acknowledge`` at the
   end of ring 1's load revolution, after the last store read of the pair.
3. The core side pulses ``pair_taken`` when the synchronized acknowledge
   changes. ``pending`` clears and the setup stream may write the next pair.

``depths`` and ``ddQ`` must stay unchanged from the start of an emission until
the walker side has acknowledged its last pair. Every copy is then taken
from stable registers.

The transmit store in the scheduler has the same form. The transmit line
setup writes it one line at a time in the order ``{context, lane}``, and
starts the lines of pair ``k`` only once the walker has taken pair ``k - 1``,
so it never writes a pair that the walker clock may still read.
``pair_ready`` is set when the store holds the whole pair and the gate forms
of the pair are complete, and it is held until ``pair_taken``, because the
gate forms are taken at the pair start and their pending flag can fall first.

Rate and root FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~

Each ring gives one root per enabled walker clock, and the two rings fill a
quad every two walker clocks. With ``clk_walker`` at least twice ``clk_core``
(100 MHz against 50 MHz) a root walker can offer one quad per core clock.
A slower walker clock lowers that rate and breaks nothing.

The root FIFO is a gray-pointer FIFO of eight quads and a read register,
written on the walker side and led by the core side. At 2:1 a quad stays in
the pointer loop for about six core clocks: two to three for the write pointer
to reach the core side, one to fetch the quad, and two to three walker clocks
for the read pointer to come back. Eight entries cover that loop, so the FIFO
stops the walker only in clocks in which the gather takes no quad. It is the
only buffer between the walker and the gather (see Gather and stalls). Its
full flag, which enables every ring register, comes straight from a register,
as in every gray-pointer FIFO of the slice. That register is loaded with the
compare the pointers give after the edge, so the flag is the same in every
clock as a compare of the present pointers.

Transmit walker
~~~~~~~~~~~~~~~

The transmit walker is the root walker of the plane scheduler. It walks
``|p_i - v|`` on the eight lines of a line-group pair and emits ``D_tx`` for
four lanes per quad in the order ``A_0, B_0, A_1, B_1, ...``. Each quad
becomes one transmit quad: the lane's ``t_tx`` (see Delay to sample index),
with ``σ`` from the lane's crossing index, and its opening-angle gate. The
scheduler writes it into the transmit FIFOs of all 16 delay generators at
once and holds the walker (``hold``) while any of their 16 full flags is set.

Range
~~~~~

The root walker is exact under two conditions on the geometry, which the
model asserts for every walker:

- every distance is below 4,096 λs
- ``dr`` is at most 8 λs (``ddQ <= 2^23``)

The rings keep ``Q`` whole as a 41-bit signed value. ``Q`` reaches 2^40 at
4,096 λs, and under the first condition ``floor(Q / 16)`` fits the 36-bit
root input. The sign bit marks the few negative values that the setup
roundings can leave near a walked point or a source, which the clamp turns
into ``D = 0``.

``dQ`` fits 34 bits signed. At depth ``i`` the ring holds
``dQ(i) = Q(i + 1) - Q(i) = (D(i + 1) - D(i)) (D(i + 1) + D(i))`` with the
distances in λs. Two points of a line are ``dr`` apart, so
``|D(i + 1) - D(i)| <= dr <= 8``, and ``D(i + 1) < 4,096 + dr`` also holds for
the step past the last depth, which the ring forms and never uses. Hence::

    |dQ| < 8 · (2 · 4,096 + 8) = 65,600 λs² = 65,600 · 2^16 < 2^32.01

in units of 2^-16, half of the 2^33 that 34 bits hold. The setup roundings
and ``|u| ≠ 1`` add a few units of 2^-16 and a factor of about 1 + 1e-5
(1 + 1.2e-4 at the host's bound on ``|u|² - 1``).
Outside a pair the rings keep turning, so ``Q`` and ``dQ`` may wrap there, but
no root of those revolutions is kept and the next load replaces both.

C-slow and slots
~~~~~~~~~~~~~~~~

Both walkers advance the two contexts of a line-group pair together in pair
steps. A pair step emits the quads of A and then B for one depth, and the
quad order out of every delay generator and out of the scheduler is fixed:
``A_0, B_0, A_1, B_1, ...``.

A pair step takes two core clocks, one per quad, and every pair takes two
more clocks for its pair start. Depth 0 needs no load slots, because the
load revolution walks it like any other depth, and no depth needs an extra
slot. The rule is the same for the receive and the transmit walkers. At the
2:1 clock ratio a walker can offer one quad per core clock, and a line-group
pair takes ``2 · depths + 2`` clocks when nothing holds it. A held clock
advances nothing on the core side, while the walker side runs on until the
root FIFO is full. A full transmit FIFO holds the transmit stream and so
every delay generator.

Line groups and quads
---------------------

A line group is four adjacent lines ``4m .. 4m + 3`` of one plane at the same
depth. Lane ``k`` carries line ``4m + k``. Line groups are walked in pairs
(contexts A = ``2n``, B = ``2n + 1``), plane 0 first. A quad is one line group at
one depth. With ``lines`` lines per plane (a multiple of 8) and ``depths`` depth
samples, an emission has ``2 · lines/4 · depths`` quads.

Delay to sample index
---------------------

A walker's distance is taken as ``d' = 2 D + 1`` in units of 2^-7, the middle
of the interval ``[D, D + 1)`` that holds the exact root, so no walker is more
than 2^-7 λs from the root of its ``Q``. The transmit time is formed as
``t'_tx = d'_tx - 2 |v - o|`` behind and ``t'_tx = 2 |v - o| + σ d'_tx`` in
front. Both outputs are odd multiples of 2^-7, so the scheduler sends
``t_tx = floor((t'_tx + 1) / 2) - t_start`` (S13.6), which is
``D_tx + 1 - |v - o|`` behind, ``|v - o| + D_tx + 1`` in front with
``σ = +1`` and ``|v - o| - D_tx`` with ``σ = -1``, each less ``t_start``.
Each delay generator adds its receive root, and the sum

    τ = t_tx + D_rx = (t'_tx + d'_rx) / 2 - t_start

is the delay in units of 2^-6 sample, exact to the walkers' outputs with no
rounding. The sample index is ``k = floor(τ / 64)`` and the interpolation
fraction ``f = τ mod 64`` (6 bits).

A lane is *in record* for a channel when ``0 <= k`` and ``k + 1 <= L - 1``,
with ``L`` the record length register. A channel that is not in record
contributes zero and issues no request.

Gather and stalls
-----------------

Each channel has its own gather unit, which turns the quads of its delay
generator into sample pairs for the four lanes.

- The gather works on one quad at a time. For every active lane a quad needs
  the words of samples ``k`` and ``k + 1``, which always lie in different
  banks, so a quad asks for at most four distinct addresses in a bank. Requests
  for the same bank and address merge.
- Each bank has two read ports, so the arbiter grants at most two distinct
  addresses per bank per clock, in lane order and ``k`` before ``k + 1``. The
  first address granted in a bank uses port A, the second port B. A quad
  therefore takes one or two clocks.
- A quad retires in the clock in which its last word is granted, and the next
  quad is taken in the same clock. A quad with no active lane needs no word and
  retires in the clock it is taken.
- Each port returns its word one clock after the grant. The words are captured
  in that clock, and the quad is written into each of its channel's four lane
  FIFOs (16 entries each) in the clock after that, so a lane can take it in the
  third clock after the quad retired. A quad taken in clock ``t`` is granted
  from clock ``t + 1``, so a quad without words and the quad before it can
  retire together. The four lane FIFOs of a channel are written together and
  share one read pointer, and every lane waits for all 16 channels, so the four
  lanes take in the same clock. An inactive lane's entry carries its tag,
  gate, fraction and weight with zero samples.
- The full flags of the transmit and lane FIFOs are registers loaded from the
  count at the start of a clock, so the writer sees them one clock late. Each
  is set when the count reaches the capacity less one. The count of a lane FIFO
  includes the quad in the gather and the words in flight from the SRAM. The
  gather takes a quad only while its lane FIFOs' flags are clear, so a conflict
  or a full FIFO stalls its own channel only.
- The walker runs ahead into its root FIFO, which is the elastic buffer of the
  channel (nine quads with the read register). The FIFO's full flag compares
  gray pointers and is exact, but the walker sees a take two core clocks later,
  through the read pointer's synchronizer.
- The delay generator has no receive buffer. The quad offered to the gather is
  assembled from the heads of the root FIFO and the transmit FIFO in the clock
  it is taken: ``tau = t_tx + D``, the in-record test and the apodization
  weight. It is offered while both heads hold a quad and no pair start is
  waiting, and taking it pops both heads and, after a B quad, steps the
  apodization.
- The transmit stream from the scheduler enters every delay generator through
  its own FIFO of sixteen quads, which is popped by the gather's take. The
  scheduler holds while any of the 16 flags is set.
- A core reset empties the gather and the lane FIFOs and keeps the SRAM. The
  full flags are set during reset, so no quad is taken in reset or in the first
  clock after it.

The plan had a request queue of two quads, whose idle ports serve the younger
quad. Out of context that gather took about 3,000 LUTs per channel, four times
its estimate, so sixteen of them would not fit the device beside the other
units. With one quad at a time and the walkers of that time, which took retry
slots, the worst emission of the committed sequence took 12,548 clocks in the
cycle model, against 10,880 with two quads and the 13,405-clock goal, and the
gather loses its cross-quad compares, merging and one set of capture
registers. With root walkers for receive and transmit it took 11,741 clocks.
Without the receive buffer, and with transmit FIFOs of sixteen quads, it takes
11,725 clocks.

A lane sums a pixel in the clock in which all 16 channels have delivered it.
The cycle model (``model/rate.py``) follows these rules and is judged against
the design goal under Rates. Each emission also spends about 400 clocks, from
the clock in which the beamformer takes the SRAM, on loading its constants and
setting up the first line-group pair before the first transmit quad. The
model leaves them out. The setup engine takes two clocks per receive walker,
so a pair needs at least 256 clocks of setup. That of later pairs overlaps
the walk of the previous pair, which takes at least 768 clocks.

Opening angle
-------------

An emission contributes to a pixel only inside its opening angle, the cone of
half-angle ``α = arctan(1 / (2F))`` about the beam axis through ``v``, as the
acceptance angle of the thesis *Synthetic Aperture Compound Imaging*
(section 1.6.1). The test is

    h(r) = (x - v_x)² + (y - v_y)² - tan² α · (z - v_z)² <= 0

for ``p = r u``, a quadratic in ``r`` with

- ``a' = rnd24(u_x² + u_y² - T u_z²)``
- ``b' = rnd16(u_x v_x + u_y v_y - T u_z v_z)``
- ``c' = rnd8(v_x² + v_y² - T v_z²)``
- ``h'(r) = a' r² - 2 b' r + c'`` (exact)

where ``T = tan² α``. The line setup gives ``G0 = rnd12(h'(r0))``,
``G1 = rnd12(h'(r0 + dr) - h'(r0))`` and ``G2 = rnd12(2 a' dr²)``, and the
scheduler steps ``G`` by two adds per depth (``G += dG``, ``dG += G2``, with
``dG`` starting at ``G1``). A pixel is inside when ``G <= 0``. The gate is
common to all channels, so it zeroes the pixel. The rounding moves the cone
edge by well under a sample at the deepest pixel.

Apodization
-----------

Receive apodization is a piecewise-linear function of the depth index, as in
*An Architecture and Implementation of Real-time Synthetic Aperture
Compounding with SARUS* (section III), with up to eight segments per
subaperture and plane. It is the same on every line of a plane.

=========  ======  ===========================================================
Field      Format  Meaning
=========  ======  ===========================================================
start      U1.16   weight at the first depth of the segment, at most 1.0
slope      S-7.24  change per depth (18-bit, units of 2^-24)
length     U9      depths in the segment, 0 ends the list
=========  ======  ===========================================================

Segment 0 starts at depth 0 and each segment starts where the previous one
ends. Inside segment ``j`` an accumulator in units of 2^-24 loads
``start_j · 2^8`` at the first depth and adds ``slope_j`` per depth. The
weight is ``w = clamp(floor(acc / 2^8), 0, 65536)`` (U1.16). Past the last
segment the weight is zero.

Pixel lane
----------

For each channel the lane interpolates linearly between the two neighbouring
samples ``x[k]`` and ``x[k+1]`` (S11.0):

    y = 64 x[k] + f (x[k+1] - x[k])           (S18, in 1/64 sample units)

and multiplies by the channel's weight, ``P = y · w`` (S35). The product
``f (x[k+1] - x[k])`` and ``P`` each take one MULT18X18D per channel. A channel
that is not in record gives ``P = 0``. A pixel leaves the lane 10 clocks after
its samples are taken. The 16 products are summed exactly (S39), and the
lane output is

    out = sat14(floor((ΣP + 2^(sh+1)) / 2^(sh+2)))

with ``sh`` the lane shift register (1 to 31, 22 after reset) and ``sat14``
saturating to -8,192 .. 8,191. A pixel outside the opening angle is 0. With
``sh = 22`` the output is a quarter of the weighted sample sum, and 16
full-scale channels cannot saturate it.

Plane accumulator
-----------------

The accumulator keeps two buffers of 36,864 pixels (S18). Lane ``k`` owns bank
``k`` of each buffer. Pixel (plane ``P``, line ``j``, depth ``i``) lives in bank
``j mod 4`` at address ``(P · 12 + j div 4) · 384 + i``, whatever the lines and
depths registers.

The first emission beamformed into a frame writes its lane outputs, and every
later one adds. At most 16 emissions of S14 contribute, so the S18 sum cannot
overflow and the adder needs no saturation. Every pixel is touched once per
emission, so the read-modify-write pipeline needs no forwarding. The testbench
asserts that no address repeats within the pipeline depth.

Link record format
------------------

Eight LVDS pairs at 480 Mb/s carry two channels each. One sample period is
24 bits per pair, sent MSB first: pair ``n`` carries channel ``2n`` in bits 23
to 12 and channel ``2n + 1`` in bits 11 to 0. We call the 12-bit halves slots,
so slot ``c`` of a period travels in the place of channel ``c``.

==============  =============================================================
Frame pair      Period
==============  =============================================================
12 ones, then   normal period (samples, trailer, idle)
12 zeros
12 zeros, then  header period
12 ones
anything else   illegal
==============  =============================================================

A record is one header period, ``N`` sample periods and one trailer period.
Between records the transmitter sends idle periods (normal framing, zero
data).

=======  ====================================================================
Slot     Header content
=======  ====================================================================
0        bit 11 sequence start, bits 3:0 virtual-source index, rest zero
1        record length ``N - 1`` (1 to 4,096 samples)
2        emission counter bits 11:0
3        emission counter bits 23:12
4 to 15  zero
=======  ====================================================================

The trailer carries the CRC in slots 0 to 2 (``crc[31:20]``, ``crc[19:8]``,
``{crc[7:0], 4'b0}``) and zeros elsewhere. The CRC is CRC-32 with polynomial
0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, over
the header and sample periods. Bits enter in arrival order, 32 per word clock:
for each of the six words of a period, pairs 0 to 7, four bits each, MSB first.

The emission counter increments by one per emission, wrapping at 2^24. The
sources of a frame are sent in index order, starting with index 0 and the
sequence-start flag.

Link training and loss
----------------------

The receiver runs on the 120 MHz word clock. The ECP5 gearing (IDDRX2F cells
behind ECLKSYNCB and CLKDIVF) delivers four bits of every pair per word clock,
the earliest in bit 3, so a sample period is six words. The frame pair marks
the periods, and the receiver trains on it without help from the transmitter
or the host.

Training
~~~~~~~~

1. Gearing start. The edge clock is stopped at ECLKSYNCB while CLKDIVF and the
   IDDRX2F cells are reset, and it is released after them, so the divider and
   every gearing cell start on the same edge. This runs after the board reset,
   after a link restart from the ``RESET`` register and whenever a stopped
   clock comes back.
2. Word alignment. The receiver slips the word boundary until every frame-pair
   word is all ones or all zeros. It then starts its period count at three
   all-ones words followed by three all-zeros words, the frame pattern of a
   normal period.
3. Trained. After four normal periods the link is trained. A header period
   among them neither counts nor breaks the run, and any other period returns
   the receiver to word alignment.

With the clock running and legal periods arriving, training must end within
10 µs.

Training moves no input delay. Every pair passes a DELAYF of 11 taps
(0.275 ns), the ECLK_CENTERED preset given as an explicit USER_DEFINED value,
which offsets the insertion delay of the edge clock. Every pair is therefore
sampled at one fixed point, the clock edge, and one word boundary serves all
nine pairs while each pair stays within the skew limit of the interface
(Link). Trimming a data pair would need transitions on it during training,
but only the frame pair toggles in idle periods.

Legal periods
~~~~~~~~~~~~~

Once the link is trained, the receiver checks the frame word of every period.

- The normal pattern is legal.
- The header pattern is legal between records. It is illegal where a sample
  or trailer period is due, that is within the length announced by the last
  header, admitted or refused. Such a header pattern still ends the record in
  flight, which fails as a CRC failure (counted if admitted, flagged, and
  counted toward two failures in a row), and starts a record of the length it
  announces, unless the period declares a loss. As the second illegal period
  in a row it abandons the record in flight, and as the second failure in a
  row it fails the record and starts none.
- Any other pattern is illegal.

Loss
~~~~

The link is lost when

- two periods in a row are illegal,
- two records in a row fail their CRC, counting every record that the receiver
  frames, admitted or refused,
- the forwarded clock stops for 1 µs, or
- the host restarts the link through the ``RESET`` register while the link
  is up or a record is in hand.

A stopped clock is detected in the core domain. A toggle bit flips every 8
word clocks (67 ns), and only the board reset resets it.
The core samples it through a two-flop synchronizer, and 50 core clocks (1 µs)
without a change declare the clock stopped. The toggle lies outside the link
reset, so a link domain held in reset still shows whether its clock runs. A
stop shorter than 1 µs is caught only if it breaks the framing or the CRC.

The clock counts as back at the first toggle change that the core sees after a
detected stop. The slice passes the monitor's state to the clock block
(``link_clock_running``), which then starts the gearing and holds the link word
domain in reset until the start ends, within the bounds given in Assertion on a
clock edge. A core reset sets the state to running, and this does not start
the gearing. A start holds the word clock for 600 ns, less than the 1 µs that
declares a stop, so it is never counted as one.

From a detected stop until that start has ended, the link does not show
trained and admits nothing. It trains once after the return, from the start
on, and the start counts no loss.

- At every detected stop the bridge sets a hold and goes to its flush states,
  through a loss if the link is up or a record is in hand. It stays there
  while the hold is set, so ``LINK_STATUS`` bit 1 reads 0 and no header is
  admitted.
- The receiver takes the hold through a two-flop synchronizer on the word
  clock, which reads set while the link word domain is in reset, and stays in
  its settle state from the second word clock after the return. In those two
  word clocks a receiver that was one word clock short of trained at the stop
  can show trained for one word clock, which the bridge ignores.
- The bridge takes ``rst_link_n`` through a two-flop synchronizer and clears
  the hold once it has seen the reset asserted and then released, looking only
  from 18 core clocks (0.36 µs) after ``link_clock_running`` rises. A link
  reset that a start asserted while the clock was stopped is released by the
  first word clocks of the return, before that point.
- When the hold clears, the bridge flushes the FIFO again and reopens as after
  a loss.
- A core reset clears the hold.

A loss has these effects, in this order:

1. The record in flight is abandoned. If the bridge owns the SRAM, the partial
   landing is discarded and the SRAM stays with the bridge. If the beamformer
   owns it, the beamformer keeps it and finishes its emission.
2. ``LINK_LOSSES`` increments, and the link-loss flag goes to the open frame,
   or to the next frame opened if none is open. A loss that an admitted
   record declares goes to that record's frame instead (below).
3. The link-to-core FIFO is flushed by handshake (see Clocks and resets),
   which closes its write port and so holds the receiver in its settle state.
   While the clock is stopped the flush waits for it, and the rest of the core
   runs on.
4. The receiver trains again.
5. The bridge admits records again from the next sequence start. Headers
   before it are refused.

When a record's own failure declares the loss (the second CRC failure in a
row, or a cut by a header pattern that is the second failure in a row), that
record has ended and is not abandoned. It is judged like any failed record, and
the loss follows it. An admitted one counts in ``CRC_ERRORS``, and its frame
gets both the CRC flag and the link-loss flag, also when it is the frame's last
record. The frame opened after the loss does not get the link-loss flag from
it. A refused last record has had its frame's close requested at the refusal,
so the loss it declares goes to the next frame opened. The receiver sends such
a loss in the record's end entry, behind its samples, and shows the link
trained until the flush, so the bridge takes the loss in record order, also
when the record's header still waits for the SRAM.

The frame that was open at the loss lacks the abandoned record and every record
refused until the sequence start. Its close is requested at the loss, and it is
delivered with its flags once its admitted records have retired.

Bit slips
~~~~~~~~~

The frame pair runs in blocks of 12 equal bits, ones then zeros in a normal
period and zeros then ones in a header. Let the stream slip by ``s`` bits
against the receiver's period (0 < ``s`` < 24).

- If ``s`` is not 12, every 24-bit window holds the tail of one block, a whole
  block and the head of a third. No such window is 12 equal bits followed by 12
  of the other value, so every period is illegal and the loss follows two
  periods after the slip.
- If ``s`` is 12, a window holds the second half of one period and the first
  half of the next, so two normal periods read as a header. The period after
  such a false header is due as a sample period but reads as a header again,
  which is illegal, and the one after it does the same. The loss follows at most
  three periods after the slip. The false header is checked for frame
  boundaries like any other, so it can open a frame, which is then delivered
  with the link-loss flag.

A slip by a whole period keeps the framing and spoils only the record in
flight, whose CRC fails. A slip of the data pairs against the frame pair also
shows only in the CRC, and two such records in a row declare the loss.

Speed bridge and SRAM ownership
-------------------------------

The channel SRAM has exactly one owner: the speed bridge (landing) or the
beamformer. After reset the bridge owns it.

- The bridge admits a header only while it owns the SRAM, the link is trained,
  the accept bit (``CONTROL`` bit 0) is set, the record length in the header
  equals the record length register, and a sequence start has been seen since
  the last loss, core reset or setting of the accept bit. A sequence start
  that arrives while the accept bit is clear does not count. It then writes the
  record's samples, sample ``k`` of channel ``c`` to bank ``k mod 4`` at
  address ``k div 4`` of channel ``c``.
- A header that cannot be admitted is refused. Its periods are drained, the
  refusal counter increments and the refusal flag goes to its frame.
- A landed record whose CRC matches passes the SRAM to the beamformer. A record
  whose CRC fails is discarded, the SRAM stays with the bridge, the CRC error
  counter increments and the flag goes to its frame.
- The beamformer returns the SRAM when the accumulator has written the last
  pixel of the emission, so an emission never starts before the previous one
  has retired.
- A link loss never moves the SRAM. A record still landing is abandoned and
  the bridge keeps the SRAM. A record being beamformed finishes.
- After a loss the bridge admits again from the first sequence start it sees,
  even when that header is itself refused.
- The record-length test of a sequence-start header that takes a pending
  commit uses the committed value.

The link-to-core FIFO holds 512 entries of 96 bits (eight channels of one
sample period), 12.8 µs of link data, so a release up to 12 µs late still lands
the record without loss. A header that arrives while the beamformer owns the
SRAM waits in the FIFO. It is refused if the release comes more than 12.8 µs
after its arrival, and between 12 and 12.8 µs either outcome is allowed. The
receiver writes the core clock count of the header's arrival into its entry,
and the bridge refuses a header that still waits 620 core clocks (12.4 µs)
after it, whether it reached the head of the FIFO early or late. A release and
a waiting header in the same clock admit the header, and the SRAM never has two
owners. A waiting header is judged by the admission rules as they stand when
the SRAM returns, so it is refused if the accept bit was cleared while it
waited. A loss refuses a header that is still waiting, and the refusal is taken
before the loss, so it is counted and flagged in its frame.

The bridge holds the FIFO only for a waiting header, and otherwise reads one
entry per core clock, faster than the receiver writes (at most two entries per
50 ns period). No entry therefore stays in the FIFO much longer than 12.4 µs,
in which the receiver writes at most 500 entries, so the FIFO never fills,
whatever the traffic.

Frame boundaries
----------------

Frames are delimited by the emission counter as well as the sequence-start flag,
so a lost header can never merge two frames. Let ``N_src`` be the sources per
frame register and ``F0`` the first counter of the open frame. Every header that
the link receiver sees (admitted, refused or later failing its CRC) is checked
in record order:

1. It opens a new frame when no frame is open, when it carries the sequence
   start, or when
   ``(counter - F0) mod 2^24 >= N_src``.
2. A new frame gets ``F0 = counter`` with a sequence start, and
   ``F0 = counter - index`` without one, in which case its missing-start flag is
   set.
3. A counter that is not the previous counter plus one sets the counter-gap flag
   of the frame that the new record belongs to.

A frame's close is requested when a header opens the next frame, when a link
loss is declared, or when its record with ``counter - F0 = N_src - 1`` has been
beamformed, refused or has failed its CRC. A loss while no frame is open sets
the link-loss flag of the next frame opened, unless an admitted record declared
it (Loss). At the close request the frame takes its number and status words,
including the flags carried from frames dropped before it. The close takes
effect after the beamformer has retired every admitted record of the frame, so
the buffer swap never cuts an emission. A frame whose close is requested while
an earlier frame still waits for its record is dropped at once.

Frame delivery
--------------

At a frame close the buffers swap if the push of the previous frame has
finished, and the closed frame is pushed to the host at once, status first. If
the previous push has not finished, the closed frame is dropped: the dropped
counter increments, its flags are carried into the next frame that is
delivered, and the next frame reuses its buffer (its first emission writes).

A push has finished only when the host domain reports that the USB bridge has
taken the frame's last word. After a host-domain reset the push in flight
restarts at its frame's status word and keeps its frame number, so a frame can
reach the host twice but never in part, and frame numbers never decrease. The
first emission beamformed after any close, delivered or dropped, writes instead
of adding. A frame that no emission contributed to is still delivered, with an
empty mask and its full count of pixel words, all zero, and does not swap the
buffers.

Frame status
~~~~~~~~~~~~

======  =======  ============================================================
Word    Bits     Field
======  =======  ============================================================
0       31:0     frame number, one per closed frame (delivered or dropped)
1       15:0     mask of contributing source indices
1       16       refused record
1       17       CRC error
1       18       link loss
1       19       frames dropped before this one
1       20       missing sequence start
1       21       emission counter gap
1       31:22    zero
2       15:0     dropped frames since reset (saturating)
2       23:16    active configuration number
2       31:24    zero
3       8:0      depth samples per line
3       14:9     lines per plane
3       15       zero
3       31:16    first emission counter of the frame, bits 15:0
======  =======  ============================================================

Pixel words follow in the order plane, line, depth, one S18 pixel sign-extended
per 32-bit word. A frame has 2 · lines · depths pixel words, with lines and
depths from its status word 3 (36,864 words or 147,456 bytes at full size).

Host packet protocol
--------------------

Every transfer on the USB FIFO bridge is a 32-bit word. The host sends commands
and the slice sends packets.

=========================  ==================================================
Host command               Words
=========================  ==================================================
Register write             ``{8'h5A, 8'h01, addr[15:0]}``, data
Register read              ``{8'h5A, 8'h02, addr[15:0]}``
=========================  ==================================================

A packet starts with ``{8'hA5, type[7:0], length[15:0]}``, where ``length``
counts the words that follow.

======  ==================  =================================================
Type    Packet              Payload
======  ==================  =================================================
0x01    register read data  address (bits 15:0, upper bits zero), data
                            (length 2)
0x02    frame               4 status words, then the pixels (length
                            4 + 2 · lines · depths)
0x03    trace block         trace words read back from the SDRAM
0x04    abort               none (length 0), follows a packet padded after a
                            reset of its source
======  ==================  =================================================

A command word without the 0x5A marker, or with an unknown opcode, is dropped
and counted in the host error counter. A register read returns its packet
after any packet already started, so packets are never interleaved.

The slice takes up to eight command words ahead into a receive buffer and
carries the commands out one at a time in the order received. A command is
carried out with its register access, and a read's packet then goes out ahead
of any packet not yet started, so a write behind a read can take effect before
the read's packet has been sent. Taking a word therefore says nothing about
when an earlier command takes effect, but back-to-back commands never overtake
each other.

A packet cut by a reset of the domain that feeds it (a frame by a core reset, a
trace block by a memory reset) is padded with zero words to its length and
followed by an abort packet, so the host never loses count. Frame numbers
count from 0 after a core reset, so the host can tell a padded frame from the
frames after it. A host-domain reset
cuts the packet in flight without padding, and the first word sent after it is
a packet header. The host finds that header by its content, because no pixel
word can carry 0xA5 in bits 31:24 (bits 31:17 of a sign-extended S18 pixel are
equal). A host-domain reset loses the command it cuts, every command still
in the receive buffer and the answer of a read whose packet has not been sent,
and the host repeats them.

Register commit
---------------

The preset registers (geometry, sources, apodization, opening angle, sizes and
lane shift) are double: the host writes a shadow set, and the slice works from
an active set. Writing the commit register arms the shadow set, which becomes
active at the next sequence start, so a frame never mixes two presets.

- From the commit until activation the shadow set is locked. A write to it is
  refused, counted in the preset error counter and flagged in the status
  register, and the pending bit reads one.
- Writing the commit register with the cancel bit clears the pending bit and
  unlocks the shadow set.
- At activation the configuration number increments and every frame opened
  from then on carries it. The active tables are then loaded from the shadow
  set once no emission of the earlier set runs, and the shadow set stays
  locked until that copy completes.
- Activation happens at the first sequence-start header seen after the
  commit, admitted or refused. The active set itself changes only while the
  beamformer is idle, so an emission is never beamformed with two sets.
  Records of earlier frames still in the beamformer finish under the old set. A commit that takes effect in the same core clock as that
  header waits for the next sequence start.
- The header that takes a pending commit is checked for frame boundaries with
  the committed sources per frame and for its length with the committed record
  length. Status word 3 of every frame gives the lines and depths of the
  configuration named in word 2.
- A cancel in the clock of activation, or while the shadow set reloads, has no
  effect and is not counted.
- A commit while the set is pending has no further effect. A commit while the
  shadow set reloads is refused, counted in ``PRESET_ERRORS`` and flagged in
  ``STATUS`` bit 3. A write with both bits set cancels.
- A preset write outside the range of its register is refused and counted like
  a write to a locked set.

Trace capture
-------------

While capture runs, the trace unit writes one 32-bit word per core clock into
the SDRAM, so a capture lines up with the cycle model clock by clock. The
detailed fields follow one channel and one lane, chosen in ``TRACE_CONTROL``.
The lane valids and the conflict summary cover the whole slice.

=======  ======================================================================
Bits     Field
=======  ======================================================================
17:0     delay of the selected lane in the quad that the selected channel's
         gather takes in this clock, ``{k, f[5:2]}`` as sent to the gather (S14
         index, upper 4 bits of the 6-bit fraction)
18       delay valid, the selected gather takes a quad in this clock
19       walker empty, the selected delay generator has a pair in progress
         (from its ``pair_taken`` to the emission of its last quad) and its
         root FIFO is empty in this clock
20       stall, the selected gather holds its oldest quad (bank conflict or
         full lane FIFO)
21       conflict, the selected arbiter leaves a request ungranted because both
         ports of its bank are taken
22       any conflict, bit 21 for any of the 16 channels
26:23    lane valid, lane ``k`` sums a pixel in this clock (bit 23 is lane 0)
27       beamforming, the beamformer owns the SRAM
31:28    virtual-source index of the emission being beamformed, zero otherwise
=======  ======================================================================

Modes
~~~~~

``TRACE_CONTROL`` bits 1:0 select the mode, and bit 2 delays the start.

- Off (0, and the reserved value 3). An arm is refused.
- One-shot (1). Capture ends with the 8,388,608th word, when the SDRAM is full,
  and sets the full bit.
- Ring (2). After the 8,388,608th word capture wraps to address 0, sets the
  wrapped bit and runs until it is stopped.
- Start at sequence start (bit 2, with either mode). After the arm, capture
  waits and starts in the clock in which the beamformer takes the SRAM for a
  record whose header carried the sequence start.

Start, stop and full
~~~~~~~~~~~~~~~~~~~~

- An arm is accepted only while capture is enabled (``CONTROL`` bit 1), the
  mode is one-shot or ring, the memory is ready and no capture is armed or
  running. It clears ``TRACE_POSITION`` and ``TRACE_WORDS`` and latches
  ``TRACE_CONTROL``. Without bit 2, capture starts in the clock after the arm.
- A stop ends capture after the word of the clock in which it takes effect.
  Clearing ``CONTROL`` bit 1 acts as a stop.
- A word that finds the core-to-memory FIFO full ends capture before that word
  and sets the overflow bit, so the SDRAM always holds one unbroken run of
  clocks. With the bandwidth of the SDRAM section this happens only when the
  memory side has stopped.
- A core reset or a memory reset ends capture, which the host must arm again.
  After a memory reset the stopped-by-reset bit is set, and the last words
  entered before it, at most a FIFO depth, may be missing. The words already in
  the SDRAM stay readable.

Readback
~~~~~~~~

A readback sends ``TRACE_READ_LENGTH`` words from ``TRACE_READ_ADDRESS`` to the
host as one trace packet and then advances ``TRACE_READ_ADDRESS`` by the
length, modulo 2^23. It starts once capture has ended and the FIFO has drained
into the SDRAM, so a readback command right after a stop needs no wait. It is
refused while a capture is armed or running, while the memory is not ready or
while another readback is busy. After a ring capture that wrapped, the oldest
word is at ``TRACE_POSITION``. Otherwise the capture starts at address 0 and is
``TRACE_WORDS`` long.

SDRAM
-----

The trace memory is a 32 MB SDR SDRAM with a 32-bit bus at 100 MHz: 4 banks of
4,096 rows of 512 columns, 8,388,608 words in all. It takes 56 pins (clock,
CKE, CS_N, RAS_N, CAS_N, WE_N, two bank, twelve address, 32 data and four mask
lines).

Organization and commands
~~~~~~~~~~~~~~~~~~~~~~~~~

A trace word address ``w`` (23 bits) maps to column ``w[8:0]``, bank
``w[10:9]`` and row ``w[22:11]``. A capture therefore fills one 512-word page
at a time and moves through the four banks in turn, so the next row can be
opened in its own bank while the current page finishes.

- Mode register: burst length 8, sequential, CAS latency 3, burst writes.
- Writes go in bursts of 8 words from the core-to-memory FIFO, the row staying
  open until its page is full or a refresh is due.
- One auto refresh every 780 memory clocks (7.8 µs), after the burst in
  progress, which gives the 8,192 refreshes per 64 ms.
- After the board reset the controller waits 100 µs, precharges all banks,
  issues eight auto refreshes and sets the mode register. After a memory reset
  alone it skips the wait, unless the reset falls inside the power-up wait,
  which then starts again. Eight refreshes cover 62 µs, far more than a
  commanded reset and the restart take, so no content is lost.
- Readback reads bursts of 8 into the memory-to-host FIFO.

The figures below are assumed for a typical ×32 SDR part that runs at 100 MHz
with CAS latency 3. The data sheet of the fitted part replaces them.

==============================  ==================
Parameter                       Assumed
==============================  ==================
tRCD, tRP                       20 ns (2 clocks)
tWR                             2 clocks
tRC, auto refresh cycle         70 ns (7 clocks)
tRAS                            42 ns to 100 µs
tMRD                            2 clocks
Refresh                         8,192 per 64 ms
Input setup, hold               1.5 ns, 0.8 ns
Output valid (tAC), hold (tOH)  5.4 ns, 2.5 ns
==============================  ==================

Bandwidth
~~~~~~~~~

The peak is 4 bytes × 100 MHz = 400 MB/s. We allow the controller three idle
clocks per burst of 8 for its FIFO check and command issue, so that it need not
overlap commands with data, and count the row changes and refreshes of a
sequential write stream.

=====================================  ===============  ===============
Overhead                               Cost             Fraction kept
=====================================  ===============  ===============
Idle clocks per 8-word burst           3 clocks         8 of 11
Row change per page (64 bursts)        tWR + tRP +      704 of 710
                                       tRCD, 6 clocks
Refresh per 780 clocks                 14 clocks        766 of 780
=====================================  ===============  ===============

This gives 400 MB/s × 512 / 710 × 766 / 780 = 283 MB/s usable, the 280 MB/s of
the requirement, against 200 MB/s of trace, so the SDRAM runs at 71 % load. A
controller that issues its bursts back to back reaches about 388 MB/s. The
controller must sustain at least 283 MB/s of sequential writes, which is a
burst of 8 at least every 11 clocks between row changes and refreshes.

The longest pause in writing is a refresh right after a row change, under 25
memory clocks (250 ns), in which 13 trace words arrive. The core-to-memory FIFO
must therefore hold at least 64 words, and the 83 MB/s surplus drains the
backlog in under 1 µs.

A full capture of 33,554,432 bytes at 200 MB/s lasts 168 ms, which holds 20
whole frames of 8 ms (the requirement's "about 160 ms").

Clocks and resets
-----------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 10 40 34

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_link_edge``
     - 240 MHz
     - forwarded clock pair on a PCLK pin of bank 6, through ECLKSYNCB
     - IDDRX2F cells only
   * - ``clk_link_word``
     - 120 MHz
     - CLKDIVF, the edge clock divided by two
     - link receiver, write side of the link-to-core FIFO
   * - ``clk_core``
     - 50 MHz
     - PLL from the 25 MHz oscillator
     - slice core, registers, trace unit
   * - ``clk_mem``
     - 100 MHz
     - same PLL
     - SDRAM controller, root walkers of the delay generators and the plane
       scheduler (as ``clk_walker``)
   * - ``clk_host``
     - 100 MHz
     - clock output of the USB FIFO bridge, on a PCLK pin
     - command parser, packet framer

- The PLL runs its VCO at 600 MHz and divides it by 12 for ``clk_core`` and
  by 6 for ``clk_mem``. A second 100 MHz output, shifted by a phase that the
  clock block takes from the SDRAM timing budget, drives the SDRAM clock pin.
- The board reset counter runs on the oscillator clock itself, so it works
  before the PLL locks. No other logic uses that clock.
- The edge and word clocks meet only inside the gearing cells. Every other pair
  of clocks is asynchronous, core and memory included, because the ASIC will
  not relate them.
- The root walkers rely on no phase relation between ``clk_walker`` and
  ``clk_core``. They need ``clk_walker`` at least twice ``clk_core`` only for
  the full quad rate.
- The slice receives ``clk_link_word`` as a port at the link receiver's
  boundary. The divider belongs to the FPGA top level (or to the ASIC clock
  generator), and the slice divides no clock itself.
- The slice gates no clock at present. Its clock-gate wrapper
  (``slice_clock_gate``) takes ``enable`` or ``test_enable`` at each falling
  edge of ``clk_in`` and passes the next high phase when either was set, so both
  may change only while ``clk_in`` is high and must settle before its falling
  edge, where a library gate takes the same value.
  Until the first falling edge its output is undefined.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - From, to
     - Signals
     - Method
   * - link word, core
     - sample entries (96 bits)
     - gray-pointer FIFO of 512 entries, core side leads
   * - core, memory
     - trace words
     - gray-pointer FIFO of at least 64 words, core side leads
   * - core, host
     - frame packets
     - gray-pointer FIFO, core side leads
   * - core, host
     - core reset, which stops command reads
     - two-flop synchronizer
   * - memory, host
     - trace readback
     - gray-pointer FIFO, host side leads
   * - link word, core
     - trained, loss by framing or CRC
     - two-flop synchronizers
   * - link word, core
     - clock toggle
     - two-flop synchronizer, toggle outside the link reset
   * - link word, core
     - illegal period count
     - three-bit gray count outside the link reset, two-flop synchronizer
   * - link word, core
     - link reset, which ends the hold after a clock stop
     - two-flop synchronizer
   * - core, link word
     - core clock count for the arrival of headers
     - ten-bit gray count, two-flop synchronizer
   * - core, link word
     - receiver hold after a clock stop
     - two-flop synchronizer, set by the link reset
   * - core, link word
     - link restart, FIFO flush
     - reset synchronizer, flush handshake
   * - the two sides of each gray-pointer FIFO
     - the other side's reset, for the joint reset of pointers and handshake
     - reset synchronizer on each side, asserted only while both sides are in
       reset
   * - the two sides of each request and acknowledge handshake
     - the other side's reset, for the joint reset of the notice exchanges;
       the pending flag of each side, its notice and the answer to it
     - reset synchronizer on each side, asserted only while both sides are in
       reset; two-flop synchronizers
   * - host, core
     - register commands and read data, push finished
     - request and acknowledge handshake, data held stable
   * - core, memory
     - arm, stop, readback request, memory ready, readback done
     - request and acknowledge handshake, two-flop synchronizers
   * - memory, core
     - roots, one quad of 74 bits per entry
     - gray-pointer FIFO of 8 quads in each root walker, core side leads
   * - core, memory
     - pair request and acknowledge of each root walker
     - two-phase toggles, two-flop synchronizers
   * - core, memory
     - walker store words, ``depths`` and ``ddQ``
     - held stable from the pair request to its acknowledge, read by the
       walker side only in between
   * - core, memory
     - core reset to the walker side of every root walker
     - reset synchronizer on ``clk_mem`` (``rst_walker_n``)
   * - oscillator, all
     - board reset
     - asserted asynchronously, released by each domain's reset synchronizer
   * - oscillator, core, memory and host
     - reset of one domain alone
     - toggle and two-flop synchronizer, reset counted and asserted on the
       domain's clock
   * - oscillator, link word
     - link reset alone
     - asserted while the gearing start holds the word clock, released by a
       reset synchronizer
   * - core, oscillator
     - domain reset requests
     - two-flop synchronizer, levels held for at least eight core clocks
   * - core, oscillator
     - forwarded clock back after a detected stop
     - edge found on ``clk_core`` in the clock block, toggle and two-flop
       synchronizer

Every crossing path is bounded in the routed design to one period of the faster
of its two clocks, so the bits of a gray pointer or of held handshake data can
never be sampled a clock apart. The bound replaces the path analysis between
the two clocks and must be checked on the routed delays of every listed
crossing.

Each FIFO has a leading side, the core side or, for the memory-to-host FIFO,
the host side. A reset of either side, or a link loss for the link FIFO, starts
a flush:

1. A reset closes the port of its own side at once, and a link loss closes
   the leading port in the next clock. Each also sets a pending flag of that
   side, and the leading side takes both flags through two-flop
   synchronizers.
2. The leading side raises a flush request. The far side takes it through a
   two-flop synchronizer, closes its port on its own clock, and clears its
   pointers from the next clock on. The first clear raises the acknowledge,
   which returns through a two-flop synchronizer.
3. The leading side clears its pointers when it sees the acknowledge, and
   drops the request. The far side opens its port once it sees the request
   fall, and the leading side opens its port once the acknowledge has fallen.

A reset of one side alone moves no pointer, so the other side, which may still
be transferring, never sees a pointer jump. The pointers move to zero only in
steps 2 and 3, while both ports are closed. Request and acknowledge form a
four-phase handshake that only a reset of both sides together resets, so an
acknowledge always answers the request that is up. The logic on either side
sees its port close on its own clock, or under its own reset.

Each request and acknowledge handshake keeps the destination's request
synchronizer and acknowledge, and one exchange of reset notices for each side,
in a reset of both sides together. A reset of one side alone sets a pending
flag of that side. The flag reaches the side's exchange through a two-flop
synchronizer, which raises a notice to the other side and clears the flag on
its answer. A notice rises only once the answer to the one before has fallen,
so an answer from an earlier reset never clears a flag.

- A source reset abandons the request. The destination sees it fall through
  its synchronizer, so ``dst_valid`` can fall without ``dst_ready``, and
  answers the notice once its request sample is low. The source takes no word
  until the answer.
- A destination reset closes ``dst_valid`` at once, and the destination
  serves no request until the source has answered. The source sees the
  pending flag through a two-flop synchronizer and takes no word until the
  flag is cleared. A request taken before the reset stays acknowledged, and
  one not yet taken is offered again. With ``DROP_AT_DESTINATION_RESET`` the
  source drops the request that is up when it sees the flag, and answers only
  once it has dropped it, so the destination never takes a request raised
  before it had its answer.

Resets
~~~~~~

The board reset comes from the button and the PLL lock. A counter on the
oscillator clock holds it for 2^16 clocks (2.6 ms) after both are good, which
also covers the bounce of the button. It is asserted asynchronously in all five
domains and released by each domain's own synchronizer. A domain whose clock
does not run stays in reset, the host domain until the bridge clock runs and
the link domains until the forwarded clock runs and the gearing has started.
The gearing runs during the board reset, so that the link domains also see
clock edges in reset, and is started afresh when the board reset ends.

The host resets one domain alone through the ``RESET`` register. The write
completes first. The clock block then asserts the core, memory or host reset
on an edge of that domain's clock, holds it for 640 ns counted on that clock,
and releases it on an edge of the same clock, all within 2 µs of the write. A
link restart asserts the link reset during its gearing start and releases it
on the word clock after the start. The register holds each request for eight
core clocks, and the core request until the core reset arrives, because the
clock block samples them on the 25 MHz oscillator clock.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Domain
     - Reset alone by
     - In the domain
     - Seen by the other domains
   * - link edge
     - link restart, return of a stopped clock
     - Gearing start. The word clock stops while CLKDIVF is in reset, so the
       word domain is always reset with it.
     - as for the link word domain
   * - link word
     - link restart, return of a stopped clock
     - Receiver, trainer and FIFO write side restart, and the record in flight
       is abandoned. The clock toggle and the illegal-period count keep
       running.
     - The FIFO's write port closes, which the bridge takes as a loss while
       the link is up or a record is in hand. After a clock stop the reset
       ends the bridge's hold instead (Loss). Memory and host see nothing.
   * - core
     - ``RESET`` bit 1
     - Every register returns to its reset value (presets, counters,
       configuration number and trace registers). Capture ends, the SRAM
       returns to the bridge, no frame is open, and every FIFO with a core
       side is flushed, the root FIFOs of the walkers included. The walker
       side of every root walker is reset with the core. The
       bridge then admits from the next sequence start.
     - The link stays trained, loses the records that arrive during the flush
       and waits for the next header. The SDRAM and any readback run on. A
       frame packet in flight is padded to its length, and no command word is
       taken until the core is out of reset.
   * - memory
     - ``RESET`` bit 2
     - The controller restarts the SDRAM without the power-up wait, keeping its
       content. The trace and readback FIFOs are flushed.
     - Capture ends with the stopped-by-reset bit, and the memory reads not
       ready until the restart ends. A trace packet in flight is padded and
       the readback-cut bit set. The link sees nothing.
   * - host
     - ``RESET`` bit 3
     - Command parser and packet framer restart, and the bridge pins go idle.
       Every command word still in the receive buffer is lost, and so is the
       answer of a read whose packet has not been sent.
     - The push in flight restarts at its frame's status word once the host
       domain is back, keeping its frame number. A readback in flight is
       abandoned and the readback-cut bit set. A command whose last word was
       taken before the reset may or may not have run. The link sees nothing.

The walker side of every root walker runs on ``clk_mem`` but is reset with
the core. Its reset ``rst_walker_n`` is the core reset passed through one
reset synchronizer on ``clk_mem`` in ``slice_top``, asserted asynchronously
and released on ``clk_mem``. A memory reset alone therefore does not touch
the walkers, and an emission being beamformed runs on through it.
After a core reset the walker side is released two to three memory clocks
after the core side, well before the first pair request, which needs the 16
setup words of its pair.

A loss of PLL lock is a board reset. No port accepts a transfer while the logic
behind it is in reset:

- The receiver writes nothing into its FIFO while the link word domain or the
  FIFO's write side is in reset. The link has no flow control, so the records
  that arrive then are lost, and the loss flag covers them.
- The slice takes no command word from the bridge while the core or the host
  domain is in reset, and writes no word while the host domain is in reset.
- The SDRAM sees only deselect (CS_N high) with CKE high while the memory
  domain is in reset.
- Every FIFO port shows full or empty while its side is in reset, and from the
  clock in which that side learns of a flush until the flush ends.
- An arm or a readback is refused while the memory is not ready.

Assertion on a clock edge
^^^^^^^^^^^^^^^^^^^^^^^^^

A domain reset asserted alone must change at an edge of the domain's clock, or
while that clock is stopped, because logic that it leaves running samples the
registers it clears. Each crossing FIFO keeps the pointers and the storage
write port of a side out of that side's reset, so that the other side never
sees a pointer jump, and they sample the write enable and data of the logic
that the reset clears. A clear inside a write clock period could let the gray
pointer announce a word that the storage missed or took mixed from old and
cleared bits, and the reader could take that word before the flush reaches it.
The SDRAM, which runs through a memory reset, and the illegal-period count,
which only the board reset clears, sample cleared registers in the same way.
The board reset resets both sides of every crossing together, and the joint
resets then clear the pointers, so it may be asserted at any time.

- The core and memory clocks come from the PLL and run whenever the board is
  out of reset.
- A host reset requested just before the bridge clock stops is taken when the
  clock runs again, because its length is counted on that clock.
- The word clock stops at every gearing start and whenever the forwarded clock
  stops, so a link reset that waited for its edge might never arrive. Every
  link reset alone comes with a gearing start, and it is asserted one
  oscillator clock after the start has stopped the edge clock and reset
  CLKDIVF, so no word clock edge can catch the clear.

The reset inputs of ``slice_top`` set this rule for the clock block on the
FPGA and for the reset generator of the ASIC.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Input
     - Asserted alone
     - Released
   * - ``rst_core_n``
     - on a ``clk_core`` edge
     - on a ``clk_core`` edge
   * - ``rst_mem_n``
     - on a ``clk_mem`` edge
     - on a ``clk_mem`` edge
   * - ``rst_host_n``
     - on a ``clk_host`` edge
     - on a ``clk_host`` edge
   * - ``rst_link_n``
     - while ``clk_link_word`` is stopped, or on its edge
     - on a ``clk_link_word`` edge
   * - ``rst_mem_board_n``, ``rst_link_board_n``
     - never
     - on an edge of its clock

After every rise of ``link_clock_running`` the clock block or reset generator
must start the gearing within 0.3 µs, have ``rst_link_n`` asserted at 0.4 µs
after the rise, and release it once the start has ended. The bridge looks for
the assertion from 18 core clocks (0.36 µs) after the rise (Loss) and takes
the release that follows as the end of the start.

The FPGA clock block asserts the reset 220 to 300 ns after the rise. At most
it takes

- 20 ns, one core clock to find the rise on ``clk_core`` and flip the toggle
  of the return pulse,
- 80 ns, two oscillator clocks until the first synchronizer stage takes the
  toggle, one of them for a metastable sample,
- 200 ns, five oscillator clocks for the second stage, the pulse, steps 1 and
  2 of the start and the registered hold.

It holds the reset for 14 oscillator clocks (560 ns), so it releases it
0.78 µs after the rise at the earliest.

The board reset asserts all six inputs at once, at any time. An assertion on
an edge is a timed path. The reset tree and the clear-to-output delay of every
register that the reset clears must meet the setup time of the registers on
the same clock that sample it, so the ASIC flow must time these arcs and must
not set them false.
