import argparse
import json
import math
import sys
from fractions import Fraction

import numpy as np

from model import delays, geometry, records, slice as slice_model, walker
from model.fixed import from_unsigned, rnd, saturate, shift_round, to_hex
from tests.model import faults

RANDOM_SEED = 20261220


# ROUNDING

def check_rounding():
    rng = np.random.default_rng(RANDOM_SEED)
    values = [Fraction(int(n), 1 << 10) for n in rng.integers(-1 << 20, 1 << 20, 2000)]
    values += [Fraction(-3, 2), Fraction(-1, 2), Fraction(1, 2), Fraction(3, 2), Fraction(0)]
    for value in values:
        expected = math.floor(value * 16 + Fraction(1, 2))
        assert rnd(float(value), 4) == expected, f"rnd({value}, 4)"
    integers = [int(n) for n in rng.integers(-1 << 40, 1 << 40, 2000)]
    integers += [-3, -2, -1, 0, 1, 2, 3]
    for shift in (1, 2, 8, 22, 31):
        for value in integers:
            expected = math.floor(Fraction(value, 1 << shift) + Fraction(1, 2))
            assert shift_round(value, shift) == expected, f"shift_round({value}, {shift})"
            assert slice_model.lane_round(value, shift) == expected, \
                f"lane_round({value}, {shift}) = {slice_model.lane_round(value, shift)}"
    array = np.array(integers, dtype=np.int64)
    assert (slice_model.lane_round(array, 22)
            == np.array([shift_round(v, 22) for v in integers])).all(), "lane_round on arrays"
    assert saturate(9000, 14) == 8191 and saturate(-9000, 14) == -8192 and saturate(5, 14) == 5
    assert to_hex(-1, 18) == "3ffff" and from_unsigned(0x3FFFF, 18) == -1
    return f"{len(values)} rnd, {5 * len(integers)} shift and lane roundings against exact fractions"


# CRC AND LINK

def crc_serial(words):
    """Bit-serial CRC-32/MPEG-2 over 32-bit words, MSB first."""
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((crc >> 31) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFFFFFF
            if feedback:
                crc ^= records.CRC_POLYNOMIAL
    return crc


def check_crc():
    value = records.crc32_bytes(b"123456789")
    assert value == 0x0376E6E7, f"check value {value:08x}"
    rng = np.random.default_rng(RANDOM_SEED)
    record = rng.integers(-2048, 2048, (16, 37))
    periods = records.encode_record(record, 5, 0x123456, True)
    words = []
    for _, pairs in periods[:-1]:
        words += records.period_words(pairs)
    crc = crc_serial(words)
    trailer = periods[-1][1]
    slots = [(trailer[n // 2] >> (12 if n % 2 == 0 else 0)) & 0xFFF for n in range(16)]
    carried = (slots[0] << 20) | (slots[1] << 8) | (slots[2] >> 4)
    assert carried == crc, f"trailer CRC {carried:08x}, serial CRC {crc:08x}"
    assert slots[2] & 0xF == 0 and not any(slots[3:]), "trailer spare bits"
    return f"CRC-32/MPEG-2 of '123456789' = 0x{value:08X}; trailer CRC 0x{crc:08X} matches serial"


def check_link_format():
    record = np.zeros((16, 4), dtype=np.int64)
    record[0, 0] = -1
    record[1, 0] = 0x123
    record[15, 3] = 0x7FF
    periods = records.encode_record(record, 9, 0xABCDEF, False)
    assert len(periods) == 6, "header, 4 samples, trailer"
    frame, pairs = periods[0]
    assert frame == 0x000FFF, "header framing"
    assert pairs[0] == (0x009 << 12) | 0x003, f"header slots 0, 1: {pairs[0]:06x}"
    assert pairs[1] == (0xDEF << 12) | 0xABC, f"header slots 2, 3: {pairs[1]:06x}"
    frame, pairs = periods[1]
    assert frame == 0xFFF000 and pairs[0] == 0xFFF123, f"sample pair 0: {pairs[0]:06x}"
    assert periods[4][1][7] == 0x0007FF, "channel 15 in the low half of pair 7"
    words = records.period_words([0xABCDEF] + [0] * 7)
    assert [w >> 28 for w in words] == [0xA, 0xB, 0xC, 0xD, 0xE, 0xF], "pair 0 nibble order"
    assert records.period_words([0] * 7 + [0x900000])[0] == 0x9, "pair 7 in bits 3:0"
    start = records.encode_record(record, 0, 7, True)[0][1][0]
    assert start >> 12 == 0x800, "sequence-start bit"
    return "header, sample and trailer slots, framing and word order"


# WALKER

def walk_errors(q0, dq0, ddq, depths):
    """Largest output error (samples) against sqrt(Q), with D checked against math.isqrt."""
    run = walker.ring_walk(np.array(q0), np.array(dq0), np.array(ddq), depths)
    q = walker.exact_q(np.array(q0), np.array(dq0), np.array(ddq), depths)
    exact = np.array([[math.isqrt(max(int(v) >> 4, 0)) for v in row] for row in q.tolist()])
    assert np.array_equal(run.d, exact), "D differs from isqrt(floor(Q / 16))"
    assert (run.slots[1:] == 1).all(), "a depth after the first takes a second slot"
    root = np.sqrt(np.maximum(q, 0) / float(1 << 16))
    return np.abs((2 * run.d + 1) / 128.0 - root).max()


def check_random_quadratics():
    rng = np.random.default_rng(RANDOM_SEED)
    setups = []
    for n in range(3000):
        theta = rng.uniform(-1.2, 1.2)
        phi = rng.uniform(-math.pi, math.pi)
        u = [rnd(math.sin(theta) * math.cos(phi), 16), rnd(math.sin(theta) * math.sin(phi), 16),
             rnd(math.cos(theta), 16)]
        q = [rnd(c, 4) for c in rng.uniform([-600, -600, -600], [600, 600, 700])]
        r0 = rnd(rng.uniform(0, 400), 4)
        dr = rnd(rng.uniform(0.25, 8.0), 8)
        setups.append(walker.line_setup(u, q, r0, dr, normalize=n % 2 == 0))
    q0, dq0, ddq = (list(column) for column in zip(*setups))
    error = walk_errors(q0, dq0, ddq, 256)
    assert error <= 2.0 ** -7 + 1e-12, f"output error {error}"
    return f"3000 random lines x 256 depths, D exact, output error {error:.5f}"


def check_adversarial_lines():
    # lines through a focus and grazing it, with dr up to the 8-sample limit
    cases = []
    for dr in (0.25, 1.0, 4.0, 8.0):
        for miss in (0.0, 0.01, 0.1, 0.5, 2.0):
            for focus in (37.0, 325.0, 1200.0, 3800.0):
                r0 = max(focus - dr * 40.3, 0.0)
                u = [0, 0, 1 << 16]
                q = [rnd(miss, 4), 0, rnd(focus, 4)]
                cases.append(walker.line_setup(u, q, rnd(r0, 4), rnd(dr, 8)))
    q0, dq0, ddq = (list(column) for column in zip(*cases))
    error = walk_errors(q0, dq0, ddq, 96)
    assert error <= 2.0 ** -7 + 1e-12, f"output error {error}"
    return (f"{len(cases)} lines through or beside a focus, dr 0.25 to 8, D exact, "
            f"output error {error:.5f}")


def check_range_conditions():
    # Each setup lies just outside one range condition and must be refused.
    u = [0, 0, 1 << 16]
    inside = walker.line_setup(u, [0, 0, rnd(4000.0, 4)], rnd(3990.0, 4), rnd(8.0, 8))
    walker.ring_walk(*([value] for value in inside), 3)
    refused = {
        "dr above 8 samples": walker.line_setup(u, [0, 0, 0], rnd(100.0, 4), rnd(8.0 + 2 ** -8, 8)),
        "distance of 4,096 samples": walker.line_setup(u, [0, 0, 0], rnd(4095.0, 4), rnd(1.0, 8)),
    }
    for name, setup in refused.items():
        try:
            walker.ring_walk(*([value] for value in setup), 3)
        except ValueError:
            continue
        raise AssertionError(f"walker accepted a setup with {name}")
    return "dr 8 samples and distance 4,000 samples accepted; " + ", ".join(refused) + " refused"


def check_setup_normalization():
    # the projection is divided by |u|, so a pixel on the source has Q near 0
    worst = 0.0
    for degrees in np.linspace(-40, 40, 161):
        theta = math.radians(degrees)
        for phi_degrees in (0.0, 33.0, 45.0, 90.0):
            phi = math.radians(phi_degrees)
            exact = [math.sin(theta) * math.cos(phi), math.sin(theta) * math.sin(phi),
                     math.cos(theta)]
            u = [rnd(c, 16) for c in exact]
            r0 = rnd(520.0, 4)
            q = [rnd(520.0 * c, 4) for c in exact]
            q0, _, _ = walker.line_setup(u, q, r0, 1024)
            offset = np.array(q) / 16.0 - 520.0 * np.array(exact)
            worst = max(worst, abs(q0 / 2.0 ** 16 - offset @ offset))
    assert worst < 2e-3, f"Q at the source off by {worst} sample^2"
    return f"Q0 on a source at 520 samples within {worst:.2e} sample^2 of the exact square"


# GEOMETRY

def check_geometry_file():
    committed = geometry.load_geometry()
    fresh = geometry.committed_geometry()
    assert committed.to_json() == json.loads(json.dumps(fresh.to_json())), \
        "tests/cases/geometry.json differs from model/geometry.py"
    reg = committed.reg
    assert reg["sin_theta"][0] == rnd(math.sin(math.radians(-29.375)), 16)
    assert reg["cos_phi"] == [65536, 0] and reg["sin_phi"] == [0, 65536]
    assert reg["r0"] == 256 and reg["dr"] == 1024 and reg["tan2_alpha"] == 16384
    assert reg["centre"][5] == [-16 * 16, -16 * 16]
    assert reg["source"][9] == [48 * 16, -48 * 16, 325 * 16]
    assert reg["source_offset"][12] == 520 * 64
    weights = delays.apodization_weights(committed)
    assert weights.shape == (2, 384, 16) and weights.min() >= 0 and weights.max() <= 65536
    deep = weights[0, -1]
    return (f"geometry.json is current; deepest weights inner {deep[5] / 65536:.3f}, "
            f"edge {deep[1] / 65536:.3f}, corner {deep[0] / 65536:.3f}")


def check_delay_assembly():
    geom = geometry.load_geometry().with_sizes(lines=8, depths=96)
    count = 0
    for source in (2, 6, 9, 14):
        result = delays.emission_delays(geom, source)
        assert (result.d_rx_fine == 2 * result.d_rx + 1).all(), "receive output 2 D + 1"
        assert (result.d_tx_fine == 2 * result.d_tx + 1).all(), "transmit output 2 D + 1"
        loop_tx = delays.transmit_time(geom, source, result.d_tx, result.sigma)
        t_tx = loop_tx + (result.sigma > 0) - geom.reg["t_start"]
        assert (result.t_tx == t_tx).all(), "transmit time rounded up"
        assert (result.d_rx_out == result.d_rx).all(), "receive rounded down"
        assert (result.tau_fine == 2 * result.tau64).all(), "delay exact at 2^-6"
        assert (result.k * 64 + result.f == result.tau64).all(), "k and 6-bit f"
        count += result.tau64.size
    return f"{count} delays: tau = t_tx + D_rx exactly, with the output digit 2 D + 1"


# FRAMES

def check_frames():
    geom = geometry.load_geometry().with_sizes(lines=8, depths=4, sources=4)
    ones = np.ones((2, 8, 4), dtype=np.int64)
    sequencer = slice_model.FrameSequencer(geom, config=3)
    closed = []
    for counter, index in ((100, 0), (101, 1), (102, 2), (103, 3)):
        closed += sequencer.header(counter, index, index == 0, "beamformed", ones * (index + 1))
    assert len(closed) == 1 and closed[0].mask == 0xF and closed[0].number == 0
    words = sequencer.deliver(closed[0])
    assert words[:4] == [0, 0xF, 3 << 16, 4 | 8 << 9 | 100 << 16], \
        f"status {[hex(w) for w in words[:4]]}"
    assert words[4] == 10 and len(words) == 4 + 64
    assert slice_model.frame_packet(words)[0] == 0xA5020044

    # lost start, a gap and a refusal in a frame that is dropped
    closed = sequencer.header(105, 1, False, "refused")
    assert not closed and sequencer.open.first_counter == 104, "frame from counter - index"
    closed = sequencer.header(107, 3, False, "beamformed", ones)
    assert len(closed) == 1 and closed[0].mask == 0x8, "the last source closes the frame"
    assert sequencer.deliver(closed[0], push_finished=False) is None
    closed = sequencer.header(108, 0, True, "crc_error")
    assert not closed and sequencer.open.flags == {"crc_error"}
    closed = sequencer.link_loss()
    assert len(closed) == 1 and sequencer.open is None, "a loss closes the open frame"
    words = sequencer.deliver(closed[0])
    flags = words[1] >> 16
    expected = {"refused", "crc_error", "link_loss", "dropped_before", "missing_start",
                "counter_gap"}
    assert flags == sum(1 << (slice_model.FLAG_BITS[f] - 16) for f in expected), f"{flags:b}"
    assert words[0] == 2 and words[2] & 0xFFFF == 1

    # a repeated sequence start opens a frame of its own
    closed = sequencer.header(109, 0, True, "beamformed", ones)
    closed += sequencer.header(109, 0, True, "beamformed", ones)
    assert len(closed) == 1 and closed[0].mask == 0x1, "every sequence start opens a frame"

    # a CRC failure that declares the loss as the last record of its frame
    sequencer = slice_model.FrameSequencer(geom, config=3)
    sequencer.header(200, 0, True, "beamformed", ones)
    sequencer.header(201, 1, False, "beamformed", ones)
    sequencer.header(202, 2, False, "crc_error")
    closed = sequencer.header(203, 3, False, "crc_error", declares_loss=True)
    assert len(closed) == 1 and closed[0].flags == {"crc_error", "link_loss"}, \
        "the declaring record's frame takes the loss"
    closed = sequencer.header(204, 0, False, "refused")
    assert not closed and "link_loss" not in sequencer.open.flags, "the loss flags one frame"

    # a refused record that declares it leaves the flag to the next frame
    sequencer.header(205, 1, False, "refused")
    sequencer.header(206, 2, False, "crc_error")
    closed = sequencer.header(207, 3, False, "refused", declares_loss=True)
    assert len(closed) == 1 and "link_loss" not in closed[0].flags, "refused declaring record"
    sequencer.header(208, 0, True, "beamformed", ones)
    assert sequencer.open.flags == {"link_loss"}, "loss of a refused record on the next frame"
    return "frame close, status words, packet header, drop and flag carry, declared losses"


def check_lane_saturation():
    geom = geometry.load_geometry().with_sizes(lines=8, depths=64, record_length=4096)
    result = delays.emission_delays(geom, 3)
    result.gate[:] = True
    result.in_record[:] = True
    result.weight[:] = 65536
    full = np.full((16, 4096), -2048, dtype=np.int64)
    low = slice_model.emission_lanes(geom, full, result)
    high = slice_model.emission_lanes(geom, full * 0 + 2047, result)
    assert low.min() == -8192 and high.max() == 8188, f"{low.min()} {high.max()}"
    loud = geom.variant(lane_shift=21)
    low21 = slice_model.emission_lanes(loud, full, result)
    high21 = slice_model.emission_lanes(loud, full * 0 + 2047, result)
    assert low21.min() == -8192 and high21.max() == 8191, f"shift 21: {low21.min()} {high21.max()}"
    return (f"16 full-scale channels give {low.min()} and {high.max()} at shift 22, "
            f"and saturate at shift 21")


CHECKS = [check_rounding, check_crc, check_link_format, check_random_quadratics,
          check_adversarial_lines, check_range_conditions,
          check_setup_normalization, check_geometry_file, check_delay_assembly, check_frames,
          check_lane_saturation]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", help="replace one model function by a wrong one")
    args = parser.parse_args()
    faults.apply(args.fault)
    failed = 0
    for check in CHECKS:
        name = check.__name__.replace("check_", "")
        try:
            print(f"PASS {name}: {check()}")
        except Exception as error:         # any crash is a failure too
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(CHECKS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
