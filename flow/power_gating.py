#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


# clock and output toggle counts of every flip-flop
def read_flops(path):
    flops = {}
    name = None
    pins = {}
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                name = text[len("(INSTANCE "):].replace("\\", "")
                pins = {}
                continue
            match = re.match(r"\((\S+) \(T0 .*\(TC (\d+)\)\)$", text)
            if name is None or match is None:
                continue
            pins[match.group(1)] = int(match.group(2))
            if {"CLK", "Q", "IQN"} <= pins.keys():
                flops[name] = (pins["CLK"], pins["Q"])
    if not flops:
        fail(f"{path}: no flip-flop found")
    return flops


def read_instances(path):
    power = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) == 5 and fields[0][0].isdigit():
                power[fields[4].replace("\\", "")] = [float(value) for value in fields[:3]]
    return power


def read_groups(path):
    groups = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] in GROUPS:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
    for group in GROUPS:
        if group not in groups:
            fail(f"{path}: no {group} group")
    return groups


def workload(folder, run):
    flops = read_flops(f"{folder}/{run}.saif")
    power = read_instances(f"{folder}/{run}.instances.rpt")
    groups = read_groups(f"{folder}/{run}.power.rpt")
    internal = 0.0
    scaled = 0.0
    edges = 0
    changes = 0
    for name, (clock, output) in flops.items():
        if name not in power:
            fail(f"{run}: flip-flop {name} has no power in the instance report")
        rises = clock // 2
        share = min(1.0, output / rises) if rises else 0.0
        internal += power[name][0]
        scaled += power[name][0] * share
        edges += rises
        changes += min(output, rises)
    sequential = groups["Sequential"][3]
    combinational = groups["Combinational"][3]
    clock = groups["Clock"][3]

    # Each flip-flop keeps its internal power only in the cycles in which its output changes, and the
    # clock group draws nothing. No clock gating can do better than this.
    return {
        "flops": len(flops),
        "changes": changes / edges,
        "cells": sequential + combinational + clock,
        "internal": internal,
        "scaled": scaled,
        "clock": clock,
        "ideal": sequential - internal + scaled + combinational,
        "data": combinational + groups["Sequential"][1] + groups["Sequential"][2],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    virus = workload(args.folder, "virus")
    tracking = workload(args.folder, "tracking")
    if virus["flops"] != tracking["flops"]:
        fail(f"{virus['flops']} flip-flops in the virus run against {tracking['flops']} in the tracking run")

    rows = [
        ("standard cells", "cells", True),
        ("flip-flop internal", "internal", False),
        ("  in cycles with a change", "scaled", False),
        ("clock group", "clock", False),
        ("ideal clock gating", "ideal", True),
        ("data switching only", "data", True),
    ]
    lines = [f"{'mW':28}{'virus':>10}{'tracking':>10}{'ratio':>8}"]
    for label, key, ratio in rows:
        line = f"{label:28}{virus[key] * 1e3:10.3f}{tracking[key] * 1e3:10.3f}"
        if ratio:
            line += f"{virus[key] / tracking[key]:8.3f}"
        lines.append(line)
    lines.append(f"flip-flops {virus['flops']}, output changes in {virus['changes'] * 100:.1f}% (virus) and "
                 f"{tracking['changes'] * 100:.1f}% (tracking) of their clock edges")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
