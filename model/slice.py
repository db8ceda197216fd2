import numpy as np

from model.delays import emission_delays
from model.fixed import saturate

LANE_BITS = 14
PIXEL_BITS = 18
COUNTER_MODULUS = 1 << 24
PACKET_MARKER = 0xA5
FRAME_PACKET = 0x02
REGISTER_PACKET = 0x01


# PIXEL LANES

def lane_round(total, shift):
    """floor((total + 2^(shift-1)) / 2^shift)."""
    return (total + (1 << (shift - 1))) >> shift


def interpolate(x0, x1, fraction, bits):
    """Linear interpolation in 2^-bits sample units (S16.0 for 4 bits, S18.0 for 6)."""
    return (x0 << bits) + fraction * (x1 - x0)


def emission_lanes(geom, record, delays):
    """S14 lane outputs [plane, line, depth] of one emission.

    record is [channel, sample] of S12 integers and delays comes from
    emission_delays for the same geometry and source.
    """
    record = np.asarray(record, dtype=np.int64)
    if record.min() < -2048 or record.max() > 2047:
        raise ValueError("record samples must be S12")
    length = int(geom.reg["record_length"])
    if record.shape[1] < length:
        raise ValueError(f"record holds {record.shape[1]} samples, the register says {length}")
    index = np.clip(delays.k, 0, length - 2)
    channel = np.arange(record.shape[0])[None, None, None, :]
    x0 = record[channel, index]
    x1 = record[channel, index + 1]
    bits = delays.fraction_bits
    interpolated = interpolate(x0, x1, delays.f, bits)
    product = np.where(delays.in_record, interpolated * delays.weight[:, None, :, :], 0)
    total = product.sum(axis=-1)                                   # S39 for 6 bits
    # the lane shift register keeps its scale for any fraction width
    shift = int(geom.reg["lane_shift"]) + bits - 4
    out = saturate(lane_round(total, shift), LANE_BITS)
    return np.where(delays.gate, out, 0)


def beamform_emission(geom, source, record, **options):
    return emission_lanes(geom, record, emission_delays(geom, source, **options))


def accumulate(lane_images):
    """S18 frame from the lane outputs of its emissions, first one written."""
    frame = None
    for lanes in lane_images:
        frame = np.array(lanes, dtype=np.int64) if frame is None else frame + lanes
    if frame is None:
        return None
    if frame.min() < -(1 << (PIXEL_BITS - 1)) or frame.max() >= 1 << (PIXEL_BITS - 1):
        raise OverflowError("accumulated pixel leaves S18")
    return frame


# FRAMES

class Frame:
    def __init__(self, first_counter, config, lines, depths):
        self.number = None
        self.first_counter = first_counter
        self.config = config
        self.lines = lines
        self.depths = depths
        self.mask = 0
        self.flags = set()
        self.pixels = np.zeros((2, lines, depths), dtype=np.int64)
        self.dropped = False


FLAG_BITS = {"refused": 16, "crc_error": 17, "link_loss": 18, "dropped_before": 19,
             "missing_start": 20, "counter_gap": 21}


class FrameSequencer:
    """Frame boundaries, flags and delivery, in record order.

    Every header that the link receiver sees goes to header() with its outcome
    ("beamformed" with its lane outputs, "refused" or "crc_error"), and
    declares_loss when the record's own failure declares a link loss. Closed
    frames come back from header() and close(), and go to deliver() with the
    host's state at the swap.
    """

    def __init__(self, geom, config=0):
        self.geom = geom
        self.config = config
        self.open = None
        self.previous_counter = None
        self.closed = 0
        self.dropped_total = 0
        self.carried = set()
        self.pending_loss = False

    def _close(self):
        frame = self.open
        self.open = None
        frame.number = self.closed
        self.closed += 1
        return frame

    def _start(self, counter, index, sequence_start):
        first = counter if sequence_start else (counter - index) % COUNTER_MODULUS
        frame = Frame(first, self.config, self.geom.lines, self.geom.depths)
        if not sequence_start:
            frame.flags.add("missing_start")
        if self.pending_loss:
            frame.flags.add("link_loss")
            self.pending_loss = False
        self.open = frame

    def header(self, counter, index, sequence_start, outcome, lanes=None, declares_loss=False):
        sources = int(self.geom.reg["sources"])
        closed = []
        frame = self.open
        if (frame is None
                or sequence_start
                or (counter - frame.first_counter) % COUNTER_MODULUS >= sources):
            if frame is not None:
                closed.append(self._close())
            self._start(counter, index, sequence_start)
        frame = self.open

        if (self.previous_counter is not None
                and counter != (self.previous_counter + 1) % COUNTER_MODULUS):
            frame.flags.add("counter_gap")
        self.previous_counter = counter

        if outcome == "beamformed":
            frame.mask |= 1 << index
            frame.pixels = frame.pixels + lanes
        elif outcome == "refused":
            frame.flags.add("refused")
        elif outcome == "crc_error":
            frame.flags.add("crc_error")
        else:
            raise ValueError(f"unknown outcome {outcome}")

        # An admitted record that declares the loss takes the flag into its
        # own frame, even as the frame's last record. A refused one leaves the
        # loss to the open frame or to the next one opened.
        if declares_loss and outcome == "crc_error":
            frame.flags.add("link_loss")
            closed.append(self._close())
            return closed
        if declares_loss and outcome != "refused":
            raise ValueError("only a failed record declares a loss")

        if (counter - frame.first_counter) % COUNTER_MODULUS == sources - 1:
            closed.append(self._close())
        if declares_loss:
            closed += self.link_loss()
        return closed

    def link_loss(self):
        """A declared loss closes the open frame, or flags the next one."""
        if self.open is None:
            self.pending_loss = True
            return []
        self.open.flags.add("link_loss")
        return [self._close()]

    def close(self):
        return [self._close()] if self.open is not None else []

    def deliver(self, frame, push_finished=True):
        """Status and packet words of a delivered frame, or None if it is dropped."""
        if not push_finished:
            frame.dropped = True
            self.dropped_total += 1
            self.carried |= frame.flags | {"dropped_before"}
            return None
        frame.flags |= self.carried
        self.carried = set()
        status = frame_status(frame, self.dropped_total)
        return status + pixel_words(frame.pixels)


def frame_status(frame, dropped_total):
    flags = 0
    for flag in frame.flags:
        flags |= 1 << FLAG_BITS[flag]
    return [frame.number & 0xFFFFFFFF,
            (frame.mask & 0xFFFF) | flags,
            min(dropped_total, 0xFFFF) | (frame.config & 0xFF) << 16,
            (frame.depths & 0x1FF) | (frame.lines & 0x3F) << 9
            | (frame.first_counter & 0xFFFF) << 16]


def pixel_words(pixels):
    """S18 pixels in plane, line, depth order, sign-extended to 32 bits."""
    return [int(v) & 0xFFFFFFFF for v in np.asarray(pixels).reshape(-1)]


def frame_packet(words):
    return [(PACKET_MARKER << 24) | (FRAME_PACKET << 16) | len(words)] + words


def register_packet(address, data):
    return [(PACKET_MARKER << 24) | (REGISTER_PACKET << 16) | 2, address & 0xFFFF,
            data & 0xFFFFFFFF]
