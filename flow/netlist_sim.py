#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate")


class Failure(Exception):
    pass


summary = []


def say(line):
    print(line)
    summary.append(line)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_models(folder):
    # icarus rejects the kit's specify blocks (ifnone on edge paths), so they are dropped and the
    # timing-check copies of the inputs are replaced by the inputs, and every flop and latch output
    # gets 10 ps because with zero delays a flop behind a deeper clock branch takes its neighbour's
    # new value
    cells = (KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v").read_text()
    cells = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", cells, flags=re.S | re.M)
    cells = re.sub(r"^\s*wire delayed_[^;]*;\n", "", cells, flags=re.M)
    cells = re.sub(r"\bdelayed_(\w+)", r"\1", cells)
    cells, delayed = re.subn(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", r"\1\2 #0.01 (", cells, flags=re.M)
    if delayed < 16 or "specify" in cells:
        raise Failure(f"cell models not converted ({delayed} sequential primitives delayed)")
    pads = (KIT / "sg13g2_io/verilog/sg13g2_io.v").read_text()
    pads = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", pads, flags=re.S | re.M)

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "sg13g2_stdcell.v").write_text(cells)
    (folder / "sg13g2_io.v").write_text(pads)
    (folder / "bondpad.v").write_text("module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n")
    return [folder / "sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
            folder / "sg13g2_io.v", folder / "bondpad.v", *sorted((ROOT / "tb/sram").glob("*.v"))]


def read_netlist(text):
    header = text.index(";", text.index("module "))
    cells = {}
    for match in INSTANCE.finditer(text, header + 1):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[plain(name)] = (kind, {pin: net for pin, net in PIN.findall(body)})
    drivers = {}
    loads = {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, drivers, loads


def pad_input(cells, port):
    for name, (kind, pins) in cells.items():
        if kind == "sg13g2_IOPadIn" and name.startswith(f"u_pad_{port}."):
            return pins["p2c"]
    raise Failure(f"no input pad for {port}")


SHIFT_PORTS = {"test_mode": 1, "test_se": 1, "test_bist": 0, "core_rst_n": 1}
GATES = {
    "inv": lambda p: _not(p["A"]),
    "buf": lambda p: p["A"],
    "and": lambda p: _and(*p.values()),
    "nand": lambda p: _not(_and(*p.values())),
    "or": lambda p: _or(*p.values()),
    "nor": lambda p: _not(_or(*p.values())),
    "nand2b": lambda p: _not(_and(_not(p["A_N"]), p["B"])),
    "nor2b": lambda p: _not(_or(p["A"], _not(p["B_N"]))),
    "mux2": lambda p: p["A1"] if p["S"] == 1 else p["A0"] if p["S"] == 0 else None,
}


def _not(a):
    return None if a is None else 1 - a


def _and(*values):
    return 0 if 0 in values else None if None in values else 1


def _or(*values):
    return 1 if 1 in values else None if None in values else 0


def shift_value(cells, drivers, net, depth=0):
    # constant value of a net in shift mode, None where it is not constant
    if net in ("1'b1", "1'h1"):
        return 1
    if net in ("1'b0", "1'h0") or net not in drivers or depth > 32:
        return 0 if net in ("1'b0", "1'h0") else None
    name, _ = drivers[net]
    kind, pins = cells[name]
    if kind == "sg13g2_IOPadIn":
        return SHIFT_PORTS.get(plain(pins["pad"]))
    if kind == "sg13g2_tiehi":
        return 1
    if kind == "sg13g2_tielo":
        return 0
    match = re.match(r"sg13g2_(inv|buf|nand2b|nor2b|mux2|and|nand|or|nor)\d?_", kind)
    if not match:
        return None
    inputs = {pin: shift_value(cells, drivers, other, depth + 1)
              for pin, other in pins.items() if pin not in OUTPUT_PINS}
    return GATES[match[1]](inputs)


def clock_root(cells, drivers, net):
    # port that clocks a pin in shift mode, and whether it arrives inverted
    inverted = False
    for _ in range(64):
        if net not in drivers:
            break
        name, _ = drivers[net]
        kind, pins = cells[name]
        if kind == "sg13g2_IOPadIn":
            return plain(pins["pad"]), inverted
        if kind.startswith(BUFFERS):
            net = pins["A"]
        elif kind.startswith("sg13g2_inv_"):
            net = pins["A"]
            inverted = not inverted
        elif kind.startswith("sg13g2_slgcp_"):
            net = pins["CLK"]
        elif kind.startswith("sg13g2_mux2_"):
            select = shift_value(cells, drivers, pins["S"])
            if select is None:
                raise Failure(f"clock mux {name} has no fixed select in shift")
            net = pins["A1" if select else "A0"]
        else:
            break
    raise Failure(f"no clock port found behind net {net}")


def chain_loads(cells, loads, net):
    found = []
    for name, pin in loads.get(net, []):
        kind, pins = cells[name]
        if kind.startswith(BUFFERS) and pin == "A":
            found += chain_loads(cells, loads, pins["X"])
        else:
            found.append((name, pin))
    return found


def trace_chain(cells, drivers, loads, chain):
    # walk from test_si to test_so and time each bit in half cycles: edge 2k is the k-th rise and
    # 2k + 1 the fall after it, and the data enters after rise 0
    net = pad_input(cells, f"test_si_{chain}")
    flops = []
    latches = []
    edge = 0
    while True:
        steps = []
        for name, pin in chain_loads(cells, loads, net):
            kind = cells[name][0]
            if pin == "SCD" or (pin == "D" and kind.startswith("sg13g2_dl")) or name == f"scan_out_{chain}":
                steps.append((name, pin, kind))
        if len(steps) != 1:
            raise Failure(f"chain {chain}: {len(steps)} scan loads on net {net} after {len(flops)} flops")
        name, pin, kind = steps[0]
        pins = cells[name][1]
        if name == f"scan_out_{chain}":
            break
        if len(flops) + len(latches) > len(cells):
            raise Failure(f"chain {chain} runs in a loop")
        if pin == "SCD":
            root, inverted = clock_root(cells, drivers, pins["CLK"])
            if root != "core_clk":
                raise Failure(f"chain {chain}: {name} clocked from {root} in shift")
            parity = 1 if inverted else 0
            edge += 1
            if edge % 2 != parity:
                edge += 1
            flops.append(name)
        else:
            gate = "GATE_N" if "GATE_N" in pins else "GATE"
            root, inverted = clock_root(cells, drivers, pins[gate])
            if root != "core_clk":
                raise Failure(f"chain {chain}: {name} opened from {root} in shift")
            open_high = (gate == "GATE") != inverted
            in_high_phase = edge % 2 == 0
            if open_high != in_high_phase:
                edge += 1
            latches.append(name)
        net = pins["Q"]

    out = cells[f"scan_out_{chain}"][1]["X"]
    pads = [name for name, pin in chain_loads(cells, loads, out) if pin == "c2p"]
    if len(pads) != 1 or not pads[0].startswith(f"u_pad_test_so_{chain}."):
        raise Failure(f"chain {chain} ends at {pads}, not at test_so[{chain}]")
    return flops, latches, edge // 2


def stitch_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops, (\d+) lockup latches", line)
        if match:
            chains[int(match[1])] = (int(match[2]), int(match[3]))
    if sorted(chains) != [0, 1, 2, 3]:
        raise Failure(f"{path} does not list chains 0 to 3 with their lockup latches")
    return chains


def replace_pin(text, instance, pin, net):
    match = re.search(r"\s" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        raise Failure(f"instance {instance} not found in the netlist")
    # an escaped name ends at white space
    spelled = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({spelled})", match[1])
    if count != 1:
        raise Failure(f"{instance} has no pin {pin}")
    return text[:match.start(1)] + body + text[match.end(1):]


def simulate(out, bench, netlist, top, plusargs, timeout):
    models = cell_models(out / "models")
    image = out / f"{top}.vvp"
    log = out / f"{top}.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, str(ROOT / bench), str(netlist),
               *map(str, models)]
    run = ["vvp", "-n", str(image), *plusargs]
    (out / "commands.txt").write_text(" ".join(command) + "\n" + " ".join(run) + "\n")
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure("iverilog failed:\n" + (result.stdout + result.stderr)[-3000:])
    compiled = time.time() - started

    started = time.time()
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    say(f"compiled in {compiled:.0f} s, simulated in {time.time() - started:.0f} s")
    if result.returncode != 0 or "ERROR" in result.stdout + result.stderr:
        raise Failure("vvp failed:\n" + (result.stdout + result.stderr)[-3000:])
    return result.stdout.splitlines()


def scan(args, out, text):
    cells, drivers, loads = read_netlist(text)
    report = stitch_report(args.chains)
    latencies = []
    traced = {}
    for chain in range(4):
        flops, latches, latency = trace_chain(cells, drivers, loads, chain)
        traced[chain] = flops
        say(f"chain {chain}: {len(flops)} flops, {len(latches)} lockup latches, {latency} shift cycles")
        if report[chain] != (len(flops), len(latches)):
            raise Failure(f"chain {chain}: the stitch report gives {report[chain][0]} flops and "
                          f"{report[chain][1]} lockup latches")
        latencies.append(latency)

    # the broken chain swaps the scan inputs of a flop in chain 0 and one in chain 1
    if args.swap_scan:
        first = traced[0][len(traced[0]) // 2]
        second = traced[1][len(traced[1]) // 2]
        first_raw = next(m[2] for m in INSTANCE.finditer(text) if plain(m[2]) == first)
        second_raw = next(m[2] for m in INSTANCE.finditer(text) if plain(m[2]) == second)
        first_net = cells[first][1]["SCD"]
        second_net = cells[second][1]["SCD"]
        text = replace_pin(text, first_raw, "SCD", second_net)
        text = replace_pin(text, second_raw, "SCD", first_net)
        say(f"scan inputs of {first} and {second} swapped")

    netlist = out / "netlist.v"
    netlist.write_text(text)
    cycles = max(latencies) + args.bits
    plusargs = [f"+cycles={cycles}", f"+seed={args.seed}"] + [f"+latency{c}={latencies[c]}" for c in range(4)]
    lines = simulate(out, "tb/netlist/scan_shift_tb.sv", netlist, "scan_shift_tb", plusargs, args.timeout)
    for line in lines:
        if line.startswith("chain"):
            say(line)
    return "SCAN PASS" in lines and "SCAN FAIL" not in lines


def reset(args, out, text):
    cells, _, _ = read_netlist(text)
    if args.drop_reset:
        chosen = [name for name in cells if fnmatch.fnmatchcase(name, args.drop_reset)]
        if not chosen:
            raise Failure(f"no instance matches {args.drop_reset}")
        for name in chosen:
            raw = next(m[2] for m in INSTANCE.finditer(text) if plain(m[2]) == name)
            pins = cells[name][1]
            for pin in ("RESET_B", "SET_B"):
                if pin in pins:
                    text = replace_pin(text, raw, pin, "1'b1")
        say(f"reset removed from {len(chosen)} registers: {', '.join(chosen[:4])}")

    netlist = out / "netlist.v"
    netlist.write_text(text)
    lines = simulate(out, "tb/netlist/reset_x_tb.sv", netlist, "reset_x_tb", [f"+seed={args.seed}"],
                     args.timeout)
    for line in lines:
        if "$finish called" not in line:
            say(line)
    return "XSIM PASS" in lines and "XSIM FAIL" not in lines


def main():
    parser = argparse.ArgumentParser(description="gate-level simulations of the netlist in Icarus")
    parser.add_argument("bench", choices=["scan", "reset"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--result", help="written only when the simulation passes")
    parser.add_argument("--chains", help="scan_chains.txt of the stitch, for scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bits", type=int, default=512, help="bits checked on each chain, for scan")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--swap-scan", action="store_true", help="break chains 0 and 1 to see scan fail")
    parser.add_argument("--drop-reset", metavar="GLOB", help="tie off the reset of matching registers")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.result:
        Path(args.result).unlink(missing_ok=True)
    try:
        text = Path(args.netlist).read_text()
        if args.bench == "scan":
            if not args.chains:
                raise Failure("--chains is needed for scan")
            passed = scan(args, out, text)
        else:
            passed = reset(args, out, text)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1
    print("PASS" if passed else f"FAIL, see {out}")
    if passed and args.result:
        Path(args.result).write_text("\n".join(summary + ["PASS"]) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
