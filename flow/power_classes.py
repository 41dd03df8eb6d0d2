#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from cell_models import parse  # noqa: E402

RUNS = ("virus", "tracking")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")

CLASSES = (
    ("flops", "flip-flops and latches", "Sequential"),
    ("gates", "clock gates", "Clock"),
    ("tree", "root and tree buffers", "Clock"),
    ("leaves", "leaf buffers", "Clock"),
    ("delays", "clock delay cells", "Clock"),
    ("dummies", "dummy loads", "Clock"),
    ("eco", "ECO clock buffers", "Clock"),
    ("muxes", "clock muxes and inverters", "Clock"),
    ("logic", "logic", "Combinational"),
    ("fill", "diodes and fill", "Combinational"),
    ("macros", "macros", "Macro"),
    ("pads", "pads", "Pad"),
)
CELL_CLASSES = [key for key, _, group in CLASSES if group not in ("Macro", "Pad")]
CLOCK_CLASSES = [key for key, _, group in CLASSES if group == "Clock"]

# clock cells by the names that the tree builder, the balancing and the ECO give them
CLOCK_NAMES = (
    (re.compile(r"clkload\d+$"), "dummies"),
    (re.compile(r"clkbuf_leaf_"), "leaves"),
    (re.compile(r"clkbuf_|clksplit_\d+$"), "tree"),
    (re.compile(r"clkdly_\d+$"), "delays"),
    (re.compile(r"clock_(repeater|slew)_\d+$|clkgate_tap_\d+$|\w+_pad_buffer\d*$|.*_a_clk_delay_\d+$"), "eco"),
)

# cells that the netlist leaves out, since they have no signal pin
PHYSICAL_NAMES = (
    (re.compile(r"FILLER_\d+_\d+$"), "fill"),
    (re.compile(r"IO_(FILL|CORNER|BOND)_|u_pad_\w+\.u_cell$"), "pads"),
)

NUMBER = r"-?\d+(?:\.\d+)?(?:e[-+]\d+)?"
INSTANCE_LINE = re.compile(rf"^\s*({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\S+)$")
INSTANCE_HEADER = (
    re.compile(r"^\s*Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^\s*Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
)


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_liberty(path):
    library = parse(Path(path).read_text())
    cells = {}
    for group in library.find("library"):
        for cell in group.find("cell"):
            pins = {name: pin.attributes.get("direction") for pin in cell.find("pin") for name in pin.args}
            if "clock_gating_integrated_cell" in cell.attributes:
                kind = "gate"
            elif cell.find("ff") or cell.find("latch"):
                kind = "storage"
            else:
                kind = "logic"
            cells[cell.args[0]] = (kind, {name for name, direction in pins.items() if direction == "output"})
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    header = text.find(");")
    if not text.startswith("module ") or header < 0:
        fail(f"{path}: no module header")
    instances = {}
    for statement in text[header + 2:].split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            fail(f"{path}: statement not understood: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)", match.group(3)):
            pins[pin] = net.lstrip("\\")
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_clock_ports(path):
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", Path(path).read_text(), re.M)
    if not ports:
        fail(f"{path}: no clock on a port")
    return ports


def outputs(master, cells):
    if master in cells:
        return cells[master][1]
    if master.startswith("sg13g2_IOPadIn"):
        return {"p2c"}
    return set()


def clock_network(instances, cells, ports):
    # Nets reached from the clock ports through pads, combinational cells and the clock input of
    # clock gates. Registers, latches and macros end it.
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        driven = outputs(master, cells)
        for pin, net in pins.items():
            if net and pin not in driven:
                loads[net].append((name, pin))
    nets = set()
    drivers = {}
    pending = list(ports)
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        for name, pin in loads[net]:
            master, pins = instances[name]
            kind = cells.get(master, ("other",))[0]
            if kind == "gate" and pin == "CLK":
                through = {"GCLK"}
            elif kind == "logic" or master.startswith("sg13g2_IOPadIn"):
                through = outputs(master, cells)
            else:
                continue
            for output in through:
                if pins.get(output):
                    drivers[name] = pins[output]
                    pending.append(pins[output])
    return nets, drivers


def classify(instances, cells, ports):
    nets, drivers = clock_network(instances, cells, ports)
    classes = {}
    for name, (master, pins) in instances.items():
        if master not in cells:
            if master.startswith("RM_IHPSG13_"):
                classes[name] = "macros"
            elif master.startswith("sg13g2_IOPad"):
                classes[name] = "pads"
            else:
                fail(f"{name}: master {master} is neither in the Liberty nor a macro or pad")
            continue
        kind, driven = cells[master]
        on_clock = any(net in nets for pin, net in pins.items() if pin not in driven)
        by_name = next((key for pattern, key in CLOCK_NAMES if pattern.match(name)), None)
        if kind == "storage":
            classes[name] = "flops"
        elif kind == "gate":
            if name not in drivers:
                fail(f"{name}: clock gate off the clock network")
            classes[name] = "gates"
        elif by_name == "dummies":
            if not on_clock or any(pins.get(output) for output in driven):
                fail(f"{name}: dummy load that is not a clock load with an open output")
            classes[name] = "dummies"
        elif by_name is not None:
            if name not in drivers:
                fail(f"{name}: named as a clock cell but drives no clock net")
            classes[name] = by_name
        elif name in drivers:
            if not re.match(r"sg13g2_(mux2|inv)_", master):
                fail(f"{name}: {master} drives a clock net and no rule classifies it")
            classes[name] = "muxes"
        elif not driven:
            classes[name] = "fill"
        elif on_clock:
            fail(f"{name}: {master} takes a clock net and no rule classifies it")
        else:
            classes[name] = "logic"
    return classes, drivers


def read_instances(path):
    power = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if number <= len(INSTANCE_HEADER):
                if not INSTANCE_HEADER[number - 1].match(line):
                    fail(f"{path}:{number}: not the header of an instance report: {line.strip()}")
                continue
            match = INSTANCE_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            power[match.group(5).replace("\\", "")] = [float(match.group(index)) for index in range(1, 5)]
    if not power:
        fail(f"{path}: no instances")
    return power


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except (ValueError, IndexError):
                fail(f"{path}: group line not understood: {line}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line")
    return groups


def workload(folder, run, classes):
    power = read_instances(f"{folder}/{run}.instances.rpt")
    missing = [name for name in classes if name not in power]
    if missing:
        fail(f"{run}: {len(missing)} cells of the netlist have no power in the instance report, {missing[0]} first")
    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _, _ in CLASSES}
    for name, values in power.items():
        key = classes.get(name)
        if key is None:
            key = next((key for pattern, key in PHYSICAL_NAMES if pattern.match(name)), None)
        if key is None:
            fail(f"{run}: {name} is not in the netlist and no rule classifies it")
        row = sums[key]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]

    # The classes must add up to the report's own groups, which are taken from the clock network
    # that the timer traces. The sums of the rounded instance powers differ from them by well under
    # a microwatt.
    groups = read_groups(f"{folder}/{run}.power.rpt")
    for group in GROUPS:
        total = sum(sums[key][4] for key, _, owner in CLASSES if owner == group)
        if abs(total - groups[group][3]) > 1e-6 + 1e-4 * abs(groups[group][3]):
            fail(f"{run}: the classes of the {group} group add up to {total * 1e3:.4f} mW "
                 f"against {groups[group][3] * 1e3:.4f} mW in the report")
    return sums


def table(run, sums, clock_nets):
    def line(label, count, values):
        return f"{label:30}{count:>8}" + "".join(f"{value * 1e3:11.3f}" for value in values)

    lines = [f"{run:30}{'cells':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}"]
    for key, label, _ in CLASSES[:-2]:
        lines.append(line(label, sums[key][0], sums[key][1:]))
    cells = [sum(sums[key][index] for key in CELL_CLASSES) for index in range(5)]
    lines.append(line("standard cells", cells[0], cells[1:]))
    wires = sum(sums[key][2] for key in CLOCK_CLASSES)
    lines.append(f"{'clock wires':30}{clock_nets:>8}{'':11}{wires * 1e3:11.3f}{'':11}{wires * 1e3:11.3f}")
    for key, label, _ in CLASSES[-2:]:
        lines.append(line(label, sums[key][0], sums[key][1:]))
    return lines, cells[4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)
    classes, drivers = classify(instances, cells, read_clock_ports(args.sdc))
    clock_nets = len({net for name, net in drivers.items() if classes[name] in CLOCK_CLASSES})
    sums = {run: workload(args.folder, run, classes) for run in RUNS}

    lines = [
        "standard-cell power by class (mW), typical corner, gate-level activity, extracted parasitics",
        "Internal and switching are a cell's own and those of the nets that it drives, so the switching of",
        "the clock classes is the power of the clock wires, which the clock wires row sums over its nets.",
        "",
    ]
    totals = {}
    for run in RUNS:
        block, totals[run] = table(run, sums[run], clock_nets)
        lines += block + [""]
    lines.append(f"{'virus/tracking':30}{'virus':>11}{'tracking':>11}{'ratio':>8}")
    for key, label, _ in CLASSES[:-2]:
        virus, tracking = sums["virus"][key][4], sums["tracking"][key][4]
        ratio = f"{virus / tracking:8.3f}" if tracking > 0 else f"{'-':>8}"
        lines.append(f"{label:30}{virus * 1e3:11.3f}{tracking * 1e3:11.3f}{ratio}")
    wires = {run: sum(sums[run][key][2] for key in CLOCK_CLASSES) for run in RUNS}
    lines.append(f"{'clock wires':30}{wires['virus'] * 1e3:11.3f}{wires['tracking'] * 1e3:11.3f}"
                 f"{wires['virus'] / wires['tracking']:8.3f}")
    lines.append(f"{'standard cells':30}{totals['virus'] * 1e3:11.3f}{totals['tracking'] * 1e3:11.3f}"
                 f"{totals['virus'] / totals['tracking']:8.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
