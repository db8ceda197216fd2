import ast
import json
import os
import re
import sys
from collections import Counter, defaultdict

OUTPUT = os.environ["PATH_ESTIMATE_OUT"]
CELLS_JSON = os.environ["TRELLIS_TIMING"]
FLOW_DIR = os.environ["FLOW_DIR"]
SCRIPTS_DIR = os.path.dirname(FLOW_DIR.rstrip("/"))
WORST_PATHS = 3
WORST_NETS = 30

sys.path.insert(0, SCRIPTS_DIR)
from placement_png import unit_of  # noqa: E402

# CLOCK TARGETS
with open(os.path.join(FLOW_DIR, "clocks.py")) as handle:
    tree = ast.parse(handle.read())
TARGETS = None
for node in tree.body:
    if isinstance(node, ast.Assign) and getattr(node.targets[0], "id", "") == "CLOCKS":
        TARGETS = dict(ast.literal_eval(node.value))
if not TARGETS:
    raise RuntimeError("no CLOCKS table in clocks.py")

# CELL DELAYS
# Slow corner of the Trellis timing database, in ps.
with open(CELLS_JSON) as handle:
    timing_db = json.load(handle)


def db_paths(key):
    arcs = {}
    for entry in timing_db[key]:
        if entry["type"] == "IOPath":
            pair = (entry["from_pin"], entry["to_pin"])
            arcs[pair] = max(arcs.get(pair, 0), entry["rising"][2], entry["falling"][2])
    return arcs


def db_setup(key):
    setups = {}
    for entry in timing_db[key]:
        if entry["type"] == "SetupHold":
            setups[entry["pin"]] = max(setups.get(entry["pin"], 0), entry["setup"][2])
    return setups


def worst(arcs, source, target):
    values = [delay for (a, b), delay in arcs.items() if re.fullmatch(source, a) and re.fullmatch(target, b)]
    if not values:
        raise RuntimeError(f"no arc {source} -> {target} in the timing database")
    return max(values) / 1000.0


logic = db_paths("SLOGICB")
carry = db_paths("SCCU2C")
dpram = db_paths("SDPRAME")
slice_setup = db_setup("SLOGICB")
dpram_setup = db_setup("SDPRAME")
mult = db_paths("MULT18X18D:REGS=NONE")

LUT = worst(logic, r"[ABCD][01]", r"F[01]")
LUT_TO_MUX = worst(logic, r"[ABCD][01]", r"OFX[01]")
MUX = max(worst(logic, r"FX[AB]", r"OFX1"), worst(logic, r"M[01]", r"OFX[01]"))
CARRY_IN = worst(carry, r"FCI", r"F[01]")
CARRY_THROUGH = worst(carry, r"FCI", r"FCO")
CARRY_OUT = worst(carry, r"[ABCD][01]", r"FCO")
RAM_READ = worst(dpram, r"[ABCD][01]|RAD\d", r"F[01]")
RAM_WRITE_TO_READ = worst(dpram, r"WCK", r"F[01]")
CLOCK_TO_Q = worst(logic, r"CLK", r"Q[01]")
LSR_SETUP = slice_setup["LSR"] / 1000.0
WRE_SETUP = dpram_setup["WRE"] / 1000.0
MULT_COMB = worst(mult, r"A|B|SIGNEDA|SIGNEDB", r"P")

CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK", "PCLK"}


def port_net(cell, port):
    for item in cell.ports:
        if item.first == port:
            return item.second.net.name if item.second.net else None
    return None


def clock_name(net):
    if net is None:
        return None
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for clock in TARGETS:
        if name.endswith(clock):
            return clock
    return name


def parameter_value(text):
    text = text.strip()
    return int(text, 2) if len(text) > 8 and set(text) <= {"0", "1"} else int(text)


def bram_side(port, wide):
    # At 36 bits the block is pseudo dual port: port A writes with both data
    # inputs, port B reads with both data outputs.
    if wide and re.match(r"DO[AB]", port):
        return "B"
    if wide and re.match(r"DI[AB]", port):
        return "A"
    return "A" if port.endswith("A") or re.match(r"(DOA|DIA|ADA|CSA|WEA|CEA|OCEA|RSTA)", port) else "B"


# TIMING GRAPH
# A node is a (cell, port) pair. The maps of the nextpnr module give iterators
# that a plain for loop accepts and a comprehension does not.
cells = {}
for item in ctx.cells:
    cells[item.first] = item.second
launch = {}
capture = {}
through = defaultdict(list)
skipped = Counter()

for name, cell in cells.items():
    kind = cell.type
    ports = []
    for item in cell.ports:
        ports.append((item.first, item.second.type))
    inputs = [p for p, t in ports if str(t).endswith("PORT_IN")]
    outputs = [p for p, t in ports if str(t).endswith("PORT_OUT")]
    params = {}
    for item in cell.params:
        params[item.first] = str(item.second)

    if kind == "TRELLIS_FF":
        clock = clock_name(port_net(cell, "CLK"))
        launch[(name, "Q")] = (clock, CLOCK_TO_Q)
        for pin in ("M", "DI", "CE", "LSR"):
            if pin in inputs:
                capture[(name, pin)] = (clock, LSR_SETUP if pin == "LSR" else 0.0)
    elif kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC")
        if mode == "CCU2":
            for pin in inputs:
                if pin in ("A", "B", "C", "D"):
                    through[name] += [(pin, "F", LUT), (pin, "FCO", CARRY_OUT)]
                elif pin == "FCI":
                    through[name] += [(pin, "F", CARRY_IN), (pin, "FCO", CARRY_THROUGH)]
        elif mode == "DPRAM":
            clock = clock_name(port_net(cell, "WCK"))
            for pin in inputs:
                if pin in ("A", "B", "C", "D"):
                    through[name].append((pin, "F", RAM_READ))
                elif pin in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                    capture[(name, pin)] = (clock, WRE_SETUP if pin == "WRE" else 0.0)
            launch[(name, "F")] = (clock, RAM_WRITE_TO_READ)
        else:
            for pin in inputs:
                if pin in ("A", "B", "C", "D"):
                    through[name] += [(pin, "F", LUT), (pin, "OFX", LUT_TO_MUX)]
                elif pin in ("M", "FXA", "FXB", "F1"):
                    through[name].append((pin, "OFX", MUX))
    elif kind == "TRELLIS_RAMW":
        for pin in inputs:
            for out in outputs:
                through[name].append((pin, out, 0.0))
    elif kind == "MULT18X18D":
        registered = [key for key, value in params.items() if key.startswith("REG_") and key.endswith("_CLK")
                      and value.strip() not in ("NONE", "")]
        if registered:
            raise RuntimeError(f"{name}: registered multiplier ({', '.join(registered)}) not modelled")
        for pin in inputs:
            if re.fullmatch(r"A\d+|B\d+|SIGNEDA|SIGNEDB", pin):
                for out in outputs:
                    if re.fullmatch(r"P\d+", out):
                        through[name].append((pin, out, MULT_COMB))
    elif kind == "DP16KD":
        key = "DP16KD:REGMODE_A={},REGMODE_B={}".format(params.get("REGMODE_A", "NOREG").strip(),
                                                        params.get("REGMODE_B", "NOREG").strip())
        arcs = db_paths(key)
        setups = db_setup(key)
        wide = parameter_value(params.get("DATA_WIDTH_A", "18")) == 36
        for out in outputs:
            side = bram_side(out, wide)
            arc = ("CLK" + side, out if side == out[2] else "DO" + side + out[3:])
            launch[(name, out)] = (clock_name(port_net(cell, "CLK" + side)), arcs[arc] / 1000.0)
        for pin in inputs:
            if pin in CLOCK_PORTS:
                continue
            setup = setups.get(pin)
            if setup is not None:
                capture[(name, pin)] = (clock_name(port_net(cell, "CLK" + bram_side(pin, wide))),
                                        setup / 1000.0)
    else:
        skipped[kind] += 1

# NET ARCS
# On an unrouted net nextpnr returns its placement estimate of the arc.
fanout = defaultdict(list)
for item in ctx.nets:
    net_name, net = item.first, item.second
    driver = net.driver
    if driver.cell is None:
        continue
    source = (driver.cell.name, driver.port)
    for user in net.users:
        if user.port in CLOCK_PORTS:
            continue
        sink = (user.cell.name, user.port)
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        fanout[source].append((sink, delay, net_name))

# ARRIVAL TIMES
# Longest arrival per launch clock, in topological order of the comb cells. A
# comb output waits for every driven input it depends on.
through_by_input = defaultdict(list)
for name, arcs in through.items():
    for pin, out, delay in arcs:
        through_by_input[(name, pin)].append(((name, out), delay))
driven = {sink for sinks in fanout.values() for sink, _, _ in sinks}
waiting = Counter()
for name, arcs in through.items():
    for pin, out, _ in arcs:
        waiting[(name, out)] += 1 if (name, pin) in driven else 0

arrival = defaultdict(dict)
previous = {}
for node, (clock, delay) in launch.items():
    if clock is not None:
        arrival[node][clock] = delay
ready = [node for node in fanout if waiting.get(node, 0) == 0]

visited = 0
while ready:
    node = ready.pop()
    visited += 1
    for sink, delay, net_name in fanout.get(node, ()):
        for clock, time in arrival[node].items():
            if time + delay > arrival[sink].get(clock, -1.0):
                arrival[sink][clock] = time + delay
                previous[(sink, clock)] = (node, net_name, delay)
        for out, cell_delay in through_by_input.get(sink, ()):
            for clock, time in arrival[sink].items():
                if time + cell_delay > arrival[out].get(clock, -1.0):
                    arrival[out][clock] = time + cell_delay
                    previous[(out, clock)] = (sink, None, cell_delay)
            waiting[out] -= 1
            if waiting[out] == 0:
                ready.append(out)

stuck = [node for node, count in waiting.items() if count > 0]

# ENDPOINTS
results = defaultdict(list)
crossings = defaultdict(lambda: (0.0, None))
for node, (clock, setup) in capture.items():
    for launch_clock, time in arrival.get(node, {}).items():
        total = time + setup
        if launch_clock == clock:
            results[clock].append((total, node))
        elif total > crossings[(launch_clock, clock)][0]:
            crossings[(launch_clock, clock)] = (total, node)


for paths in results.values():
    paths.sort(reverse=True)


def trace(node, clock):
    steps = []
    while (node, clock) in previous:
        before, net_name, delay = previous[(node, clock)]
        steps.append((node, net_name, delay))
        node = before
    steps.append((node, None, launch.get(node, (None, 0.0))[1]))
    return list(reversed(steps))


def path_lines(node, clock):
    out = []
    carry_cells = 0
    carry_delay = 0.0
    for step, net_name, delay in trace(node, clock):
        if step[1] in ("FCI", "FCO") and (net_name is None or delay == 0.0):
            carry_cells += net_name is None
            carry_delay += delay
            continue
        if carry_cells:
            out.append(f"    {carry_delay:6.2f}  carry through {carry_cells} cells")
            carry_cells = 0
            carry_delay = 0.0
        cell = cells[step[0]]
        if net_name:
            out.append(f"    {delay:6.2f}  net  {net_name} to {cell.bel}")
        else:
            out.append(f"    {delay:6.2f}  cell {step[0]}.{step[1]} ({cell.type} {cell.bel})")
    return out


# REPORT
lines = []
lines.append("Path estimate after placement (nextpnr net estimates, Trellis speed-8 cell delays)")
lines.append("")
lines.append(f"cells {len(cells)}, launch points {len(launch)}, capture points {len(capture)}, "
             f"nodes visited {visited}, nodes left in loops {len(stuck)}")
if skipped:
    lines.append("cells not timed: " + ", ".join(f"{kind} {count}" for kind, count in sorted(skipped.items())))
lines.append("")
lines.append(f"{'clock':<16} {'target MHz':>10} {'worst ns':>9} {'estimate MHz':>12} {'endpoints':>9} {'over period':>11}")
for clock in sorted(results):
    paths = results[clock]
    target = TARGETS.get(clock)
    over = sum(1 for total, _ in paths if target and total > 1000.0 / target)
    lines.append(f"{clock:<16} {target or 0:>10.1f} {paths[0][0]:>9.2f} {1000.0 / paths[0][0]:>12.1f} "
                 f"{len(paths):>9} {over:>11}")

for clock in sorted(results):
    target = TARGETS.get(clock)
    if not target:
        continue
    period = 1000.0 / target
    late = [node for total, node in results[clock] if total > period]
    if late:
        units = Counter(unit_of(node[0]) for node in late)
        blocks = Counter(node[0].split("_TRELLIS_")[0].split("_LUT4_")[0].rsplit(".", 1)[0] for node in late)
        lines.append("")
        lines.append(f"{clock}: endpoints over {period:.2f} ns by unit: "
                     + ", ".join(f"{unit} {count}" for unit, count in units.most_common()))
        lines.append("  by instance: " + ", ".join(f"{block} {count}" for block, count in blocks.most_common(8)))

for clock in sorted(results):
    lines.append("")
    lines.append(f"Worst paths of {clock}")
    shown = set()
    for total, node in results[clock]:
        if node[0] in shown:
            continue
        shown.add(node[0])
        lines.append(f"  {total:.2f} ns to {node[0]}.{node[1]}")
        lines += path_lines(node, clock)
        if len(shown) == WORST_PATHS:
            break

lines.append("")
lines.append("Longest estimated arcs, one per net")
per_net = {}
for source, sinks in fanout.items():
    for sink, delay, net_name in sinks:
        if net_name not in per_net or delay > per_net[net_name][0]:
            per_net[net_name] = (delay, len(sinks), source)
for net_name, (delay, count, source) in sorted(per_net.items(), key=lambda item: -item[1][0])[:WORST_NETS]:
    clock = launch.get(source, (None,))[0]
    lines.append(f"  {delay:6.2f} ns  fanout {count:>5}  {clock or '-':<14} {net_name}")

lines.append("")
lines.append("Worst paths between clocks (not constrained by the flow)")
for (source, target), (total, node) in sorted(crossings.items(), key=lambda item: -item[1][0]):
    lines.append(f"  {source} -> {target}: {total:.2f} ns to {node[0]}.{node[1]}")
    lines += path_lines(node, source)

with open(OUTPUT, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:20]))

# nextpnr has no option to stop after a script that runs before routing, so the
# process ends here once the report is written.
sys.stdout.flush()
os._exit(0 if not stuck else 1)
