import argparse
import importlib.util
import os
import re
import sys
from types import SimpleNamespace

import numpy as np

from model.delays import (NORMALIZE_RECEIVE, apodization_weights, emission_delays, receive_setup,
                          sample_index)
from model.geometry import load_geometry
from model.walker import line_setup, receive_word, ring_walk

LANES = 4
TAG_BITS = 14
DIST_BITS = 20
INDEX_BITS = 14
SETUP_BITS = 108
RANDOM_RECORD = 4096


def package_constant(name, path="rtl/slice/slice_pkg.sv"):
    with open(path) as handle:
        match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)", handle.read())
    if not match:
        raise ValueError(f"{path}: no {name}")
    return int(match.group(1))


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack(fields):
    """Concatenate (value, bits) pairs, first pair most significant."""
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def tag(plane, group, depth):
    return pack([(plane, 1), (group, 4), (depth, 9)])


def segment_word(start, slope, length):
    return pack([(length, 9), (slope, 18), (start, 17)])


def transmit_quad(quad_tag, gate, t_tx):
    """gate and t_tx are per lane, lane 0 first."""
    return pack([(quad_tag, TAG_BITS)] + [(g, 1) for g in reversed(gate)]
                + [(t, DIST_BITS) for t in reversed(t_tx)])


def receive_quad(quad_tag, weight, gate, active, tau64, fraction_bits):
    """The lanes' index and fraction come from the delay tau64 (2^-6)."""
    lanes = []
    for lane_active, tau in zip(active, tau64):
        k, f = sample_index(int(tau), fraction_bits)
        lanes.append(pack([(lane_active, 1), (k, INDEX_BITS), (f, fraction_bits)]))
    return pack([(quad_tag, TAG_BITS), (weight, 17)] + [(g, 1) for g in reversed(gate)]
                + [(value, 15 + fraction_bits) for value in reversed(lanes)])


def write_run(path, ddq, record_length, depths, setup, tx, rx, fraction_bits):
    os.makedirs(path, exist_ok=True)
    pairs = len(setup) // 16
    with open(os.path.join(path, "params.txt"), "w") as handle:
        handle.write(f"{ddq} {record_length} {depths} {len(setup)} {len(tx)} {pairs}\n")
    rx_digits = (TAG_BITS + 17 + LANES + LANES * (15 + fraction_bits) + 3) // 4
    for name, words, digits in (("setup.hex", setup, SETUP_BITS // 4), ("tx.hex", tx, 25),
                                ("rx.hex", rx, rx_digits)):
        with open(os.path.join(path, name), "w") as handle:
            handle.write("".join(f"{word:0{digits}x}\n" for word in words))


# SELECTION

def select_geometry(args):
    geom = load_geometry(args.geometry)
    if args.lines is None and args.depths is None and args.first_line == 0 and args.dr is None:
        return geom
    lines = args.lines or geom.lines
    theta = geom.phys["theta_deg"][args.first_line:args.first_line + lines]
    return geom.variant(theta_deg=theta, lines=lines, depths=args.depths or geom.depths,
                        dr=geom.phys["dr"] if args.dr is None else args.dr)


def focus_variants(geom, source):
    """The review's lines through and beside a front source, from the model's
    delay check: eight lines in two planes, with the committed r0 and with r0
    moved so that a depth sample lands on the source."""
    folder = os.path.join("tests", "model")
    sys.path.insert(0, folder)
    spec = importlib.util.spec_from_file_location("check_delays",
                                                  os.path.join(folder, "check_delays.py"))
    check = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(check)
    return [("r0-committed", check.source_lines(geom, source)),
            ("r0-on-source", check.source_lines(geom, source, check.focus_start(geom, source)))]


def parse_list(text, count):
    if text == "all":
        return list(range(count))
    return [int(item) for item in text.split(",")]


# VECTORS

def write_vectors(geom, channels, sources, out_dir, fraction_bits):
    """One directory per channel: parameters, setup words, transmit quads and
    expected receive quads."""
    reg = geom.reg
    lines, depths = geom.lines, geom.depths
    pairs = lines // 8
    runs = {source: emission_delays(geom, source, fraction_bits=fraction_bits)
            for source in sources}
    q0, dq0, ddq = receive_setup(geom, NORMALIZE_RECEIVE)
    planes = q0.shape[0]
    if len(set(ddq.ravel().tolist())) != 1:
        raise ValueError("every receive walker has the same ddQ")
    quads = 0
    for channel in channels:
        setup, tx, rx = [], [], []
        for source in sources:
            delays = runs[source]
            for plane in range(planes):
                segments = reg["apodization"][plane][channel]
                for pair in range(pairs):
                    setup += [segment_word(*segment) for segment in segments]
                    setup += [receive_word(q0[plane, line, channel], dq0[plane, line, channel])
                              for line in range(8 * pair, 8 * pair + 8)]
                    for depth in range(depths):
                        for context in range(2):
                            group = 2 * pair + context
                            lane_lines = [4 * group + lane for lane in range(LANES)]
                            gate = [bool(delays.gate[plane, line, depth]) for line in lane_lines]
                            quad_tag = tag(plane, group, depth)
                            tx.append(transmit_quad(quad_tag, gate,
                                                    [delays.t_tx[plane, line, depth]
                                                     for line in lane_lines]))
                            lanes = []
                            for line, g in zip(lane_lines, gate):
                                active = g and bool(delays.in_record[plane, line, depth, channel])
                                lanes.append(pack([(active, 1),
                                                   (delays.k[plane, line, depth, channel], INDEX_BITS),
                                                   (delays.f[plane, line, depth, channel],
                                                    fraction_bits)]))
                            rx.append(pack([(quad_tag, TAG_BITS),
                                            (delays.weight[plane, depth, channel], 17)]
                                           + [(g, 1) for g in reversed(gate)]
                                           + [(value, 15 + fraction_bits)
                                              for value in reversed(lanes)]))
        write_run(os.path.join(out_dir, f"channel{channel:02d}"), int(ddq.flat[0]),
                  reg["record_length"], depths, setup, tx, rx, fraction_bits)
        quads += len(rx)
    return quads


# RANDOM LINES

def random_segments(rng, depths):
    """Up to eight apodization segments, the rest of the eight words zero."""
    count = int(rng.integers(1, 9))
    segments = []
    for _ in range(count):
        start = int(rng.integers(0, (1 << 16) + 1))
        slope = int(rng.integers(-(1 << 17), 1 << 17))
        length = int(rng.integers(1, max(2, min(512, 2 * depths // count))))
        segments.append((start, slope, length))
    return segments + [(0, 0, 0)] * (8 - count)


def random_walkers(rng, r0, dr, depths):
    """Q0, dQ0, ddQ and the roots of eight lines through random targets, or
    None when a line leaves the range of the receive rings. A third of the targets lie within two samples of their line,
    where Q falls to zero or a little below."""
    walkers = []
    for _ in range(8):
        theta = rng.uniform(0.0, 0.6)
        phi = rng.uniform(0.0, 2.0 * np.pi)
        axis = np.array([np.sin(theta) * np.cos(phi), np.sin(theta) * np.sin(phi), np.cos(theta)])
        u = tuple(int(round(c * (1 << 16))) for c in axis)
        along = rng.uniform(0.0, 2000.0)
        side = rng.uniform(0.0, 2.0) if rng.random() < 1.0 / 3.0 else rng.uniform(0.0, 400.0)
        normal = np.cross(axis, rng.normal(size=3))
        point = along * axis + side * normal / np.linalg.norm(normal)
        walkers.append(line_setup(u, tuple(int(round(c * 16)) for c in point), r0, dr, False))
    q0, dq0, ddq = (np.array(column, dtype=np.int64) for column in zip(*walkers))
    try:
        run = ring_walk(q0, dq0, ddq, depths)
    except ValueError:
        return None
    return q0, dq0, int(ddq[0]), run.d


def random_vectors(out_dir, rng, pairs, depths, fraction_bits):
    """Pairs of random lines sharing r0 and dr, with random apodization,
    transmit times and gates."""
    dr = int(rng.integers(64, 8 * 256 + 1))                  # U8.8, up to 8 samples
    setup, tx, rx = [], [], []
    ddq = None
    pair = 0
    while pair < pairs:
        r0 = int(rng.integers(0, 1 << 16))                   # U12.4, up to 4,096 samples
        walk = random_walkers(rng, r0, dr, depths)
        if walk is None:
            continue
        q0, dq0, ddq, roots = walk
        segments = random_segments(rng, depths)
        weight = apodization_weights(SimpleNamespace(reg={"apodization": [[segments]]},
                                                     depths=depths))[0, :, 0]
        setup += [segment_word(*segment) for segment in segments]
        setup += [receive_word(q0[n], dq0[n]) for n in range(8)]
        for depth in range(depths):
            for context in range(2):
                quad_tag = tag(pair % 2, (2 * pair + context) % 12, depth)
                gate = [bool(rng.random() < 0.9) for _ in range(LANES)]
                t_tx = [int(rng.integers(-64 * 64, 256 * 64)) for _ in range(LANES)]
                tau = [t_tx[lane] + int(roots[depth, 4 * context + lane]) for lane in range(LANES)]
                active = []
                for g, value in zip(gate, tau):
                    k, _ = sample_index(value, fraction_bits)
                    active.append(g and 0 <= k and k + 1 <= RANDOM_RECORD - 1)
                tx.append(transmit_quad(quad_tag, gate, t_tx))
                rx.append(receive_quad(quad_tag, int(weight[depth]), gate, active, tau,
                                       fraction_bits))
        pair += 1
    write_run(out_dir, ddq, RANDOM_RECORD, depths, setup, tx, rx, fraction_bits)
    return len(rx), dr


def main():
    parser = argparse.ArgumentParser(description="delay_gen testbench vectors from model.delays")
    parser.add_argument("out_dir")
    parser.add_argument("--geometry", default=None)
    parser.add_argument("--channels", default="all")
    parser.add_argument("--sources", default="all")
    parser.add_argument("--lines", type=int, default=None)
    parser.add_argument("--first-line", type=int, default=0)
    parser.add_argument("--depths", type=int, default=None)
    parser.add_argument("--dr", type=float, default=None, help="depth step in samples")
    parser.add_argument("--source-lines", action="store_true",
                        help="lines through and beside each front source instead")
    parser.add_argument("--random-sets", type=int, default=0,
                        help="random lines instead, in this many sets of one dr each")
    parser.add_argument("--random-pairs", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    fraction_bits = package_constant("FRAC_BITS")

    if args.random_sets:
        rng = np.random.default_rng(args.seed)
        depths = args.depths or 384
        for index in range(args.random_sets):
            out_dir = os.path.join(args.out_dir, f"random{index}")
            quads, dr = random_vectors(out_dir, rng, args.random_pairs, depths, fraction_bits)
            print(f"{out_dir}: {args.random_pairs} pairs of {depths} depths, dr {dr / 256:.3f}, "
                  f"{quads} quads")
        return

    geom = select_geometry(args)
    channels = parse_list(args.channels, len(geom.reg["centre"]))
    sources = parse_list(args.sources, geom.num_sources)
    if not args.source_lines:
        quads = write_vectors(geom, channels, sources, args.out_dir, fraction_bits)
        print(f"{quads} quads for channels {channels}, sources {sources}, "
              f"{geom.lines} lines, {geom.depths} depths")
        return
    front = [s for s in sources if geom.phys["sources"][s][2] > 0]
    if not front:
        raise SystemExit("no source in front of the aperture among the sources asked for")
    for source in front:
        for name, variant in focus_variants(geom, source):
            out_dir = os.path.join(args.out_dir, f"source{source:02d}-{name}")
            quads = write_vectors(variant, channels, [source], out_dir, fraction_bits)
            print(f"{quads} quads through source {source} ({name}, r0 {variant.reg['r0']})")


if __name__ == "__main__":
    np.seterr(all="raise")
    main()
