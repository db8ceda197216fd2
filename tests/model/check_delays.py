import argparse
import json
import math
import os
import sys
import time

import numpy as np

from model.delays import emission_delays, pair_step_clocks
from model.geometry import load_geometry
from model.reference import exact_delays, exact_gate, pixel_positions, transmit_time
from tests.model import faults

ALLOWANCE = 1.0 / 32
TOTAL_LIMIT = 1.0 / 8
EDGE_LIMIT = 1.0                # gate edge shift, samples
TOLERANCE = 1e-12

# The setup rounds two products to 2^-16, so on a focus Q can come out a few
# units below zero, where the walker gives D = 0. Only a larger negative Q is an
# error (2^-12 sample^2 is a distance of 1/64 sample).
NEGATIVE_Q_LIMIT = 16


def error_parts(geom, source, result):
    """Signed error parts [plane, line, depth, channel] in samples."""
    tau = exact_delays(geom, source)
    unit = float(1 << result.delay_bits)
    model = result.k + result.f / float(1 << result.fraction_bits)
    # a negative exact Q has the root 0 and is reported on its own
    rx_walker = result.d_rx_fine / unit - np.sqrt(np.maximum(result.q_rx, 0) / float(1 << 16))
    tx_walker = result.d_tx_fine / unit - np.sqrt(np.maximum(result.q_tx, 0) / float(1 << 16))
    tx_walker = result.sigma * tx_walker
    tx_walker = np.broadcast_to(tx_walker[..., None], rx_walker.shape)
    rounding = model - result.tau_fine / unit
    total = model - tau
    geometry = total - rx_walker - tx_walker - rounding
    return {"rx walker": rx_walker, "tx walker": tx_walker, "geometry": geometry,
            "rounding": rounding, "total": total}


def gate_edge_shift(geom, source, result):
    """Mismatched gate pixels and their largest distance from the exact cone."""
    exact = exact_gate(geom, source)
    mismatch = exact != result.gate
    if not mismatch.any():
        return 0, 0.0
    p = pixel_positions(geom)[mismatch]
    v = np.array(geom.phys["sources"][source])
    tan2 = 1.0 / (4.0 * geom.phys["f_number"] ** 2)
    delta = p - v
    h = delta[:, 0] ** 2 + delta[:, 1] ** 2 - tan2 * delta[:, 2] ** 2
    gradient = 2.0 * np.sqrt(delta[:, 0] ** 2 + delta[:, 1] ** 2 + (tan2 * delta[:, 2]) ** 2)
    return int(mismatch.sum()), float(np.max(np.abs(h) / gradient))


class Sweep:
    def __init__(self, name):
        self.name = name
        self.worst = {}
        self.where = {}
        self.near = 0.0
        self.sigma_mismatch = 0
        self.negative_q = 0
        self.lowest_q = 0
        self.not_finite = 0
        self.gate_mismatch = 0
        self.edge_shift = 0.0
        self.delays = 0

    def add(self, geom, source, result, label):
        parts = error_parts(geom, source, result)
        self.negative_q += int((result.q_rx < 0).sum() + (result.q_tx < 0).sum())
        self.lowest_q = min(self.lowest_q, int(result.q_rx.min()), int(result.q_tx.min()))
        for part, error in parts.items():
            self.not_finite += int((~np.isfinite(error)).sum())
            flat = np.abs(error)
            index = np.unravel_index(np.argmax(flat), flat.shape)
            if flat[index] > self.worst.get(part, -1.0):
                self.worst[part] = float(flat[index])
                self.where[part] = f"{label} source {source} at {tuple(int(n) for n in index)}"
        self.near = max(self.near, float(np.abs(parts["total"][:, :, :50, :]).max()))
        _, sigma = transmit_time(geom, source)
        self.sigma_mismatch += int((sigma != result.sigma).sum())
        count, shift = gate_edge_shift(geom, source, result)
        self.gate_mismatch += count
        self.edge_shift = max(self.edge_shift, shift)
        self.delays += parts["total"].size


def slot_histogram(result):
    levels = {}
    for name, slots in (("rx", result.rx_slots), ("tx", result.tx_slots)):
        values, counts = np.unique(slots, return_counts=True)
        levels[name] = {int(v): int(c) for v, c in zip(values, counts)}
    levels["walker clocks"] = int(pair_step_clocks(result.rx_slots).sum(axis=(0, 1, 2)).max())
    return levels


def source_lines(geom, source, r0=None):
    """Eight lines in two planes through the source and beside it."""
    x, y, z = geom.phys["sources"][source]
    distance = math.sqrt(x * x + y * y + z * z)
    azimuth = math.degrees(math.atan2(y, x))
    polar = math.degrees(math.atan2(math.hypot(x, y), z))

    def offset(lateral):
        return math.degrees(math.asin(lateral / distance))

    # plane 1 is turned by 180 degrees, so its negative angles reach the source
    theta = ([polar + offset(o) for o in (-0.5, 0.0, 0.25, 0.5)]
             + [-polar - offset(o) for o in (-0.5, 0.0, 0.25, 0.5)])
    changes = {"theta_deg": theta, "phi_deg": [azimuth, azimuth + 180.0], "lines": 8}
    if r0 is not None:
        changes["r0"] = r0
    return geom.variant(**changes)


def focus_start(geom, source):
    """An r0 on the U12.4 grid that puts a depth sample on the source."""
    distance = math.sqrt(sum(c * c for c in geom.phys["sources"][source]))
    dr = geom.phys["dr"]
    r0 = distance - dr * math.floor((distance - geom.phys["r0"]) / dr)
    return round(r0 * 16) / 16


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reduced", action="store_true", help="CI size")
    parser.add_argument("--fault", help="replace one model function by a wrong one")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--fine-digits", type=int, default=None)
    parser.add_argument("--fraction-bits", type=int, default=None)
    args = parser.parse_args()
    faults.apply(args.fault)
    options = {"fine_digits": args.fine_digits, "fraction_bits": args.fraction_bits}
    start = time.time()

    geom = load_geometry()
    if args.reduced:
        picked = [0, 7, 16, 23, 24, 31, 40, 47]
        geom = geom.variant(theta_deg=[geom.phys["theta_deg"][j] for j in picked], lines=8)
        sources = [0, 5, 10, 15]
        front = [10, 15]
    else:
        sources = list(range(geom.num_sources))
        front = [s for s in sources if geom.phys["sources"][s][2] > 0]

    # committed lines
    committed = Sweep("committed lines")
    histograms = {}
    for source in sources:
        result = emission_delays(geom, source, **options)
        walker_bound = 1.0 / (1 << result.delay_bits)
        committed.add(geom, source, result, "committed")
        histograms[source] = slot_histogram(result)

    # lines through and beside the front sources
    focus = Sweep("source lines")
    for source in front:
        for r0 in (None, focus_start(geom, source)):
            variant = source_lines(geom, source, r0)
            focus.add(variant, source, emission_delays(variant, source, **options),
                      f"through (r0 {variant.phys['r0']})")

    # figures
    print(f"{'Sweep':16s} {'delays':>9s} {'rx walker':>10s} {'tx walker':>10s} "
          f"{'geometry':>10s} {'rounding':>10s} {'total':>10s} {'depth<50':>10s}")
    failures = []
    for sweep in (committed, focus):
        worst = sweep.worst
        print(f"{sweep.name:16s} {sweep.delays:9d} {worst['rx walker']:10.5f} "
              f"{worst['tx walker']:10.5f} {worst['geometry']:10.5f} {worst['rounding']:10.5f} "
              f"{worst['total']:10.5f} {sweep.near:10.5f}")
        for part in ("rx walker", "tx walker"):
            if worst[part] > walker_bound + TOLERANCE:
                failures.append(f"{sweep.name}: {part} error {worst[part]:.5f} > "
                                f"{walker_bound:.5f} "
                                f"({sweep.where[part]})")
        for part in ("geometry", "rounding"):
            if worst[part] > ALLOWANCE + TOLERANCE:
                failures.append(f"{sweep.name}: {part} error {worst[part]:.5f} > 1/32 "
                                f"({sweep.where[part]})")
        if worst["total"] > TOTAL_LIMIT:
            failures.append(f"{sweep.name}: total error {worst['total']:.5f} > 1/8 "
                            f"({sweep.where['total']})")
        if sweep.lowest_q < -NEGATIVE_Q_LIMIT:
            failures.append(f"{sweep.name}: exact Q reaches {sweep.lowest_q} (2^-16 sample^2)")
        if sweep.not_finite:
            failures.append(f"{sweep.name}: {sweep.not_finite} errors are not finite")
        if sweep.sigma_mismatch:
            failures.append(f"{sweep.name}: {sweep.sigma_mismatch} pixels take the other sigma")
        if sweep.edge_shift > EDGE_LIMIT:
            failures.append(f"{sweep.name}: gate edge moved by {sweep.edge_shift:.3f} samples")
    print(f"budget: walker {walker_bound:.5f} each (allowance 1/32), geometry 1/32, "
          f"rounding 1/32, total 1/8")
    for sweep in (committed, focus):
        print(f"{sweep.name}: worst total at {sweep.where['total']}; sigma mismatches "
              f"{sweep.sigma_mismatch}; gate mismatches {sweep.gate_mismatch}, largest edge "
              f"shift {sweep.edge_shift:.4f} samples; negative Q at {sweep.negative_q} walker "
              f"steps, lowest {sweep.lowest_q} (2^-16 sample^2)")

    print("slot histogram per emission (slots: count), walker clocks = slowest delay generator")
    for source, levels in histograms.items():
        rx = " ".join(f"{k}:{v}" for k, v in sorted(levels["rx"].items()))
        tx = " ".join(f"{k}:{v}" for k, v in sorted(levels["tx"].items()))
        print(f"  source {source:2d}  rx {rx:40s} tx {tx:28s} walker clocks "
              f"{levels['walker clocks']}")
    print(f"run time {time.time() - start:.1f} s")

    if args.json:
        os.makedirs(os.path.dirname(os.path.abspath(args.json)), exist_ok=True)
        with open(args.json, "w") as handle:
            json.dump({"sweeps": {s.name: {"worst": s.worst, "where": s.where,
                                           "depth_below_50": s.near, "delays": s.delays,
                                           "sigma_mismatch": s.sigma_mismatch,
                                           "gate_mismatch": s.gate_mismatch,
                                           "edge_shift": s.edge_shift}
                                  for s in (committed, focus)},
                       "slots": histograms}, handle, indent=1)

    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("PASS delay check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
