import argparse
import contextlib
import os
import sys

import numpy as np

from model import geometry, records, slice as slice_model
from model.delays import emission_delays

# REGISTERS
ID = 0x000
CONTROL = 0x001
COMMIT = 0x002
STATUS = 0x003
RESET = 0x004
LINK_STATUS = 0x005
REFUSED = 0x008
CRC_ERRORS = 0x009
LINK_LOSSES = 0x00A
DROPPED = 0x00B
PRESET_ERRORS = 0x00C
HOST_ERRORS = 0x00D
FRAMES = 0x00E
EMISSIONS = 0x00F
LAST_CYCLES = 0x010
WORST_CYCLES = 0x011
ILLEGAL_PERIODS = 0x012
CLOCK_STOPS = 0x013
SCRATCH = 0x030

ID_VALUE = 0x5A42_0001
ALL = 0xFFFF_FFFF

# SCRIPT
# One line per step: op (8 bits), address (16), then three 32-bit arguments.
OPS = {
    "end": 0x00,
    "write": 0x01,        # address, data
    "read": 0x02,         # address, value, mask, compare (0 equal, 1 at most, 2 print)
    "poll": 0x03,         # address, value, mask, timeout us: until equal under mask
    "send": 0x04,         # first period, count
    "idle": 0x05,         # periods
    "drain": 0x06,        # until the link has sent everything queued
    "link_below": 0x07,   # periods: until fewer are queued
    "wait": 0x08,         # ns
    "stall": 0x09,        # us: the host takes no word for that long, the script goes on
    "frames": 0x0A,       # count, timeout us: until that many frame packets are checked
    "drift": 0x0B,        # offset, wander (both ppb, signed), wander period ns
    "bad_word": 0x0C,     # word sent as a command
    "leds": 0x0D,         # value, mask
    "led_toggles": 0x0E,  # count of led[3] changes
    "reset_wait": 0x0F,   # domain, released, timeout us, traffic required
    "slip": 0x10,         # bits, bits of the period sent before it, 1 to place it
    "clock_stop": 0x11,   # ns, bits slipped after it
    "drain_rate": 0x12,   # host drain, bytes per ms
    "host_hold": 0x13,    # 1 holds the host, 0 lets it drain
    "count": 0x14,        # which, value, 0, compare (0 equal, 1 at most)
    "send_as": 0x15,      # first period, count, emission counter
    "until": 0x16,        # signal, level, timeout us
    "hold_before": 0x17,  # words, timeout us: the host holds with that many of a frame packet left
    "gearing": 0x18,      # timeout us, 1 from now (else from the clock's return),
                          # 1 with LED 1 dark until the start's link reset is released
    "skew": 0x19,         # pair, ps late (signed): at the head of a script only
    "error_light": 0x1A,  # ns, timeout us, tolerance ns: LED 7 goes dark, lit for that long
}
COMPARE_EQUAL, COMPARE_AT_MOST, COMPARE_PRINT = 0, 1, 2

# Domains of reset_wait, probes of until and counts of count
LINK, CORE, MEMORY, HOST = 0, 1, 2, 3
BEAMFORMING, PUSH, CAPTURE, LANDING, WAITING, BRIDGE_FULL, COMMANDS = 0, 1, 2, 3, 4, 5, 6
LINK_UP = 7
PADDED, CUT, TRACE, TRACE_WORDS, ABORTS = 0, 1, 2, 3, 4

# TRACE REGISTERS
TRACE_CONTROL = 0x020
TRACE_COMMAND = 0x021
TRACE_STATUS = 0x022
TRACE_READ_ADDRESS = 0x025
TRACE_READ_LENGTH = 0x026

PERIOD_NS = 50
FIFO_HOLD_NS = 12_000             # a waiting header survives this long
EMISSION_PERIODS = 10_000         # 500 us at 2,000 emissions per second
CORE_NS = 20
ERROR_LIGHT_CLOCKS = 1 << 23      # LED 7 after an error (doc/interface.rst, LED table)


# PRESET REGISTERS

def preset_registers(reg):
    """(address, value) of every preset register, in the register map's order."""
    values = []
    for j in range(geometry.NUM_LINES):
        values += [(0x100 + 2 * j, reg["sin_theta"][j]), (0x101 + 2 * j, reg["cos_theta"][j])]
    for plane in range(geometry.NUM_PLANES):
        values += [(0x160 + 2 * plane, reg["cos_phi"][plane]),
                   (0x161 + 2 * plane, reg["sin_phi"][plane])]
    values += [(0x170, reg["r0"]), (0x171, reg["dr"]), (0x172, reg["t_start"]),
               (0x173, reg["tan2_alpha"]), (0x174, reg["lines"]), (0x175, reg["depths"]),
               (0x176, reg["sources"]), (0x177, reg["record_length"]),
               (0x178, reg["lane_shift"])]
    for s, (x, y) in enumerate(reg["centre"]):
        values += [(0x180 + 2 * s, x), (0x181 + 2 * s, y)]
    for v, (x, y, z) in enumerate(reg["source"]):
        values += [(0x1C0 + 4 * v, x), (0x1C1 + 4 * v, y), (0x1C2 + 4 * v, z),
                   (0x1C3 + 4 * v, reg["source_offset"][v])]
    for plane, rows in enumerate(reg["apodization"]):
        for s, row in enumerate(rows):
            for n, (start, slope, length) in enumerate(row):
                base = 0x400 + 32 * (16 * plane + s) + 4 * n
                values += [(base, start), (base + 1, slope), (base + 2, length)]
    return [(address, value & ALL) for address, value in values]


def swapped_sources(geom, picks):
    """A copy of geom whose source slots 0, 1, ... hold the committed sources in picks."""
    order = list(range(len(geom.phys["sources"])))
    for slot, pick in enumerate(picks):
        position = order.index(pick)
        order[slot], order[position] = order[position], order[slot]
    sources = [geom.phys["sources"][i] for i in order]
    offsets = [geom.phys["source_offsets"][i] for i in order]
    return geom.variant(sources=sources, source_offsets=offsets)


# SCENARIO

class Sequencer(slice_model.FrameSequencer):
    """The model's frame sequencer, with a record that a loss cuts after its header."""

    def abandoned(self, counter, index, sequence_start):
        """Frame boundaries and the counter gap of a header, without an outcome."""
        sources = int(self.geom.reg["sources"])
        closed = []
        frame = self.open
        if (frame is None
                or sequence_start
                or (counter - frame.first_counter) % slice_model.COUNTER_MODULUS >= sources):
            if frame is not None:
                closed.append(self._close())
            self._start(counter, index, sequence_start)
        if (self.previous_counter is not None
                and counter != (self.previous_counter + 1) % slice_model.COUNTER_MODULUS):
            self.open.flags.add("counter_gap")
        self.previous_counter = counter
        return closed


class Scenario:
    """Script, link periods and expected packets, built step by step.

    The frame sequencer of the model follows the same records in the same
    order, so every delivered frame packet is known when its records are
    added.
    """

    def __init__(self, geom, counter, noise, seed, idle):
        self.geom = geom
        self.active = geom
        self.script = []
        self.periods = []
        self.expected = []
        self.packet_starts = []
        self.notes = []
        self.sequencer = Sequencer(geom, config=0)
        self.counter = counter
        self.noise = noise
        self.random = np.random.default_rng(seed)
        self.idle = idle
        self.clean_records = {}
        self.stalled = False
        self.push_busy = False
        self.delivered = 0
        self.reset_counts()

    def reset_counts(self):
        self.counts = dict(frames=0, emissions=0, refused=0, crc=0, losses=0, dropped=0,
                           preset_errors=0, host_errors=0, stops=0, illegal=0)

    # steps
    def op(self, name, address=0, a=0, b=0, c=0, note=None):
        self.script.append((OPS[name], address & 0xFFFF, a & ALL, b & ALL, c & ALL))
        if note:
            self.notes.append(f"{len(self.script) - 1:5d}  {note}")

    def write(self, address, value):
        self.op("write", address, value)

    def read(self, address, value=0, mask=ALL, compare=COMPARE_EQUAL):
        self.op("read", address, value, mask, compare)

    def show(self, address):
        self.read(address, 0, 0, COMPARE_PRINT)

    def poll(self, address, value, mask=ALL, timeout_us=100):
        self.op("poll", address, value, mask, timeout_us)

    def until(self, signal, level=1, timeout_us=200, note=None, show=False):
        self.op("until", signal, level, timeout_us, int(show), note=note)

    def reset_wait(self, domain, released, timeout_us=20, traffic=False):
        self.op("reset_wait", domain, int(released), timeout_us, int(traffic))

    def count(self, which, value, compare=COMPARE_EQUAL):
        self.op("count", which, value, 0, compare)

    def frames(self, timeout_us):
        self.op("frames", 0, self.delivered, timeout_us,
                note=f"wait for {self.delivered} frame packets")

    def settle(self, timeout_us):
        self.op("drain")
        self.frames(timeout_us)

    def trained(self, timeout_us=200):
        self.poll(LINK_STATUS, 0x3, 0x3, timeout_us)

    def status_leds(self, error_lit, note):
        """LEDs 0, 1 and 2 lit, 4 and 5 dark and LED 7 as given; 3 and 6 not compared."""
        self.op("leds", 0, 0x87 if error_lit else 0x07, 0xB7, note=note)

    # records
    def record_samples(self, geom, index, length):
        key = (id(geom), index)
        if key not in self.clean_records:
            self.clean_records[key] = records.channel_records(geom, index, self.target_points(geom))
        samples = self.clean_records[key][:, :length].copy()
        if samples.shape[1] < length:
            samples = np.pad(samples, ((0, 0), (0, length - samples.shape[1])))
        if self.noise:
            samples += self.random.integers(-self.noise, self.noise + 1, samples.shape)
        return np.clip(samples, -2048, 2047)

    def target_points(self, geom):
        if geom.lines == geometry.NUM_LINES and geom.depths == geometry.NUM_DEPTHS:
            return records.default_targets(geom)
        picks = [(0, 2, 6), (0, 5, geom.depths * 2 // 3), (1, 1, geom.depths // 2),
                 (1, geom.lines - 2, geom.depths - 4)]
        return [records.pixel_target(geom, p, min(j, geom.lines - 1), max(0, min(i, geom.depths - 1)))
                for p, j, i in picks]

    def record(self, index, sequence_start=True, fault=None, idle=None, samples=None,
               declares_loss=False):
        """One emission on the link, with the outcome that fault gives it.

        'crc' corrupts a sample after the CRC, 'length' announces one sample
        more than the record length register, 'refused' is refused for a reason
        the caller arranges, 'abandon' is cut by a loss that the caller
        declares while the record lands, and 'lost' has its header period made
        illegal, so the receiver never sees the record. 'cut' sends half of the
        samples and then a header period where the next sample is due.
        declares_loss makes the failure of a 'crc' or 'cut' record the second
        in a row. A cut is modelled only as the second, because only then does
        its header start no record.
        """
        if fault == "cut" and not declares_loss:
            raise ValueError("a cut record must be the second failure in a row")
        length = int(self.active.reg["record_length"])
        sent = length + 1 if fault == "length" else length
        if samples is None:
            samples = self.record_samples(self.active, index, sent)
        periods = records.encode_record(samples, index, self.counter, sequence_start)
        if fault == "crc":
            frame, pairs = periods[1 + length // 2]
            pairs = list(pairs)
            pairs[3] ^= 1 << 7
            periods[1 + length // 2] = (frame, pairs)
        elif fault == "cut":
            following = (self.counter + 1) % slice_model.COUNTER_MODULUS
            cutting = records.header_slots(0, False, length, following)
            periods = periods[:1 + length // 2] + [(records.HEADER_FRAME,
                                                    records.pair_values(cutting))]

        first = len(self.periods)
        self.periods += periods
        self.op("send", 0, first, len(periods), int(fault == "lost"),
                note=f"record {self.counter:06x} index {index} start {int(sequence_start)} "
                     f"{fault or 'good'} config {self.sequencer.config}")
        self.op("idle", 0, self.idle if idle is None else idle)

        sent_record = dict(first=first, count=len(periods), index=index,
                           sequence_start=sequence_start, lanes=None)
        closed = []
        if fault == "lost":
            self.counts["illegal"] += 1
        elif fault == "abandon":
            closed = self.sequencer.abandoned(self.counter, index, sequence_start)
        else:
            if fault is None:
                lanes = slice_model.beamform_emission(self.active, index, samples)
                outcome = "beamformed"
                self.counts["emissions"] += 1
            elif fault in ("crc", "cut"):
                lanes, outcome = None, "crc_error"
                self.counts["crc"] += 1
                self.counts["illegal"] += int(fault == "cut")
            else:
                lanes, outcome = None, "refused"
                self.counts["refused"] += 1
            closed = self.sequencer.header(self.counter, index, sequence_start, outcome, lanes,
                                           declares_loss)
            self.counts["losses"] += int(declares_loss)
            sent_record["lanes"] = lanes
        for frame in closed:
            self.deliver(frame)
        self.counter = (self.counter + 1) % slice_model.COUNTER_MODULUS
        return sent_record

    def repeat(self, sent, idle):
        """A good record sent again from its stored periods under the next counter."""
        self.op("send_as", 0, sent["first"], sent["count"], self.counter,
                note=f"record {self.counter:06x} index {sent['index']} repeated")
        self.op("idle", 0, idle)
        self.counts["emissions"] += 1
        for frame in self.sequencer.header(self.counter, sent["index"], sent["sequence_start"],
                                           "beamformed", sent["lanes"]):
            self.deliver(frame)
        self.counter = (self.counter + 1) % slice_model.COUNTER_MODULUS

    def frame(self, sequence_start=True, faults=None):
        faults = faults or {}
        for index in range(int(self.active.reg["sources"])):
            self.record(index, sequence_start and index == 0, faults.get(index))

    def deliver(self, frame):
        self.counts["frames"] += 1
        words = self.sequencer.deliver(frame, push_finished=not self.push_busy)
        if words is None:
            self.counts["dropped"] += 1
            self.notes.append(f"       frame {frame.number} dropped")
            return
        packet = slice_model.frame_packet(words)
        self.packet_starts.append(len(self.expected))
        self.expected += packet
        self.delivered += 1
        self.notes.append(f"       frame {frame.number} delivered: status "
                          + " ".join(f"{w:08x}" for w in packet[1:5]))
        if self.stalled:
            self.push_busy = True

    def may_be_cut(self):
        """Let a core reset pad the last delivered packet (A6 in place of A5)."""
        start = self.packet_starts[-1]
        self.expected[start] = (self.expected[start] & 0x00FF_FFFF) | 0xA600_0000
        self.notes.append("       the last packet may be padded")

    # host
    def stall(self, microseconds):
        self.op("stall", 0, microseconds, note=f"host stalled for {microseconds} us")
        self.stalled = True

    def hold(self, busy=False):
        """Hold the host; busy when the last delivered frame's push is already held."""
        self.op("host_hold", 0, 1, note="host holds")
        self.stalled = True
        self.push_busy = busy

    def release(self):
        self.op("host_hold", 0, 0, note="host drains")
        self.stall_over()

    def stall_over(self):
        self.stalled = False
        self.push_busy = False

    # link and resets
    def link_loss(self):
        closed = self.sequencer.link_loss()
        assert not closed, "the scenario declares losses only between frames"
        self.counts["losses"] += 1

    def loss(self, stop=False):
        """A loss declared by the testbench's own fault, at any point."""
        for frame in self.sequencer.link_loss():
            self.deliver(frame)
        self.counts["losses"] += 1
        self.counts["stops"] += int(stop)

    def core_reset(self):
        """Model state as the core domain leaves its reset."""
        self.sequencer = Sequencer(self.geom, config=0)
        self.active = self.geom
        self.reset_counts()
        self.notes.append("       core reset")

    def counters(self, illegal=True):
        c = self.counts
        for address, value in ((FRAMES, c["frames"]), (EMISSIONS, c["emissions"]),
                               (REFUSED, c["refused"]), (CRC_ERRORS, c["crc"]),
                               (LINK_LOSSES, c["losses"]), (DROPPED, c["dropped"]),
                               (PRESET_ERRORS, c["preset_errors"]),
                               (HOST_ERRORS, c["host_errors"]), (CLOCK_STOPS, c["stops"])):
            self.read(address, value)
        if illegal:
            self.read(ILLEGAL_PERIODS, c["illegal"])
        else:
            self.show(ILLEGAL_PERIODS)
        for address in (LAST_CYCLES, WORST_CYCLES):
            self.show(address)


# CHECKS OF THE CHOSEN SIZES

def check_geometry(geom, sources):
    """Every delay inside the record and no accumulator overflow."""
    for source in sources:
        delays = emission_delays(geom, source)
        outside = int((~delays.in_record).sum())
        if outside:
            raise SystemExit(f"source {source}: {outside} delays fall outside the record of "
                             f"{geom.reg['record_length']} samples; choose r0 or depths so "
                             f"that every delay stays inside")


def preset(scenario, geom):
    writes = preset_registers(geom.reg)
    for address, value in writes:
        scenario.write(address, value)
    scenario.notes.append(f"       {len(writes)} preset writes")

    # read back one register of every format, negative values sign-extended
    picks = [0x100, 0x101, 0x160, 0x170, 0x171, 0x173, 0x174, 0x175, 0x176, 0x177, 0x178,
             0x180, 0x1C2, 0x1C3, 0x400, 0x401, 0x402, 0x400 + 32 * 31 + 4 * 7 + 1]
    table = dict(writes)
    for address in picks:
        scenario.read(address, table[address])


def start(scenario, geom, drift):
    scenario.op("drift", 0, *drift, note="link clock drift")
    scenario.read(ID, ID_VALUE)
    scenario.write(SCRATCH, 0xC3A5_5A3C)
    scenario.read(SCRATCH, 0xC3A5_5A3C)
    scenario.read(STATUS, 0x0000, 0xFF03)
    preset(scenario, geom)
    scenario.read(PRESET_ERRORS, 0)
    scenario.write(COMMIT, 1)
    scenario.read(STATUS, 0x0003, 0xFF0B)
    scenario.write(CONTROL, 1)
    scenario.poll(LINK_STATUS, 0x3, 0x3, 200)
    scenario.sequencer.config = 1


def short_scenario(args):
    base = geometry.load_geometry().with_sizes(lines=args.lines, depths=args.depths,
                                               sources=args.sources,
                                               record_length=args.record_length)
    second = swapped_sources(base, [8, 13])
    sources = range(args.sources)
    check_geometry(base, sources)
    check_geometry(second, sources)

    s = Scenario(base, args.counter, args.noise, args.seed, args.idle)
    start(s, base, (-100_000, 50_000, 37_000))
    record_ns = (args.record_length + 2 + args.idle) * PERIOD_NS
    frame_us = (args.sources * record_ns) // 1000 + 200

    # clean frames, the counter wrapping and then skipping one value
    s.frame()
    s.settle(frame_us)
    s.read(STATUS, 0x0104, 0xFF0F)
    s.counter = (s.counter + 1) % slice_model.COUNTER_MODULUS
    s.frame()
    s.settle(frame_us)
    s.status_leds(False, "pll locked, link trained, accept, no error yet")
    if args.scenario == "smoke":
        s.counters()
        return s

    # one CRC error, one refused record
    s.frame(faults={0: "crc"})
    s.frame(faults={0: "length"})
    s.settle(2 * frame_us)

    # link restart between frames
    s.write(RESET, 1)
    s.poll(LINK_LOSSES, 1, ALL, 20)
    s.op("wait", 0, 3000)
    s.poll(LINK_STATUS, 0x7, 0x7, 200)
    s.link_loss()
    s.frame()

    # a frame without its sequence start, then a second preset written across
    # a sequence start and committed
    s.frame(sequence_start=False)
    changed = [(a, v) for (a, v), (_, old) in zip(preset_registers(second.reg),
                                                  preset_registers(base.reg)) if v != old]
    half = len(changed) // 2
    for address, value in changed[:half]:
        s.write(address, value)
    s.frame()
    s.op("link_below", 0, args.sources * (args.record_length + 2 + args.idle) - 4,
         note="second preset across a sequence start")
    for address, value in changed[half:]:
        s.write(address, value)
    s.settle(4 * frame_us)
    s.write(COMMIT, 1)
    s.read(STATUS, 0x0103, 0xFF0B)
    s.write(changed[0][0], 0x12345)
    s.counts["preset_errors"] += 1
    s.read(STATUS, 0x010B, 0xFF0B)
    s.read(STATUS, 0x0103, 0xFF0B)
    s.read(changed[0][0], changed[0][1])
    s.active = second
    s.sequencer.geom = second
    s.sequencer.config = 2
    s.frame()
    s.settle(frame_us)
    s.read(STATUS, 0x0204, 0xFF0F)

    # host stalled: the next frame waits in its push, the one after it is
    # dropped with a CRC error, and the third carries both flags
    margin_us = 2 * FIFO_HOLD_NS // 1000 + 20
    s.stall(2 * args.sources * record_ns // 1000 + margin_us)
    s.frame()
    s.frame(faults={1: "crc"})
    s.op("drain")
    s.op("wait", 0, margin_us * 1000)
    s.frames(frame_us)
    s.stall_over()
    s.frame()
    s.settle(frame_us)

    # a bad command word
    s.op("bad_word", 0, 0x3C01_0030)
    s.counts["host_errors"] += 1
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.counters()
    s.read(STATUS, 0x0204, 0xFF0F)

    # A slower emission would make the next header wait past the FIFO's hold.
    s.read(WORST_CYCLES, (args.idle * PERIOD_NS + FIFO_HOLD_NS) // CORE_NS, ALL, COMPARE_AT_MOST)
    s.status_leds(True, "pll locked, link trained, accept, recent error")
    s.op("led_toggles", 0, s.delivered)
    return s


def full_scenario(args):
    geom = geometry.load_geometry()
    sources = range(int(geom.reg["sources"]))
    check_geometry(geom, sources)
    s = Scenario(geom, args.counter, args.noise, args.seed, 0)
    start(s, geom, (-100_000, 50_000, 370_000))

    # one frame at 2,000 emissions per second
    length = int(geom.reg["record_length"])
    for index in sources:
        s.record(index, index == 0, idle=EMISSION_PERIODS - (length + 2))
    for index in sources:
        s.poll(EMISSIONS, index + 1, ALL, 1000)
        s.show(LAST_CYCLES)
    s.settle(2000)
    s.counters()
    s.read(WORST_CYCLES, 13_405, ALL, COMPARE_AT_MOST)
    return s


def host_rate_scenario(args):
    """Full-size frames at 125 frames per second to a host draining 20 MB/s,
    then a 20 ms host stall with a CRC error and a refused record behind it."""
    geom = geometry.load_geometry()
    sources = int(geom.reg["sources"])
    check_geometry(geom, range(sources))
    s = Scenario(geom, args.counter, args.noise, args.seed, 0)
    start(s, geom, (-100_000, 50_000, 370_000))
    s.op("drain_rate", 0, 20_000, note="host drains 20 MB/s")
    length = int(geom.reg["record_length"])
    idle = EMISSION_PERIODS - (length + 2)
    frame_us = sources * EMISSION_PERIODS * PERIOD_NS // 1000

    # four frames, the last three repeating the records of the first
    sent = [s.record(index, index == 0, idle=idle) for index in range(sources)]
    for _ in range(3):
        for record in sent:
            s.repeat(record, idle)
    s.settle(2 * frame_us)
    s.read(DROPPED, 0)

    # The host stalls right after a whole frame. The next frame closes 8 ms
    # later and waits in its push until 7.4 ms after the stall, so the two
    # frames after it are dropped and the third is delivered.
    s.stall(20_000)
    for frame in range(4):
        for index, record in enumerate(sent):
            if frame == 1 and index == 5:
                s.record(index, False, fault="crc", idle=idle)
            elif frame == 2 and index == 9:
                s.record(index, False, fault="length", idle=idle)
            else:
                s.repeat(record, idle)
        if frame == 2:
            s.stall_over()
    s.settle(2 * frame_us)
    s.counters()
    s.read(WORST_CYCLES, 13_405, ALL, COMPARE_AT_MOST)
    return s


# CASES
# Each case scenario starts like the short one and ends with the counters.

def case_start(args, clean_frame=True):
    base = geometry.load_geometry().with_sizes(lines=args.lines, depths=args.depths,
                                               sources=args.sources,
                                               record_length=args.record_length)
    check_geometry(base, range(args.sources))
    s = Scenario(base, args.counter, args.noise, args.seed, args.idle)
    start(s, base, (-100_000, 50_000, 37_000))
    record_ns = (args.record_length + 2 + args.idle) * PERIOD_NS
    s.frame_us = (args.sources * record_ns) // 1000 + 200
    if clean_frame:
        s.frame()
        s.settle(s.frame_us)
    return s


def partial_frame(s):
    """First record of a frame beamformed, the second landing when this returns."""
    s.record(0)
    s.until(BEAMFORMING, 1, s.frame_us, note="first record beamformed")
    s.record(1, False, fault="abandon")
    s.until(LANDING, 1, s.frame_us, note="second record lands")


def resume(s, index=1):
    """Retrain, refuse a record without a sequence start, then a whole frame."""
    s.trained()
    s.read(LINK_STATUS, 0x7, 0x7)
    s.record(index, False, fault="refused")
    s.frame()
    s.settle(s.frame_us)


def link_reset_scenario(args):
    s = case_start(args)

    # link restart while a record lands, then a register access at the release
    partial_frame(s)
    s.write(RESET, 1)
    s.reset_wait(LINK, False, 20, traffic=True)
    s.reset_wait(LINK, True, 20)
    s.loss()
    s.read(LINK_LOSSES, s.counts["losses"])
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.read(LINK_STATUS, 0x1, 0x1)
    resume(s)

    # a second restart between frames
    s.write(RESET, 1)
    s.reset_wait(LINK, False, 20)
    s.reset_wait(LINK, True, 20)
    s.link_loss()
    s.read(LINK_LOSSES, s.counts["losses"])
    s.trained()
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def waiting_header_scenario(args):
    """F2: a header waiting for the SRAM when the link is lost is refused."""
    s = case_start(args)

    # link restart
    s.record(0, idle=1)
    s.record(1, False, fault="refused")
    s.until(WAITING, 1, s.frame_us, note="second header waits for the SRAM")
    s.write(RESET, 1)
    s.reset_wait(LINK, False, 20)
    s.reset_wait(LINK, True, 20)
    s.loss()
    s.read(LINK_LOSSES, s.counts["losses"])
    s.trained()
    s.frame()
    s.settle(s.frame_us)

    # forwarded clock stopped for 1.5 us
    s.record(0, idle=1)
    s.record(1, False, fault="refused")
    s.until(WAITING, 1, s.frame_us, note="second header waits for the SRAM")
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.poll(CLOCK_STOPS, s.counts["stops"], ALL, 20)
    s.trained()
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def core_reset_scenario(args):
    s = case_start(args)

    # core reset while an emission is beamformed; the commands sent during
    # the reset are taken in its first clocks after it
    s.record(0)
    s.until(BEAMFORMING, 1, s.frame_us)
    s.write(RESET, 2)
    s.reset_wait(CORE, False, 20, traffic=True)
    s.core_reset()
    s.read(SCRATCH, 0)
    s.read(FRAMES, 0)
    s.read(EMISSIONS, 0)
    s.read(STATUS, 0x0004, 0xFF0F)
    s.read(CONTROL, 0)
    s.write(0x178, 5)
    s.read(0x178, 5)
    s.read(PRESET_ERRORS, 0)
    for address, value in ((0x174, 48), (0x175, 384), (0x176, 16), (0x177, 4096), (0x170, 0)):
        s.read(address, value)

    # frames start again from number 0 under configuration 1
    start(s, s.geom, (-100_000, 50_000, 37_000))
    s.frame()
    s.settle(s.frame_us)
    s.read(STATUS, 0x0104, 0xFF0F)

    # core reset with part of a frame packet in the core-to-host FIFO; the
    # host takes words again at the release
    s.hold()
    s.frame()
    s.op("drain")
    s.until(PUSH, 1, s.frame_us, note="push waits for the host")
    s.until(BRIDGE_FULL, 1, 50)
    s.write(RESET, 2)
    s.reset_wait(CORE, False, 20)
    s.reset_wait(CORE, True, 20)
    s.release()
    s.may_be_cut()
    s.core_reset()
    s.read(FRAMES, 0)
    start(s, s.geom, (-100_000, 50_000, 37_000))
    s.frame()
    s.settle(s.frame_us)
    s.count(PADDED, 1)
    s.counters()
    return s


def memory_reset_scenario(args):
    s = case_start(args)

    # ring capture with records flowing
    s.write(TRACE_CONTROL, 2)
    s.write(CONTROL, 3)
    s.write(TRACE_COMMAND, 1)
    s.read(TRACE_STATUS, 0x42, 0x7F)

    # memory reset during the capture, register access at the release
    s.record(0)
    s.until(LANDING, 1, s.frame_us)
    s.write(RESET, 4)
    s.reset_wait(MEMORY, False, 20, traffic=True)
    s.reset_wait(MEMORY, True, 20)
    s.read(TRACE_STATUS, 0x20, 0x23)
    s.poll(TRACE_STATUS, 0x60, 0x63, 50)
    s.record(1, False)
    s.settle(s.frame_us)

    # the SDRAM keeps what was written: read part of it back
    s.write(TRACE_READ_LENGTH, 64)
    s.write(TRACE_COMMAND, 4)
    s.poll(TRACE_STATUS, 0x40, 0xC0, 50)
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.count(TRACE, 1)
    s.count(TRACE_WORDS, 64)

    # a new capture, stopped and read back
    s.write(TRACE_COMMAND, 1)
    s.read(TRACE_STATUS, 0x42, 0x7F)
    s.frame()
    s.settle(s.frame_us)
    s.write(TRACE_COMMAND, 2)
    s.read(TRACE_STATUS, 0x40, 0x63)
    s.write(TRACE_READ_ADDRESS, 0)
    s.write(TRACE_COMMAND, 4)
    s.poll(TRACE_STATUS, 0x40, 0xC0, 50)
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.count(TRACE, 2)
    s.count(TRACE_WORDS, 128)

    # memory reset during a readback: the packet is padded and marked cut
    s.write(TRACE_READ_LENGTH, 4096)
    s.write(TRACE_COMMAND, 4)
    s.op("wait", 0, 5000)
    s.write(RESET, 4)
    s.reset_wait(MEMORY, False, 20)
    s.reset_wait(MEMORY, True, 20)
    s.read(TRACE_STATUS, 0x200, 0x202)
    s.poll(TRACE_STATUS, 0x40, 0xC0, 50)
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.count(TRACE, 3)
    s.count(TRACE_WORDS, 128 + 4096)
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def host_reset_scenario(args):
    s = case_start(args)

    # The host stops in the middle of a frame packet, with more of it left in
    # the slice than the bridge buffers, and the next frame is dropped.
    s.frame()
    s.op("drain")
    s.until(PUSH, 1, s.frame_us)
    s.op("wait", 0, 2000)
    s.hold(busy=True)
    s.until(BRIDGE_FULL, 1, 50)
    s.frame(faults={0: "crc"})
    s.op("drain")
    s.op("wait", 0, 2 * FIFO_HOLD_NS)

    # host reset in mid-push; the host drains and reads at the release
    s.write(RESET, 8)
    s.reset_wait(HOST, False, 20, traffic=True)
    s.reset_wait(HOST, True, 20)
    s.release()
    s.read(SCRATCH, 0xC3A5_5A3C)
    s.frames(s.frame_us)
    s.count(CUT, 1)

    # the next frame carries the drop
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def slip_scenario(args, sizes, twelve=False):
    s = case_start(args)
    for bits in sizes:
        partial_frame(s)
        s.op("slip", 0, bits)
        s.loss()
        s.counts["illegal"] += 2
        s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
        resume(s)

    # A slip of 12 bits between records reads two idle periods as a header
    # of zeros (counter 0, index 0, length 1), which is refused and opens a
    # frame, and the next two periods are illegal.
    if twelve:
        s.op("drain")
        s.op("slip", 0, 12)
        for frame in s.sequencer.header(0, 0, False, "refused"):
            s.deliver(frame)
        s.counts["refused"] += 1
        s.loss()
        s.counts["illegal"] += 2
        s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
        resume(s)
    s.counters()
    return s


def false_header_record(s):
    """Samples whose every pair of periods, read 12 bits late, is a sequence
    start of the next counter with the record length of the register."""
    length = int(s.active.reg["record_length"])
    following = (s.counter + 1) % slice_model.COUNTER_MODULUS
    slots = np.zeros(16, dtype=np.int64)
    slots[0] = length - 1
    slots[1] = -2048                            # sequence start, index 0
    slots[2] = following >> 12
    slots[3] = following & 0xFFF
    return np.repeat(slots[:, None], length, axis=1)


def slip_in_record_scenario(args, phases):
    s = case_start(args)

    # A slip of 12 bits while a record lands makes every later window a
    # header pattern. The record's samples make that false header a legal
    # sequence start, which must still count as illegal, because a sample
    # period is due. Inserted after the first 1 to 12 bits of a period, the
    # slip turns that period into 24 ones, so the loss follows the next one.
    for phase in phases:
        s.record(0)
        s.until(BEAMFORMING, 1, s.frame_us, note="first record beamformed")
        s.record(1, False, fault="abandon", samples=false_header_record(s))
        s.until(LANDING, 1, s.frame_us, note="second record lands")
        s.op("wait", 0, 2000)
        s.op("slip", 0, 12, phase, 1, note=f"slip after {phase} bits of a period")
        s.loss()
        s.counts["illegal"] += 2
        s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
        resume(s)
    s.counters()
    return s


# Start of the second header after the first emission takes the SRAM, so that
# the header waits between 11 and 12 us. It is set from the emission time of
# the short sizes and checked by the testbench on every run.
FIFO_DEPTH_DELAY_NS = 4310


def fifo_depth_scenario(args):
    """F3: a header that waits just under 12 us is admitted, with the
    link-to-core FIFO filled to some 470 of its 512 entries behind it."""
    s = case_start(args)
    s.record(0, idle=1)
    s.until(BEAMFORMING, 1, s.frame_us, show=True)
    s.op("wait", 0, FIFO_DEPTH_DELAY_NS)
    s.record(1, False)
    s.until(WAITING, 1, 5, note="second header waits for the SRAM", show=True)
    s.op("wait", 0, 11_000)
    s.until(WAITING, 1, 0, note="still waiting after 11 us", show=True)
    s.until(BEAMFORMING, 0, 1, note="SRAM released within 12 us", show=True)
    s.settle(s.frame_us)

    # a frame at the usual spacing
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def core_restart(s):
    s.write(RESET, 2)
    s.reset_wait(CORE, False, 20)
    s.reset_wait(CORE, True, 20)
    s.core_reset()


def taken_report_scenario(args):
    """H6: the bridge takes the last words of a frame packet from before a
    core reset only after the next frame 0 has been written behind them."""
    s = case_start(args)
    core_restart(s)
    start(s, s.geom, (-100_000, 50_000, 37_000))

    # frame 0 pushed, its last two words left in the slice
    s.counter = 0x20
    s.frame()
    s.op("hold_before", 0, 2, s.frame_us, note="host holds before the last two words")
    s.stalled = True

    # Core reset under the held push. Only writes go to the slice until the
    # host drains, because a read would wait behind the held packet.
    core_restart(s)
    s.may_be_cut()
    for address, value in preset_registers(s.geom.reg):
        s.write(address, value)
    s.write(COMMIT, 1)
    s.write(CONTROL, 1)
    s.until(COMMANDS, 0, 500, note="every command taken")
    s.op("wait", 0, 1000)
    s.sequencer.config = 1
    s.counter = 0
    s.frame()
    s.op("drain")
    s.op("wait", 0, 60_000, note="new frame 0 written into the core-to-host FIFO")
    s.until(PUSH, 1, 1, note="its push waits behind the old packet")
    s.release()
    s.frames(s.frame_us)
    s.count(PADDED, 1, COMPARE_AT_MOST)
    s.counters()
    return s


def clock_stop_scenario(args):
    s = case_start(args)

    # a 0.5 us stop that keeps the framing loses nothing
    s.record(0)
    s.until(LANDING, 1, s.frame_us)
    s.op("clock_stop", 0, 500, 0)
    s.record(1, False)
    s.settle(s.frame_us)
    s.read(LINK_LOSSES, 0)

    # a 0.5 us stop that comes back 5 bits late breaks the framing
    partial_frame(s)
    s.op("clock_stop", 0, 500, 5)
    s.loss()
    s.counts["illegal"] += 2
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    resume(s)

    # a 1.5 us stop while a record lands
    partial_frame(s)
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.poll(CLOCK_STOPS, s.counts["stops"], ALL, 20)
    resume(s)

    # a 1.5 us stop while the beamformer owns the SRAM
    s.record(0)
    s.until(BEAMFORMING, 1, s.frame_us)
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.poll(CLOCK_STOPS, s.counts["stops"], ALL, 20)
    s.until(BEAMFORMING, 0, s.frame_us)
    resume(s)
    s.counters()
    return s


# A frame packet of 48 lines by 48 depths takes 184 us to push, longer than
# an emission (96 us). A frame that closes before the push of the one before
# it finishes is dropped, so the record after a refused sequence start waits
# this many periods to let the push end first.
PUSH_GAP = 5000


def long_emission_scenario(args):
    """H2, H3, P3 and P5, on 48 lines by 48 depths, so that an emission
    beamforms for longer than a record lands."""
    args = argparse.Namespace(**{**vars(args), "lines": 48, "depths": 48, "idle": 2400})
    s = case_start(args)
    base = s.geom

    # P3, P5: the last record of a frame refused while the first beamforms
    s.record(0, idle=1)
    s.record(1, False, fault="refused")
    s.frame()
    s.settle(2 * s.frame_us)

    # H2: loss while the beamformer owns the SRAM, then a sequence start
    # that waits past its limit and is refused
    s.counter = 0
    s.record(0, idle=1)
    s.until(BEAMFORMING, 1, s.frame_us)
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.trained()
    s.counter = 2
    s.record(0, True, fault="refused", idle=PUSH_GAP)
    s.record(1, False)
    s.settle(2 * s.frame_us)

    # H3: commit taken while an emission beamforms
    s.counter = 0
    s.record(0, idle=1)
    s.until(BEAMFORMING, 1, s.frame_us)
    second = base.variant(lane_shift=base.phys["lane_shift"] - 1)
    s.write(0x178, second.reg["lane_shift"])
    s.write(COMMIT, 1)
    s.read(STATUS, 0x0103, 0xFF0B)
    s.counter = 2
    s.active = second
    s.sequencer.geom = second
    s.sequencer.config = 2
    s.record(0, True, fault="refused", idle=PUSH_GAP)
    s.record(1, False)
    s.settle(2 * s.frame_us)
    s.read(STATUS, 0x0204, 0xFF0F)
    s.counters()
    return s


def handoff_scenario(args):
    s = case_start(args)
    base = s.geom

    # H1: counter restart across a loss, another preset committed
    s.counter = 0
    s.record(0, True, fault="crc")
    s.op("drain")
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.trained()
    second = base.variant(lane_shift=base.phys["lane_shift"] - 1)
    s.write(0x178, second.reg["lane_shift"])
    s.write(COMMIT, 1)
    s.read(STATUS, 0x0103, 0xFF0B)
    s.counter = 0
    s.active = second
    s.sequencer.geom = second
    s.sequencer.config = 2
    s.record(0, True, fault="crc")
    s.record(1, False)
    s.settle(s.frame_us)
    s.read(STATUS, 0x0204, 0xFF0F)

    # R1: a missed sequence start
    s.counter = 10
    s.record(0, True)
    s.record(1, False, fault="lost")
    s.record(0, True, fault="lost")
    s.record(1, False)
    s.settle(2 * s.frame_us)

    # R2: a refused first record; header 20 waits behind emission 19 past
    # its limit
    s.counter = 18
    s.record(0, True)
    s.record(1, False, idle=1)
    s.record(0, True, fault="refused")
    s.record(1, False)
    s.settle(2 * s.frame_us)

    # P1, P2, P4: flags of frames dropped behind a held push
    s.hold()
    s.frame()
    s.op("drain")
    s.until(PUSH, 1, s.frame_us)
    s.frame(faults={1: "crc"})
    s.frame(faults={0: "length"})
    s.op("drain")
    s.op("wait", 0, 2 * FIFO_HOLD_NS)
    s.release()
    s.frame()
    s.settle(2 * s.frame_us)

    # H4: back-to-back records of two samples, one depth per line
    short = base.variant(lane_shift=second.phys["lane_shift"], depths=1, record_length=2)
    for (address, value), (_, old) in zip(preset_registers(short.reg),
                                          preset_registers(second.reg)):
        if value != old:
            s.write(address, value)
    s.write(COMMIT, 1)
    s.read(STATUS, 0x0203, 0xFF0B)
    s.active = short
    s.sequencer.geom = short
    s.sequencer.config = 3
    # An emission of this geometry takes 15 to 21 us, far longer than a record,
    # so each record is sent 10 us into the emission before it, to wait for the
    # SRAM and take it at the release.
    for record in range(20):
        s.record(record % 2, record % 2 == 0, idle=1)
        if record == 0:
            s.until(BEAMFORMING, 1, 100)
        else:
            s.until(BEAMFORMING, 0, 100)
            s.until(BEAMFORMING, 1, 100)
        s.op("wait", 0, 10_000)
    s.settle(400)
    s.read(STATUS, 0x0304, 0xFF0F)
    s.counters()
    return s


# CLOSES, WAITING HEADERS, FAILED RECORDS AND GEARING STARTS

def sized(args, **sizes):
    return argparse.Namespace(**{**vars(args), **sizes})


@contextlib.contextmanager
def closes_dropped(s):
    """Frames closed in the block are dropped at once behind a frame that
    waits for its record, which the model takes as a running push."""
    busy = s.push_busy
    s.push_busy = True
    yield
    s.push_busy = busy


@contextlib.contextmanager
def closes_behind_push(s):
    """A frame delivered in the block starts a push that every later close in
    the block meets, so those frames are dropped."""
    stalled, busy = s.stalled, s.push_busy
    s.stalled = True
    yield
    s.stalled, s.push_busy = stalled, busy


def retired(s, beamformed=True):
    """Wait until the record just sent has landed and, if it is beamformed,
    has retired."""
    s.op("drain")
    if beamformed:
        s.until(BEAMFORMING, 1, 5, note="record landed")
        s.until(BEAMFORMING, 0, s.frame_us, note="record retired")
    else:
        s.op("wait", 0, 2000)


def spoil_crc(s, sent):
    """Flip a sample bit of a queued record after its CRC was taken."""
    place = sent["first"] + sent["count"] // 2
    frame, pairs = s.periods[place]
    pairs = list(pairs)
    pairs[3] ^= 1 << 7
    s.periods[place] = (frame, pairs)


def header_then_illegal(s, index, sequence_start):
    """A header period followed by two illegal periods where its samples are
    due. The header waits for the SRAM, and the loss refuses it."""
    length = int(s.active.reg["record_length"])
    samples = s.record_samples(s.active, index, length)
    first = len(s.periods)
    s.periods += records.encode_record(samples, index, s.counter, sequence_start)[:3]
    s.op("send", 0, first, 1, 0,
         note=f"record {s.counter:06x} index {index} start {int(sequence_start)} header only")
    s.op("send", 0, first + 1, 1, 1, note="illegal period")
    s.op("send", 0, first + 2, 1, 1, note="illegal period")
    for frame in s.sequencer.header(s.counter, index, sequence_start, "refused"):
        s.deliver(frame)
    s.counts["refused"] += 1
    s.counts["illegal"] += 2
    s.counter = (s.counter + 1) % slice_model.COUNTER_MODULUS


def refused_behind_waiting_scenario(args):
    """One source per frame: a sequence start waits for the SRAM past its
    limit while the frame ahead waits for its record, so the sequence start is
    refused and its frame is dropped at once."""
    s = case_start(sized(args, sources=1, depths=40))

    # b0 follows a0 at once and waits longer than 12.8 us
    s.record(0, idle=0)
    with closes_dropped(s):
        s.record(0, fault="refused")
    s.until(WAITING, 1, s.frame_us, note="b0 waits for the SRAM")
    s.op("wait", 0, 13_000)
    s.until(BEAMFORMING, 1, 0, note="a0 still beamformed 13 us after b0 arrived")
    s.settle(s.frame_us)

    # the frame after it
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def loss_behind_waiting_scenario(args):
    """A loss refuses a sequence start that waits for the SRAM while the last
    record of the frame ahead is beamformed, and drops its frame at once."""
    s = case_start(args)

    # record 1 and the header of b0 back to back, then two illegal periods
    s.record(0, idle=1)
    retired(s)
    s.record(1, False, idle=0)
    with closes_dropped(s):
        header_then_illegal(s, 0, True)
        s.loss()
    s.op("drain")
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    s.until(BEAMFORMING, 1, 0, note="record 1 still beamformed after the loss")
    s.until(BEAMFORMING, 0, s.frame_us)

    # the frames after it
    resume(s)
    s.counters()
    return s


# Depths per line and record start of back_to_back. Record 0 lands 2.1 us
# after its header arrives, and its emission must end between 12.8 us after
# header 4 arrived and 12 us after header 5 arrived, that is 19.05 to 20.35 us
# after it starts. On 8 lines by 112 depths it takes 986 or 987 core clocks,
# which the case checks on every run.
BACK_TO_BACK_DEPTHS = 112
BACK_TO_BACK_START = 160.0


def back_to_back_scenario(args):
    """Twelve records of 40 samples sent back to back, 2.1 us apart, while an
    emission takes about 20 us."""
    args = sized(args, sources=12, depths=BACK_TO_BACK_DEPTHS, record_length=40, idle=500)

    # Most delays fall outside a record this short. It starts 160 samples late,
    # where some 180 of the 1,792 pixels of every emission still read samples.
    base = (geometry.load_geometry()
            .with_sizes(lines=args.lines, depths=args.depths, sources=args.sources,
                        record_length=args.record_length)
            .variant(t_start=BACK_TO_BACK_START))
    s = Scenario(base, args.counter, args.noise, args.seed, args.idle)
    start(s, base, (-100_000, 50_000, 37_000))
    s.frame_us = args.sources * (args.record_length + 2 + args.idle) * PERIOD_NS // 1000 + 200
    s.frame()
    s.settle(s.frame_us)

    # Records 0 and 5 are admitted. Headers 1 to 4 wait past 12.8 us for the
    # release, and 6 to 11 past 12.8 us behind record 5.
    for index in range(12):
        s.record(index, index == 0, fault=None if index in (0, 5) else "refused", idle=0)
    s.until(BEAMFORMING, 1, 10, note="record 0 beamformed")
    s.op("wait", 0, 19_050)
    s.until(BEAMFORMING, 1, 0, note="record 0 beamformed for 19.05 us")
    s.until(BEAMFORMING, 0, 2, note="SRAM returned")
    s.read(LAST_CYCLES, 20_350 // CORE_NS, ALL, COMPARE_AT_MOST)
    s.settle(s.frame_us)
    s.read(LINK_LOSSES, 0)

    # a frame at the usual spacing
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


def crc_loss_scenario(args):
    """Four sources per frame: the second of two failing records declares the
    loss, once after a landed record and once after a refused one."""
    s = case_start(sized(args, sources=4))

    # a good sequence start, then records 1 and 2 with bad CRCs
    s.record(0, idle=1)
    retired(s)
    s.record(1, False, fault="crc", idle=1)
    retired(s, beamformed=False)
    s.record(2, False, fault="crc", idle=1, declares_loss=True)
    s.op("drain")
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    s.read(CRC_ERRORS, s.counts["crc"])
    resume(s)

    # record 1 refused for its length with a bad CRC, then an admitted
    # sequence start with a bad CRC
    s.record(0, idle=1)
    retired(s)
    spoil_crc(s, s.record(1, False, fault="length", idle=1))
    retired(s, beamformed=False)
    s.record(0, fault="crc", idle=1, declares_loss=True)
    s.op("drain")
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    s.read(CRC_ERRORS, s.counts["crc"])
    resume(s)
    s.counters()
    return s


def crc_loss_last_scenario(args):
    """Three sources per frame: the failure that declares the loss is that of
    the frame's last record, a CRC failure and then a cut by a header
    pattern. The case starts without a clean frame."""
    s = case_start(sized(args, sources=3), clean_frame=False)

    # a CRC failure between good records, then two in a row ending the frame
    s.frame(faults={1: "crc"})
    s.record(0)
    s.record(1, False, fault="crc")
    s.record(2, False, fault="crc", declares_loss=True)
    s.op("drain")
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    s.read(CRC_ERRORS, s.counts["crc"])
    resume(s, index=0)

    # a CRC failure, then the last record cut by a header pattern
    s.record(0)
    s.record(1, False, fault="crc")
    s.record(2, False, fault="cut", declares_loss=True)
    s.op("drain")
    s.poll(LINK_LOSSES, s.counts["losses"], ALL, 20)
    s.read(CRC_ERRORS, s.counts["crc"])
    s.read(ILLEGAL_PERIODS, s.counts["illegal"])
    resume(s, index=0)
    s.counters()
    return s


def double_close_scenario(args):
    """Three sources per frame: one refused header closes the open frame and
    its own frame in one clock."""
    s = case_start(sized(args, sources=3))

    # Records 0 and 1 retire, then a record of index 2 with a counter two above
    # the last and one sample too many. The frame it opens meets the push of the
    # frame it closes.
    s.record(0, idle=1)
    retired(s)
    s.record(1, False, idle=1)
    retired(s)
    s.counter += 1
    with closes_behind_push(s):
        s.record(2, False, fault="length")
    s.settle(s.frame_us)
    s.read(FRAMES, s.counts["frames"])
    s.read(DROPPED, s.counts["dropped"])
    s.frame()
    s.settle(s.frame_us)

    # the same while the push of an earlier frame is held, so both are dropped
    s.hold()
    s.frame()
    s.op("drain")
    s.until(PUSH, 1, s.frame_us)
    s.record(0, idle=1)
    retired(s)
    s.record(1, False, idle=1)
    retired(s)
    s.counter += 1
    s.record(2, False, fault="length")
    s.op("drain")
    s.op("wait", 0, 5000)
    s.release()
    s.frames(s.frame_us)
    s.read(FRAMES, s.counts["frames"])
    s.read(DROPPED, s.counts["dropped"])
    s.frame()
    s.settle(s.frame_us)
    s.counters()
    return s


# The gearing start must end within this time of the clock's return.
GEARING_US = 10


def gearing_scenario(args):
    """Forwarded-clock stops of 1.5 us in each state of the link, each followed
    by a gearing start and the next sequence start landing, with no register
    write after the stop."""
    s = case_start(args)

    # idle
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.op("gearing", 0, GEARING_US)
    resume(s)

    # landing
    partial_frame(s)
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.op("gearing", 0, GEARING_US)
    resume(s)

    # beamforming
    s.record(0)
    s.until(BEAMFORMING, 1, s.frame_us)
    s.op("clock_stop", 0, 1500, 0)
    s.loss(stop=True)
    s.op("gearing", 0, GEARING_US)
    s.until(BEAMFORMING, 0, s.frame_us)
    resume(s)

    # training, after a link restart and its own gearing start
    s.write(RESET, 1)
    s.link_loss()
    s.op("gearing", 0, 20, 1)
    s.until(LINK_UP, 0, 0, note="link not yet up")
    s.op("clock_stop", 0, 1500, 0)
    s.counts["stops"] += 1
    s.op("gearing", 0, GEARING_US)
    resume(s)

    # A slip breaks the framing, and the clock stops while the flush after the
    # loss waits for it.
    s.op("slip", 0, 5)
    s.loss()
    s.counts["illegal"] += 2
    s.until(LINK_UP, 0, 5, note="link lost")
    s.op("clock_stop", 0, 1500, 0)
    s.counts["stops"] += 1
    s.op("gearing", 0, GEARING_US)
    resume(s)
    s.counters()
    return s


# Points of the retraining after a loss at which the forwarded clock stops, in
# ns after LED 1 goes dark. Without a stop LED 1 lights again 640 to 660 ns
# after it went dark, and the receiver trains some 60 ns before that, so the
# last point stops it more than a period before its training ends.
RETRAINING_STOPS_NS = [0, 70, 140, 210, 280, 350, 420, 490]


def illegal_pair(s):
    """Two idle periods in a row with illegal framing, which declare a loss."""
    first = len(s.periods)
    s.periods += records.idle_periods(2)
    s.op("send", 0, first, 1, 1, note="illegal period")
    s.op("send", 0, first + 1, 1, 1, note="illegal period")
    s.loss()
    s.counts["illegal"] += 2


def stop_in_retraining_scenario(args):
    """A loss by two illegal periods, then a 2 us stop of the forwarded clock
    at a point of the retraining. After the return the link must train once,
    from the gearing start on, and land the frame sent as soon as LED 1
    lights."""
    s = case_start(args)
    for after_ns in RETRAINING_STOPS_NS:
        s.op("drain")
        illegal_pair(s)
        s.until(LINK_UP, 0, 5, note="loss")
        s.op("wait", 0, after_ns)
        s.op("clock_stop", 0, 2000, 0, note=f"clock stopped {after_ns} ns into the retraining")
        s.counts["stops"] += 1
        s.until(LINK_UP, 1, 20, note="LED 1 lit", show=True)
        s.frame()
        s.op("gearing", 0, GEARING_US, 0, 1)
        s.op("wait", 0, 2000, note="sequence start admitted")
        s.read(LINK_STATUS, 0x3, 0xF)
        s.read(LINK_LOSSES, s.counts["losses"])
        s.read(CLOCK_STOPS, s.counts["stops"])
        s.settle(s.frame_us)
    s.counters()
    return s


# ERROR LIGHT

def error_light_scenario(args):
    """One refused record, then LED 7 lit for 2^23 core clocks and dark again.

    The refused record is the last of its frame, so that the frame closes
    delivered and the refusal is the only event that lights LED 7; the
    counters at the end show it.
    """
    s = case_start(args)
    s.status_leds(False, "pll locked, link trained, accept, no error yet")
    s.frame(faults={int(s.active.reg["sources"]) - 1: "length"})
    s.settle(s.frame_us)
    s.status_leds(True, "pll locked, link trained, accept, recent error")
    light_ns = ERROR_LIGHT_CLOCKS * CORE_NS
    s.op("error_light", 0, light_ns, light_ns // 1000 + 1000, CORE_NS // 2,
         note="LED 7 dark 2^23 core clocks after it lit")
    s.status_leds(False, "pll locked, link trained, accept, no recent error")
    s.counters()
    return s


# PAIR SKEW
# Each pair's transitions move from the middle between clock edges by its own
# skew, positive when late. Pairs 0 to 7 carry data and pair 8 the frame. The
# skews hold from time zero, so the link trains under them.

def spread_skews(seed, size_ns):
    """Every pair size_ns early or late at random."""
    return list(size_ns * np.random.default_rng(seed).choice([-1.0, 1.0], 9))


def within_skews(seed, size_ns):
    """Every pair within size_ns of the middle at random."""
    return list(np.random.default_rng(seed).uniform(-size_ns, size_ns, 9))


def one_pair_skews(pair, ns):
    skews = [0.0] * 9
    skews[pair] = ns
    return skews


def skew_scenario(args, skews):
    """Legal idle periods until the link trains under the skews, then frames
    that each begin with a sequence start, every record admitted and
    beamformed."""
    base = geometry.load_geometry().with_sizes(lines=args.lines, depths=args.depths,
                                               sources=args.sources,
                                               record_length=args.record_length)
    check_geometry(base, range(args.sources))
    s = Scenario(base, args.counter, args.noise, args.seed, args.idle)
    for pair, ns in enumerate(skews):
        s.op("skew", pair, round(ns * 1000), note=f"pair {pair} skew {ns:+.3f} ns")
    start(s, base, (-100_000, 50_000, 37_000))
    record_ns = (args.record_length + 2 + args.idle) * PERIOD_NS
    s.frame_us = (args.sources * record_ns) // 1000 + 200

    # The counts are read before the frame packets are awaited, so that a
    # failing run shows which records the receiver lost. The wait lets the
    # last emission end (16.2 us on these sizes).
    for _ in range(3):
        s.frame()
        s.op("drain")
        s.op("wait", 0, 5000)
        s.read(CRC_ERRORS, s.counts["crc"])
        s.read(REFUSED, s.counts["refused"])
        s.read(EMISSIONS, s.counts["emissions"])
        s.settle(s.frame_us)
    s.counters()
    return s


# FILES

def write_files(scenario, out, label):
    os.makedirs(out, exist_ok=True)
    script_path = os.path.join(out, "script.hex")
    with open(script_path, "w") as handle:
        handle.write(f"// sim/top/stimulus.py {label} script: {len(scenario.script)} steps\n")
        for op, address, a, b, c in scenario.script + [(OPS["end"], 0, 0, 0, 0)]:
            handle.write(f"{op:02x}{address:04x}{a:08x}{b:08x}{c:08x}\n")
    records.write_link_periods(os.path.join(out, "link.hex"), scenario.periods or
                               records.idle_periods(1))
    with open(os.path.join(out, "expected.hex"), "w") as handle:
        handle.write(f"// sim/top/stimulus.py {label} frame packets: {scenario.delivered} packets, "
                     f"{len(scenario.expected)} words\n")
        for word in scenario.expected:
            handle.write(f"{word & ALL:08x}\n")
    with open(os.path.join(out, "notes.txt"), "w") as handle:
        handle.write("\n".join(scenario.notes) + "\n")
    return script_path


SCENARIOS = {
    "smoke": short_scenario,
    "short": short_scenario,
    "full": full_scenario,
    "link_reset": link_reset_scenario,
    "core_reset": core_reset_scenario,
    "memory_reset": memory_reset_scenario,
    "host_reset": host_reset_scenario,
    "slips_low": lambda args: slip_scenario(args, range(1, 9)),
    "slips_high": lambda args: slip_scenario(args, range(16, 24)),
    "slips_middle": lambda args: slip_scenario(args, [9, 10, 11, 13, 14, 15], twelve=True),
    "host_rate": host_rate_scenario,
    "clock_stop": clock_stop_scenario,
    "fifo_depth": fifo_depth_scenario,
    "taken_report": taken_report_scenario,
    "slip_in_record": lambda args: slip_in_record_scenario(args, [0, 13, 18, 23]),
    "slip_in_record_early": lambda args: slip_in_record_scenario(args, [6]),
    "waiting_header": waiting_header_scenario,
    "handoff": handoff_scenario,
    "long_emission": long_emission_scenario,
    "refused_behind_waiting": refused_behind_waiting_scenario,
    "loss_behind_waiting": loss_behind_waiting_scenario,
    "back_to_back": back_to_back_scenario,
    "crc_loss": crc_loss_scenario,
    "crc_loss_last": crc_loss_last_scenario,
    "double_close": double_close_scenario,
    "gearing": gearing_scenario,
    "stop_in_retraining": stop_in_retraining_scenario,
    "error_light": error_light_scenario,
    "skew_spread_1": lambda args: skew_scenario(args, spread_skews(1, 0.94)),
    "skew_spread_2": lambda args: skew_scenario(args, spread_skews(2, 0.94)),
    "skew_spread_3": lambda args: skew_scenario(args, spread_skews(3, 0.94)),
    "skew_spread_4": lambda args: skew_scenario(args, spread_skews(4, 0.94)),
    "skew_spread_5": lambda args: skew_scenario(args, spread_skews(5, 0.94)),
    "skew_one_late": lambda args: skew_scenario(args, one_pair_skews(5, 1.0)),
    "skew_one_early": lambda args: skew_scenario(args, one_pair_skews(2, -0.9)),
    "skew_within": lambda args: skew_scenario(args, within_skews(1, 0.52)),
    "skew_edge_late": lambda args: skew_scenario(args, [0.70] * 9),
    "skew_edge_both": lambda args: skew_scenario(args, [0.70, -0.70] * 4 + [0.70]),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Stimulus and expected packets of the top testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS), default="short")
    parser.add_argument("--lines", type=int, default=8)
    parser.add_argument("--depths", type=int, default=24)
    parser.add_argument("--sources", type=int, default=2)
    parser.add_argument("--record-length", type=int, default=512)
    parser.add_argument("--idle", type=int, default=300, help="idle periods after a short record")
    parser.add_argument("--counter", type=lambda text: int(text, 0), default=0xFFFFFE,
                        help="emission counter of the first record")
    parser.add_argument("--noise", type=int, default=300, help="uniform noise added to records")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", type=int, help="flip bit 0 of this expected word, to see "
                        "the testbench fail")
    args = parser.parse_args(argv)

    scenario = SCENARIOS[args.scenario](args)
    if args.plant is not None:
        word = args.plant % len(scenario.expected)
        packet = max(n for n, first in enumerate(scenario.packet_starts) if first <= word)
        if word == scenario.packet_starts[packet]:
            raise SystemExit("plant a word after a packet header")
        scenario.expected[word] ^= 1
        print(f"planted in frame packet {packet}, expected {scenario.expected[word]:08x}")
    write_files(scenario, args.out, args.scenario)
    c = scenario.counts
    print(f"{args.scenario}: {len(scenario.script)} steps, {len(scenario.periods)} link periods, "
          f"{c['frames']} frames ({scenario.delivered} delivered, {c['dropped']} dropped), "
          f"{c['emissions']} beamformed, {len(scenario.expected)} expected words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
