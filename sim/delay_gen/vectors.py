import argparse
import importlib.util
import os
import re
import sys

import numpy as np

from model.delays import NORMALIZE_RECEIVE, emission_delays, pair_step_clocks, receive_setup
from model.geometry import load_geometry

LANES = 4
TAG_BITS = 14
DIST_BITS = 20
INDEX_BITS = 14
D_BITS = 18
Q_BITS = 36
SETUP_BITS = 2 * D_BITS + 2 * Q_BITS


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
    """One directory per channel: parameters, setup words, transmit quads,
    expected receive quads and expected clocks per pair step."""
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
        path = os.path.join(out_dir, f"channel{channel:02d}")
        os.makedirs(path, exist_ok=True)
        setup, tx, rx, steps = [], [], [], []
        for source in sources:
            delays = runs[source]
            clocks = pair_step_clocks(delays.rx_slots)
            for plane in range(planes):
                segments = reg["apodization"][plane][channel]
                for pair in range(pairs):
                    for start, slope, length in segments:
                        setup.append(pack([(length, 9), (slope, 18), (start, 17)]))
                    for line in range(8 * pair, 8 * pair + 8):
                        roots = delays.d_rx[plane, line, :2, channel]
                        setup.append(pack([(roots[1], D_BITS), (roots[0], D_BITS),
                                           (dq0[plane, line, channel], Q_BITS),
                                           (q0[plane, line, channel], Q_BITS)]))
                    for depth in range(depths):
                        steps.append(int(clocks[plane, pair, depth, channel]))
                        for context in range(2):
                            group = 2 * pair + context
                            lane_lines = [4 * group + lane for lane in range(LANES)]
                            gate = [bool(delays.gate[plane, line, depth]) for line in lane_lines]
                            quad_tag = tag(plane, group, depth)
                            tx.append(pack([(quad_tag, TAG_BITS)]
                                            + [(g, 1) for g in reversed(gate)]
                                            + [(delays.t_tx[plane, line, depth], DIST_BITS)
                                               for line in reversed(lane_lines)]))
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
        with open(os.path.join(path, "params.txt"), "w") as handle:
            handle.write(f"{int(ddq.flat[0])} {reg['record_length']} {depths} {len(setup)} "
                         f"{len(tx)} {len(steps)}\n")
        rx_digits = (TAG_BITS + 17 + LANES + LANES * (15 + fraction_bits) + 3) // 4
        for name, words, digits in (("setup.hex", setup, SETUP_BITS // 4), ("tx.hex", tx, 25),
                                    ("rx.hex", rx, rx_digits)):
            with open(os.path.join(path, name), "w") as handle:
                handle.write("".join(f"{word:0{digits}x}\n" for word in words))
        with open(os.path.join(path, "steps.txt"), "w") as handle:
            handle.write("".join(f"{value}\n" for value in steps))
        quads += len(rx)
    return quads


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
    args = parser.parse_args()
    fraction_bits = package_constant("FRAC_BITS")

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
