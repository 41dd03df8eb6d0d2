#!/usr/bin/env python3
import argparse
import re
import sys
import zlib
import struct
from pathlib import Path

import numpy as np

NET_LINE = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)( .*)$")
TIMESCALES = {"1ps": 1e-12, "1ns": 1e-9, "1fs": 1e-15}


def fail(message):
    print(f"power_ir: {message}", file=sys.stderr)
    sys.exit(1)


# activity window

def read_window(log_path):
    text = Path(log_path).read_text()
    if "BENCH FAIL" in text or "%Error" in text:
        fail(f"{log_path}: the bench failed inside or before the window")
    start = re.search(r"^POWER window from_ns ([\d.]+)$", text, re.M)
    end = re.search(r"^POWER window to_ns ([\d.]+) errors (\d+)$", text, re.M)
    if not start or not end:
        fail(f"{log_path}: no window lines, so the run never reached its window")
    if int(end.group(2)) != 0:
        fail(f"{log_path}: {end.group(2)} bench errors before the end of the window")
    return float(start.group(1)), float(end.group(1))


def window(args):
    from_ns, to_ns = read_window(args.log)
    unit = None
    length = None
    nets = 0
    with open(args.saif) as saif, open(args.out, "w") as out:
        for number, line in enumerate(saif, 1):
            if line.startswith("(TIMESCALE "):
                unit = TIMESCALES.get(line.strip()[len("(TIMESCALE "):-1])
                if unit is None:
                    fail(f"{args.saif}:{number}: unknown time scale {line.strip()}")
            elif line.startswith("(DURATION "):
                # the simulator counts from the dump but gives the duration from time zero
                if unit is None:
                    fail(f"{args.saif}:{number}: DURATION before TIMESCALE")
                duration = int(line.strip()[len("(DURATION "):-1])
                if abs(duration * unit - to_ns * 1e-9) > 1e-9:
                    fail(f"{args.saif}: duration {duration} does not end at the window end {to_ns} ns")
                length = round((to_ns - from_ns) * 1e-9 / unit)
                line = f"(DURATION {length})\n"
            elif "(T0 " in line:
                match = NET_LINE.match(line)
                if not match or length is None:
                    fail(f"{args.saif}:{number}: line not understood: {line.strip()}")
                high, floating, unknown = (int(match.group(index)) for index in (3, 4, 5))
                low = length - high - floating - unknown
                if low < 0:
                    fail(f"{args.saif}:{number}: longer than the window: {line.strip()}")
                line = f"{match.group(1)}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}){match.group(6)}\n"
                nets += 1
            out.write(line)
    if length is None or nets == 0:
        fail(f"{args.saif}: no DURATION or no nets")
    print(f"{args.out}: {nets} nets, window {from_ns:.3f} to {to_ns:.3f} ns")


# power

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def read_power_report(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            try:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            except ValueError:
                fail(f"{path}: group line not understood: {line}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail(f"{path}: no {', '.join(missing)} line in the power report")
    total = groups["Total"][3]
    if abs(sum(groups[group][3] for group in GROUPS[:-1]) - total) > 1e-3 * total:
        fail(f"{path}: the groups do not add up to the total")
    return groups


def read_annotation(path):
    text = Path(path).read_text()
    match = re.search(r"^pins (\d+) annotated (\d+)$", text, re.M)
    if not match:
        fail(f"{path}: no annotation counts")
    return int(match.group(1)), int(match.group(2))


def summary(args):
    folder = Path(args.folder)
    rows = {}
    for run in ("virus", "tracking"):
        groups = read_power_report(folder / f"{run}.power.rpt")
        pins, annotated = read_annotation(folder / f"{run}.annotation.rpt")
        from_ns, to_ns = read_window(folder / f"{run}.sim.log")
        row = {group: groups[group][3] * 1e3 for group in GROUPS}
        row["Cells"] = sum(row[group] for group in ("Sequential", "Combinational", "Clock"))
        row["window"] = f"{from_ns / 1e3:.1f}-{to_ns / 1e3:.1f}"
        row["annotated"] = annotated / pins
        rows[run] = row
    ratio = rows["virus"]["Cells"] / rows["tracking"]["Cells"]
    columns = ("Sequential", "Combinational", "Clock", "Cells", "Macro", "Pad", "Total")
    headings = ("seq_mw", "comb_mw", "clock_mw", "cells_mw", "macros_mw", "pads_mw", "total_mw")
    lines = [f"{'run':10} {'window_us':>13} " + " ".join(f"{heading:>9}" for heading in headings)
             + f" {'annotated':>9}"]
    for run, row in rows.items():
        lines.append(f"{run:10} {row['window']:>13} " + " ".join(f"{row[column]:9.3f}" for column in columns)
                     + f" {row['annotated']:9.4f}")
    verdict = "met" if ratio >= args.ratio else "NOT MET"
    lines.append(f"ratio virus/tracking standard cells {ratio:.3f} (target {args.ratio}) {verdict}")
    lines.append("activity of every pin from simulation of the netlist, typical corner, extracted parasitics")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ir

def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path) as csv:
        header = csv.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(csv, 2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"{path}:{number}: line not understood")
            names.append(fields[0])
            xs.append(float(fields[3]))
            ys.append(float(fields[4]))
            volts.append(float(fields[5]))
    if not volts:
        fail(f"{path}: no instance voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


def colour(values):
    # dark blue through green and yellow to red
    stops = np.array([[0, 0, 96], [0, 96, 255], [0, 200, 120], [255, 230, 0], [220, 0, 0]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def heat_map(xs, ys, drops, die, scale_mv, cell_um, zoom):
    # worst drop in each square of cell_um, so that rows and gaps between pins do not stripe the map
    cells = int(np.ceil(die / cell_um))
    grid = np.full((cells, cells), -1.0)
    column = np.clip((xs / cell_um).astype(int), 0, cells - 1)
    row = np.clip(((die - ys) / cell_um).astype(int), 0, cells - 1)
    np.maximum.at(grid, (row, column), drops)
    image = colour(grid / scale_mv)
    image[grid < 0] = (235, 235, 235)
    image = image.repeat(zoom, axis=0).repeat(zoom, axis=1)

    # colour bar along the bottom, 0 to scale_mv from left to right
    width = image.shape[1]
    bar = colour(np.linspace(0.0, 1.0, width))[None, :, :].repeat(12, axis=0)
    return np.concatenate([image, np.full((6, width, 3), 255, np.uint8), bar])


def ir(args):
    lines = [f"{'run':16} {'net':4} {'worst_mv':>9} {'x_um':>8} {'y_um':>8}  instance"]
    worst_all = 0.0
    for result in args.results:
        entries = [line.split() for line in Path(result).read_text().splitlines() if line.strip()]
        if len(entries) != 2 or any(len(entry) != 5 for entry in entries):
            fail(f"{result}: expected a VDD and a VSS line")
        for run, net, supply, path, die in entries:
            names, xs, ys, volts = read_voltages(path)
            drops = (float(supply) - volts if float(supply) > 0 else volts) * 1e3
            index = int(np.argmax(drops))
            worst_all = max(worst_all, drops[index])
            lines.append(f"{run:16} {net:4} {drops[index]:9.2f} {xs[index]:8.1f} {ys[index]:8.1f}  "
                         f"{names[index]}")
            image = heat_map(xs, ys, drops, float(die), args.scale, args.cell, args.zoom)
            write_png(Path(args.maps) / f"{run}_{net}.png", image)
    lines.append(f"maps: worst drop in squares of {args.cell} um, colour scale 0 to {args.scale} mV")
    verdict = "met" if worst_all <= args.limit else "NOT MET"
    lines.append(f"worst drop {worst_all:.2f} mV against {args.limit} mV {verdict}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window")
    command.add_argument("--saif", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=window)

    command = commands.add_parser("summary")
    command.add_argument("--folder", required=True)
    command.add_argument("--ratio", type=float, default=1.3)
    command.add_argument("--out", required=True)
    command.set_defaults(action=summary)

    command = commands.add_parser("ir")
    command.add_argument("--results", nargs="+", required=True)
    command.add_argument("--scale", type=float, default=16.0)
    command.add_argument("--limit", type=float, default=24.0)
    command.add_argument("--cell", type=float, default=10.0)
    command.add_argument("--zoom", type=int, default=2)
    command.add_argument("--maps", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(action=ir)

    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
