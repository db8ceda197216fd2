import argparse
import os

import numpy as np

from model.delays import write_walker_vectors
from model.geometry import load_geometry
from model.walker import RECEIVE_WINDOW, TRANSMIT_WINDOW, line_setup, setup_roots, walk

from vectors import focus_variants, parse_list

LANES = 4
WALKERS = 8
D_BITS = 18
Q_BITS = 36
DDQ_BITS = 25


def mask(value, bits):
    return int(value) & ((1 << bits) - 1)


def signed64(text):
    value = int(text, 16)
    return value - (1 << 64) if value >> 63 else value


# MODEL FILE

def read_model_file(path):
    """Walkers of a model.delays walker vector file as dicts with the setup
    (q0, dq0, ddq), the roots D0 and D1, and D and slots per depth."""
    with open(path) as handle:
        header = handle.readline().split()
        fields = dict(zip(header[4::2], header[5::2]))
        depths = int(fields["depths"])
        window = int(fields["window"])
        count = int(fields["walkers"])
        if int(fields["words_per_walker"]) != 11 + 2 * depths:
            raise ValueError(f"{path}: {fields['words_per_walker']} words per walker, "
                             f"expected 11 + 2 x {depths}")
        walkers = []
        for _ in range(count):
            words = [signed64(handle.readline()) for _ in range(11)]
            depth_lines = [handle.readline().split() for _ in range(depths)]
            if any(len(line) != 2 for line in depth_lines):
                raise ValueError(f"{path}: a depth line without two words")
            walkers.append({"setup": words[6:9], "roots": words[9:11],
                            "slots": [signed64(line[0]) for line in depth_lines],
                            "d": [signed64(line[1]) for line in depth_lines]})
        if handle.readline().strip():
            raise ValueError(f"{path}: words after the last walker")
    return window, depths, walkers


# TESTBENCH FILES

class VectorSet:
    """Pairs of eight walkers in walker order {context, lane}, sharing ddQ."""

    def __init__(self, window, depths):
        self.window = window
        self.depths = depths
        self.ddq = None
        self.loads, self.quads, self.slots = [], [], []
        self.pairs = 0
        self.extra = 0

    def add_pair(self, walkers):
        if len(walkers) != WALKERS:
            raise ValueError("a pair has eight walkers")
        for walker in walkers:
            q0, dq0, ddq = walker["setup"]
            if self.ddq is None:
                self.ddq = ddq
            if ddq != self.ddq:
                raise ValueError("the walkers of one run share ddQ")
            d0, d1 = walker["roots"]
            if (d0, d1) != (walker["d"][0], walker["d"][1]):
                raise ValueError("the setup roots differ from D at depths 0 and 1")
            word = mask(d1, D_BITS)
            for value, bits in ((d0, D_BITS), (dq0, Q_BITS), (q0, Q_BITS)):
                word = (word << bits) | mask(value, bits)
            self.loads.append(f"{word:027x}")
        for depth in range(self.depths):
            slots = max(walker["slots"][depth] for walker in walkers)
            self.slots.append(slots)
            if depth >= 2:
                self.extra += slots - 1
            for context in range(2):
                word = 0
                for lane in reversed(range(LANES)):
                    word = (word << D_BITS) | mask(walkers[LANES * context + lane]["d"][depth], D_BITS)
                self.quads.append(f"{word:018x}")
        self.pairs += 1

    def write(self, out_dir):
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, "params.txt"), "w") as handle:
            handle.write(f"{self.window} {self.pairs} {self.depths} {len(self.quads)} "
                         f"{len(self.slots)} {mask(self.ddq, DDQ_BITS)}\n")
        for name, lines in (("loads.hex", self.loads), ("quads.hex", self.quads),
                            ("slots.txt", [str(value) for value in self.slots])):
            with open(os.path.join(out_dir, name), "w") as handle:
                handle.write("".join(f"{line}\n" for line in lines))
        return f"{self.pairs} pairs, {len(self.quads)} quads, {self.extra} extra slots"


def geometry_set(out_dir, geom, source=None, channel=None):
    """The walkers of every line of a geometry, through the model's vector file."""
    os.makedirs(out_dir, exist_ok=True)
    model_file = os.path.join(out_dir, "model.txt")
    selection = {} if source is not None else {"channels": [channel]}
    write_walker_vectors(model_file, geom, source, **selection)
    window, depths, walkers = read_model_file(model_file)
    if len(walkers) % WALKERS:
        raise ValueError("lines per plane must be a multiple of eight")
    vector_set = VectorSet(window, depths)
    for first in range(0, len(walkers), WALKERS):
        vector_set.add_pair(walkers[first:first + WALKERS])
    return vector_set.write(out_dir)


def random_set(out_dir, rng, window, pairs, depths):
    """Random lines sharing r0 and dr, with targets anywhere beside them.

    A third of the targets sit within two samples of the line, where D falls
    to zero or near it and the prediction misses most. Lines that leave the
    walker's range are drawn again.
    """
    dr = int(rng.integers(64, 8 * 256 + 1))                  # U8.8, up to 8 samples
    vector_set = VectorSet(window, depths)
    while vector_set.pairs < pairs:
        r0 = int(rng.integers(0, 1600 * 16))                 # U12.4
        walkers = []
        for _ in range(WALKERS):
            theta = rng.uniform(0.0, 0.6)
            phi = rng.uniform(0.0, 2.0 * np.pi)
            axis = np.array([np.sin(theta) * np.cos(phi), np.sin(theta) * np.sin(phi),
                             np.cos(theta)])
            u = tuple(int(round(c * (1 << 16))) for c in axis)
            along = rng.uniform(0.0, 2000.0)
            side = rng.uniform(0.0, 2.0) if rng.random() < 1.0 / 3.0 else rng.uniform(0.0, 400.0)
            normal = np.cross(axis, rng.normal(size=3))
            point = along * axis + side * normal / np.linalg.norm(normal)
            q = tuple(int(round(c * 16)) for c in point)
            walkers.append(line_setup(u, q, r0, dr, False))
        q0, dq0, ddq = (np.array(column, dtype=np.int64) for column in zip(*walkers))
        try:
            run = walk(q0, dq0, ddq, depths, window)
        except ValueError:
            continue
        d0, d1 = setup_roots(q0, dq0)
        vector_set.add_pair([{"setup": (int(q0[n]), int(dq0[n]), int(ddq[n])),
                              "roots": (int(d0[n]), int(d1[n])),
                              "d": run.d[:, n].tolist(), "slots": run.slots[:, n].tolist()}
                             for n in range(WALKERS)])
    return vector_set.write(out_dir)


def main():
    parser = argparse.ArgumentParser(description="delay_walker vectors from the bit-exact model")
    parser.add_argument("out_dir")
    parser.add_argument("--channels", default="0,5,15", help="receive walkers of these channels")
    parser.add_argument("--sources", default="0,8,15", help="transmit walkers of these sources")
    parser.add_argument("--depths", type=int, default=None)
    parser.add_argument("--random-pairs", type=int, default=100)
    parser.add_argument("--random-depths", type=int, default=96)
    parser.add_argument("--random-sets", type=int, default=2, help="sets per window, one dr each")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    geom = load_geometry()
    if args.depths is not None:
        geom = geom.variant(depths=args.depths)
    channels = parse_list(args.channels, len(geom.reg["centre"]))
    sources = parse_list(args.sources, geom.num_sources)
    rng = np.random.default_rng(args.seed)
    folders = []

    for channel in channels:
        folder = os.path.join(args.out_dir, f"w{RECEIVE_WINDOW}", f"channel{channel:02d}")
        folders.append((folder, geometry_set(folder, geom, channel=channel)))
    for source in sources:
        folder = os.path.join(args.out_dir, f"w{TRANSMIT_WINDOW}", f"source{source:02d}")
        folders.append((folder, geometry_set(folder, geom, source=source)))
        if geom.phys["sources"][source][2] > 0:
            for name, variant in focus_variants(geom, source):
                folder = os.path.join(args.out_dir, f"w{TRANSMIT_WINDOW}",
                                      f"source{source:02d}-{name}")
                folders.append((folder, geometry_set(folder, variant, source=source)))
    for window in (RECEIVE_WINDOW, TRANSMIT_WINDOW):
        for index in range(args.random_sets):
            folder = os.path.join(args.out_dir, f"w{window}", f"random{index}")
            folders.append((folder, random_set(folder, rng, window, args.random_pairs,
                                               args.random_depths)))
    for folder, summary in folders:
        print(f"{folder}: {summary}")


if __name__ == "__main__":
    np.seterr(all="raise")
    main()
