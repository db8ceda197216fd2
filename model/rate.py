from collections import deque
from dataclasses import dataclass, field

import numpy as np

from model.walker import PAIR_START_SLOTS

# SIZES
LANES = 4
ROOT_QUADS = 8                # root FIFO storage, walker to gather
ELASTIC_QUADS = ROOT_QUADS + 1  # with the FIFO's read register
READ_POINTER_CLOCKS = 2       # take to the walker's full flag
TRANSMIT_QUADS = 16           # scheduler to each gather take
QUEUE_QUADS = 1               # gather, one quad at a time
LANE_ENTRIES = 16             # per lane FIFO
READ_PORTS = 2                # per bank
WRITE_LATENCY = 2             # retire to lane FIFO write, capture between

# PAIR HANDSHAKE
# A delay generator's store takes the next pair only once the ring has read the current one,
# so the next pair's start waits for its setup (128 segment words at one clock each, 128
# walker words at two) and for the request, load revolution, root pipeline and root FIFO of
# the ring (about 12 clocks, 16 allowed). The start of the current pair stands for the read,
# which the ring makes earlier.
PAIR_SETUP_CLOCKS = 128 + 256 + 16

# FIXED ALLOWANCE
FILL_CLOCKS = 4               # ownership hand-over 2, delay assembly and rounding 2
DRAIN_CLOCKS = 12             # interpolation 1, multiplier 2, adder tree 4, rounding 1, accumulator 4

# TARGETS
GOAL_CLOCKS = 13405
WINDOW_CLOCKS = 14755


@dataclass
class Stream:
    words: list               # [channel][quad] sample indices in lane order, merged
    rx_slots: list            # [channel][pair step]
    tx_slots: list            # [pair step]
    base_slots: list          # [pair step], pair start at depth 0 else one
    pixels: int
    depths: int = None        # pair steps per pair


@dataclass
class Result:
    cycles: int
    pixels: int
    last_pop: int
    pop_clock: list
    conflict: list            # per channel, clocks with an incomplete head quad
    backpressure: list        # per channel, clocks a take waited on a lane full flag
    walker_hold: list         # per channel, clocks held by the root FIFO full flag
    transmit_wait: list       # per channel, clocks a take waited for the transmit stream
    handshake_wait: list      # per channel, clocks a pair waited for its setup
    transmit_hold: int        # scheduler clocks held by a full flag
    lane_bubbles: int
    peak: dict = field(default_factory=dict)

    @property
    def pixels_per_clock(self):
        return self.pixels / self.cycles


# QUAD ORDER

def quad_order(array, lines, depths):
    """[plane, line, depth, ...] to [quad, lane, ...] in delay generator order."""
    a = np.asarray(array)[:, :lines, :depths]
    planes = a.shape[0]
    a = a.reshape(planes, lines // 8, 2, LANES, depths, *a.shape[3:])
    a = np.moveaxis(a, 4, 2)
    return a.reshape(planes * (lines // 8) * depths * 2, LANES, *a.shape[5:])


def build_stream(delays, lines, depths, fetch_gated=False):
    if lines % 8:
        raise ValueError(f"lines per plane must be a multiple of 8, got {lines}")
    k = quad_order(delays.k, lines, depths)
    active = quad_order(delays.in_record, lines, depths).astype(bool)
    if not fetch_gated:
        active &= quad_order(delays.gate, lines, depths).astype(bool)[:, :, None]
    quads, _, channels = k.shape

    # words k and k+1 per active lane
    pairs = np.stack([k, k + 1], axis=2).reshape(quads, 2 * LANES, channels)
    pairs = np.where(np.repeat(active, 2, axis=1), pairs, -1)
    words = []
    for c in range(channels):
        rows = pairs[:, :, c].tolist()
        words.append([tuple(dict.fromkeys(w for w in row if w >= 0)) for row in rows])

    # slots per pair step
    rx = quad_order(delays.rx_slots, lines, depths).reshape(quads // 2, 2 * LANES, channels)
    tx = quad_order(delays.tx_slots, lines, depths).reshape(quads // 2, 2 * LANES)
    base = np.where(np.arange(quads // 2) % depths == 0, PAIR_START_SLOTS, 1)
    return Stream(words=words, rx_slots=rx.max(axis=1).T.tolist(), tx_slots=tx.max(axis=1).tolist(),
                  base_slots=base.tolist(), pixels=quads * LANES, depths=depths)


# CYCLE SIMULATION

def simulate(stream, ports=READ_PORTS, extra_slots=True, bounded=True, global_stall=False,
             queue_quads=None, pair_setup=None):
    """Clock-by-clock run of one emission. With ports None every request is granted.

    queue_quads 2 runs the earlier two-quad request queue, in which a quad with no word retires
    when it reaches the head of the queue. pair_setup is the least number of clocks from the
    start of one receive pair to the start of the next, None for no such limit.
    """
    words = stream.words
    channels = len(words)
    quads = len(words[0])
    steps = quads // 2
    if extra_slots:
        rx_slots = stream.rx_slots
        tx_slots = stream.tx_slots
    else:
        rx_slots = [stream.base_slots] * channels
        tx_slots = stream.base_slots
    if pair_setup is not None and not stream.depths:
        raise ValueError("a pair setup limit needs the depths of the stream")
    if queue_quads is None:
        queue_quads = QUEUE_QUADS
    if global_stall:
        queue_quads = 1
    if queue_quads not in (1, 2):
        raise ValueError(f"the gather holds one or two quads, not {queue_quads}")

    # A registered full flag is seen one clock after the count that set it, and the writer can
    # add one more entry in that clock. The flags are therefore set at one below capacity.
    # The root FIFO's flag is exact instead, but the walker sees a take only READ_POINTER_CLOCKS
    # later, through the read pointer's synchronizer.
    unbounded = 1 << 40
    transmit_limit = TRANSMIT_QUADS - 1 if bounded else unbounded
    elastic_limit = ELASTIC_QUADS if bounded else unbounded
    lane_limit = LANE_ENTRIES - 1 if bounded else unbounded

    tx_step = tx_pos = tx_written = 0
    tx_full = False
    rx_step = [0] * channels
    rx_pos = [0] * channels
    pair_started = [0] * channels
    emitted = [0] * channels
    taken = [0] * channels
    taken_history = deque([[0] * channels] * READ_POINTER_CLOCKS, maxlen=READ_POINTER_CLOCKS)
    queues = [[] for _ in range(channels)]

    # The four lane FIFOs of a channel are written together and popped under one condition, so
    # one FIFO of ready clocks per channel stands for all four.
    fifos = [deque() for _ in range(channels)]
    lane_full = [False] * channels

    popped = 0
    pop_clock = [0] * quads
    conflict = [0] * channels
    backpressure = [0] * channels
    walker_hold = [0] * channels
    transmit_wait = [0] * channels
    handshake_wait = [0] * channels
    transmit_hold = 0
    bubbles = 0
    peak = {"transmit": 0, "elastic": 0, "lane": 0}
    limit = 40 * quads + 1000
    clock = 0
    all_channels = range(channels)

    while popped < quads:
        if clock > limit:
            raise RuntimeError(f"no progress after {clock} clocks, {popped} of {quads} quads summed")

        # FLAGS FROM START-OF-CLOCK COUNTS
        transmit_count = tx_written - min(taken)
        elastic_count = [emitted[c] - taken[c] for c in all_channels]
        taken_history.append(list(taken))
        taken_seen = taken_history[0]

        # The quad in the gather and the words in flight from the SRAM count as lane FIFO
        # entries, because each of them will write one.
        lane_count = [len(fifos[c]) + len(queues[c]) for c in all_channels]
        peak["transmit"] = max(peak["transmit"], transmit_count)
        peak["elastic"] = max(peak["elastic"], max(elastic_count))
        peak["lane"] = max(peak["lane"], max(lane_count))
        if bounded and (transmit_count > TRANSMIT_QUADS or peak["elastic"] > ELASTIC_QUADS
                        or peak["lane"] > LANE_ENTRIES):
            raise AssertionError(f"buffer overflow at clock {clock}: {peak}")
        next_tx_full = transmit_count >= transmit_limit
        next_lane_full = [n >= lane_limit for n in lane_count]

        # LANES
        ready = True
        for fifo in fifos:
            if not fifo or fifo[0] > clock:
                ready = False
                break
        if ready:
            for fifo in fifos:
                fifo.popleft()
            pop_clock[popped] = clock
            popped += 1
        elif popped:
            bubbles += 1

        # GATHER
        ready_clock = clock + 1 + WRITE_LATENCY
        if global_stall:
            complete = True
            for c in all_channels:
                queue = queues[c]
                if queue:
                    queue[0][1] = _arbitrate_one(queue[0][1], ports)
                    complete = complete and not queue[0][1]
                else:
                    complete = False
            if complete:
                for c in all_channels:
                    queues[c].pop()
                    fifos[c].append(ready_clock)
            elif queues[0]:
                for c in all_channels:
                    conflict[c] += 1
            can_take = all(not queues[c] and taken[c] < emitted[c] for c in all_channels)
            if can_take and tx_written <= max(taken):
                for c in all_channels:
                    transmit_wait[c] += 1
            elif can_take and any(lane_full):
                for c in all_channels:
                    backpressure[c] += 1
            elif can_take:
                for c in all_channels:
                    queues[c].append([taken[c], list(words[c][taken[c]])])
                    taken[c] += 1
        else:
            for c in all_channels:
                queue = queues[c]
                if queue:
                    head = queue[0]
                    if len(queue) == 1:
                        head[1] = _arbitrate_one(head[1], ports)
                    else:
                        head[1], queue[1][1] = _arbitrate_two(head[1], queue[1][1], ports)
                    if head[1]:
                        conflict[c] += 1
                    else:
                        queue.pop(0)
                        fifos[c].append(ready_clock)
                        if queue and not queue[0][1]:
                            queue.pop(0)
                            fifos[c].append(ready_clock)
                if len(queue) < queue_quads and taken[c] < emitted[c]:
                    if tx_written <= taken[c]:
                        transmit_wait[c] += 1
                    elif lane_full[c]:
                        backpressure[c] += 1
                    elif queue_quads == 1 and not words[c][taken[c]]:
                        # no word to fetch: retires in the clock it is taken
                        fifos[c].append(ready_clock)
                        taken[c] += 1
                    else:
                        queue.append([taken[c], list(words[c][taken[c]])])
                        taken[c] += 1

        # DELAY GENERATORS
        for c in all_channels:
            step = rx_step[c]
            if step >= steps:
                continue
            if emitted[c] - taken_seen[c] >= elastic_limit:
                walker_hold[c] += 1
                continue
            slots = rx_slots[c][step]
            pos = rx_pos[c]
            if pair_setup is not None and pos == 0 and step % stream.depths == 0:
                if step and clock < pair_started[c] + pair_setup:
                    handshake_wait[c] += 1
                    continue
                pair_started[c] = clock
            if pos >= 2 * slots - 2:
                emitted[c] += 1
            pos += 1
            if pos == 2 * slots:
                rx_step[c] = step + 1
                pos = 0
            rx_pos[c] = pos

        # PLANE SCHEDULER
        if tx_step < steps:
            if tx_full:
                transmit_hold += 1
            else:
                slots = tx_slots[tx_step]
                if tx_pos >= 2 * slots - 2:
                    tx_written += 1
                tx_pos += 1
                if tx_pos == 2 * slots:
                    tx_step += 1
                    tx_pos = 0

        tx_full = next_tx_full
        lane_full = next_lane_full
        clock += 1

    last_pop = pop_clock[-1]
    return Result(cycles=FILL_CLOCKS + last_pop + 1 + DRAIN_CLOCKS, pixels=stream.pixels,
                  last_pop=last_pop, pop_clock=pop_clock, conflict=conflict,
                  backpressure=backpressure, walker_hold=walker_hold,
                  transmit_wait=transmit_wait, handshake_wait=handshake_wait,
                  transmit_hold=transmit_hold,
                  lane_bubbles=bubbles, peak=peak)


def _arbitrate_one(outstanding, ports):
    """Words of a lone head quad still outstanding after this clock's grants."""
    if ports is None or not outstanding:
        return []
    used = [0, 0, 0, 0]
    keep = []
    for w in outstanding:
        b = w & 3
        if used[b] < ports:
            used[b] += 1
        else:
            keep.append(w)
    return keep


def _arbitrate_two(older, younger, ports):
    """Grant the older quad first, then the younger on the ports left idle."""
    if ports is None:
        return [], []
    used = [0, 0, 0, 0]
    granted = set()
    keep_older = []
    for w in older:
        b = w & 3
        if used[b] < ports:
            used[b] += 1
            granted.add(w)
        else:
            keep_older.append(w)
    keep_younger = []
    for w in younger:
        if w in granted:
            continue
        # merged with a waiting request of the older quad
        if w in keep_older:
            keep_younger.append(w)
            continue
        b = w & 3
        if used[b] < ports:
            used[b] += 1
            granted.add(w)
        else:
            keep_younger.append(w)
    return keep_older, keep_younger


# EMISSIONS

# Each run of the breakdown adds one limit to the run before it.
BREAKDOWN = (
    ("base", dict(extra_slots=False, ports=None, bounded=False)),
    ("slots", dict(ports=None, bounded=False)),
    ("ports", dict(bounded=False)),
    ("design", dict()),
)

# Earlier gather rules, for comparison with the design
EARLIER = (
    ("two_quads", False, dict(queue_quads=2)),
    ("gated_fetch", True, dict()),
    ("global_stall", False, dict(global_stall=True)),
    ("earlier_plan", True, dict(global_stall=True)),
)


def extra_slot_clocks(slots, base):
    return sum(2 * (s - b) for s, b in zip(slots, base))


def emission_figures(geom, source, label):
    from model.delays import emission_delays

    delays = emission_delays(geom, source)
    stream = build_stream(delays, geom.lines, geom.depths)
    runs = {name: simulate(stream, pair_setup=PAIR_SETUP_CLOCKS, **options)
            for name, options in BREAKDOWN}
    design = runs["design"]
    pairs = len(stream.base_slots) // geom.depths
    pair_end = [design.pop_clock[2 * geom.depths * (n + 1) - 1] for n in range(pairs)]
    gate = quad_order(delays.gate, geom.lines, geom.depths)
    x, y, z = (c / 16 for c in geom.reg["source"][source])
    figures = {
        "label": label,
        "source": [x, y, z],
        "kind": "front" if z > 0 else "behind",
        "cycles": design.cycles,
        "pixels": design.pixels,
        "pixels_per_clock": design.pixels_per_clock,
        "base": runs["base"].cycles,
        "walker": runs["slots"].cycles - runs["base"].cycles,
        "conflicts": runs["ports"].cycles - runs["slots"].cycles,
        "backpressure": design.cycles - runs["ports"].cycles,
        "rx_extra_slot_clocks": max(extra_slot_clocks(s, stream.base_slots) for s in stream.rx_slots),
        "tx_extra_slot_clocks": extra_slot_clocks(stream.tx_slots, stream.base_slots),
        "conflict_clocks": max(design.conflict),
        "backpressure_clocks": max(design.backpressure),
        "walker_hold_clocks": max(design.walker_hold),
        "transmit_wait_clocks": max(design.transmit_wait),
        "handshake_wait_clocks": max(design.handshake_wait),
        "lane_bubbles": design.lane_bubbles,
        "all_gated_quads": int((~gate.any(axis=1)).sum()),
        "peak": design.peak,
        "pair_clocks": [b - a for a, b in zip([-1] + pair_end, pair_end)],
    }
    for name, fetch_gated, options in EARLIER:
        earlier = build_stream(delays, geom.lines, geom.depths, fetch_gated=fetch_gated)
        figures[name] = simulate(earlier, pair_setup=PAIR_SETUP_CLOCKS, **options).cycles
    return figures


def review_geometry(geom):
    """The front source at (3.75, 3.75, 25) mm on the register grid."""
    sample_length_mm = 0.077
    lateral = 3.75 / sample_length_mm
    depth = 25.0 / sample_length_mm
    return geom.variant(sources=[[lateral, lateral, depth]], source_offsets=[depth],
                        sources_per_frame=1)


def _emission_job(job):
    return emission_figures(*job)


def _git_commit():
    import subprocess

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    files = " ".join(line[3:] for line in changed)
    return commit + (f" with local changes in {files}" if files else "")


# REPORT

def format_report(results, full_size, commit):
    lines = [f"commit {commit}", ""]
    header = (f"{'emission':>12} {'kind':>6} {'cycles':>7} {'px/clk':>6} {'base':>6} {'walker':>6} "
              f"{'conflict':>8} {'backpr':>6} {'rx_slot':>7} {'tx_slot':>7} {'setup':>5} {'gated_q':>7} "
              f"{'two_quads':>9} {'gated_fetch':>11} {'global':>7} {'earlier':>7}")
    lines.append(header)
    for r in results:
        lines.append(
            f"{r['label']:>12} {r['kind']:>6} {r['cycles']:7d} {r['pixels_per_clock']:6.3f} "
            f"{r['base']:6d} {r['walker']:6d} {r['conflicts']:8d} {r['backpressure']:6d} "
            f"{r['rx_extra_slot_clocks']:7d} {r['tx_extra_slot_clocks']:7d} "
            f"{r['handshake_wait_clocks']:5d} "
            f"{r['all_gated_quads']:7d} {r['two_quads']:9d} {r['gated_fetch']:11d} {r['global_stall']:7d} "
            f"{r['earlier_plan']:7d}")
    sequence = [r for r in results if r["label"].isdigit()]
    worst = max(sequence, key=lambda r: r["cycles"])
    lines.append("")
    lines.append(f"worst emission {worst['label']}: {worst['cycles']} cycles, "
                 f"{worst['pixels_per_clock']:.3f} px/clk")
    lines.append("pair clocks of the worst emission: "
                 + " ".join(str(c) for c in worst["pair_clocks"]))
    two = max(sequence, key=lambda r: r["two_quads"])
    lines.append(f"worst emission with a two-quad queue {two['label']}: {two['two_quads']} cycles")
    if full_size:
        goal = "met" if worst["cycles"] <= GOAL_CLOCKS else "MISSED"
        window = "met" if worst["cycles"] <= WINDOW_CLOCKS else "MISSED"
        lines.append(f"goal {GOAL_CLOCKS} clocks (2.75 px/clk): {goal}, "
                     f"margin {GOAL_CLOCKS - worst['cycles']}")
        lines.append(f"window {WINDOW_CLOCKS} clocks (2.5 px/clk): {window}, "
                     f"margin {WINDOW_CLOCKS - worst['cycles']}")
    else:
        lines.append("reduced sizes: no verdict against the goal")
    return "\n".join(lines) + "\n", worst


def main(argv=None):
    import argparse
    import json
    import os
    from concurrent.futures import ProcessPoolExecutor

    from model.geometry import load_geometry

    parser = argparse.ArgumentParser(description="Cycle estimate of the beamforming phase")
    parser.add_argument("--out", help="folder for rate.json and rate.txt")
    parser.add_argument("--lines", type=int)
    parser.add_argument("--depths", type=int)
    parser.add_argument("--sources", type=int)
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args(argv)

    geom = load_geometry()
    full_size = args.lines is None and args.depths is None and args.sources is None
    if not full_size:
        geom = geom.with_sizes(lines=args.lines, depths=args.depths, sources=args.sources)
    jobs = [(geom, s, str(s)) for s in range(geom.reg["sources"])]
    jobs.append((review_geometry(geom), 0, "review"))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(_emission_job, jobs))

    commit = _git_commit()
    report, worst = format_report(results, full_size, commit)
    print(report, end="")
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "rate.txt"), "w") as handle:
            handle.write(report)
        with open(os.path.join(args.out, "rate.json"), "w") as handle:
            json.dump({"commit": commit, "goal_clocks": GOAL_CLOCKS,
                       "window_clocks": WINDOW_CLOCKS, "fill_clocks": FILL_CLOCKS,
                       "drain_clocks": DRAIN_CLOCKS, "emissions": results}, handle, indent=1)
    return 1 if full_size and worst["cycles"] > GOAL_CLOCKS else 0


if __name__ == "__main__":
    raise SystemExit(main())
