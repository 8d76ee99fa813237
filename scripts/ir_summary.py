#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_summary.py  power and drop of the sign-off runs, with maps
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 160
GAP_PIXELS = 8


class SummaryError(Exception):
    pass


def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# =============================================================================
# Report
# =============================================================================

def check_item(report, check, name):
    try:
        entry = report["checks"][check]
    except KeyError:
        raise SummaryError(f"the report has no {check} check") from None
    for item in entry.get("items", []):
        if item["name"] == name:
            return item["status"], item["text"]
    raise SummaryError(f"the {check} check has no item {name}")


def read_report(run):
    path = run / "report.json"
    with open(path) as handle:
        report = json.load(handle)
    status, text = check_item(report, "power", "total")
    power = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", text)
    if not power:
        raise SummaryError(f"{path}: unparsed power total: {text}")
    figures = report["checks"]["power"].get("figures", {})
    notes = report["checks"]["power"].get("notes", [])
    window = next((re.search(r"from (\S+) to (\S+) ns", note) for note in notes
                   if note.startswith("activity is counted from")), None)
    if window:
        window = f"{float(window.group(1)):,.0f} to {float(window.group(2)):,.0f} ns"
    elif "workload_ns" in figures:
        window = f"0 to {figures['workload_ns']['value']:,.0f} ns, the whole run"
    else:
        raise SummaryError(f"{path}: the power check gives no activity window")
    summary = {"name": report.get("name", run.name), "verdict": report.get("verdict"),
               "power_mw": float(power.group(1)), "workload": power.group(2),
               "mode": power.group(3), "corner": power.group(4), "power_status": status,
               "window": window, "notes": notes + report["checks"]["ir"].get("notes", []),
               "rails": {}}
    for rail in RAILS:
        status, text = check_item(report, "ir", f"drop/{rail}")
        drop = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", text)
        if not drop:
            raise SummaryError(f"{path}: unparsed drop of {rail}: {text}")
        summary["rails"][rail] = {"status": status, "pct": float(drop.group(1)), "limit_pct": float(drop.group(2)),
                                  "mv": float(drop.group(3)), "at": drop.group(4),
                                  "x": float(drop.group(5)), "y": float(drop.group(6))}
    return summary


# =============================================================================
# Voltages
# =============================================================================

def read_drops(path, rail, nominal):
    """Drop in mV at every terminal of the rail's voltage file."""
    drops = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise SummaryError(f"{path}: columns are {header}, expected {COLUMNS}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise SummaryError(f"{path}:{number}: unparsed row {row}") from None
            drop = (nominal - volts) if rail == "VDD" else volts
            drops.append((row[0], x, y, drop * 1000))
    if not drops:
        raise SummaryError(f"{path} holds no voltages")
    return drops


def check_worst(drops, rail, summary, path):
    """The worst terminal of the file must be the one the report names."""
    reported = summary["rails"][rail]
    worst = max(drops, key=lambda entry: entry[3])
    # The report rounds the drop to four digits.
    if abs(worst[3] - reported["mv"]) > 0.002 + 0.005 * reported["mv"]:
        raise SummaryError(f"{path}: worst drop {worst[3]:.4f} mV, the report gives {reported['mv']} mV")
    if reported["at"] not in {name for name, _, _, drop in drops if drop >= worst[3] - 0.0005}:
        raise SummaryError(f"{path}: worst drop at {worst[0]}, the report names {reported['at']}")
    reported["mv"] = worst[3]


# =============================================================================
# Map
# =============================================================================

def read_die(path):
    """Side of the square die in um, from the DEF header."""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                if x0 or y0 or x1 != y1:
                    raise SummaryError(f"{path}: die ({x0}, {y0}) to ({x1}, {y1}) is not a square at the origin")
                return x1
            if line.startswith("COMPONENTS"):
                break
    raise SummaryError(f"{path} has no die area")

def colour(fraction):
    """Dark blue through green and yellow to red."""
    stops = [(0.0, (20, 20, 90)), (0.35, (30, 150, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def panel(drops, die, scale):
    """Largest drop in each pixel, scaled to the case's worst drop."""
    grid = [[None] * MAP_PIXELS for _ in range(MAP_PIXELS)]
    for _, x, y, drop in drops:
        column = min(MAP_PIXELS - 1, max(0, int(x / die * MAP_PIXELS)))
        row = min(MAP_PIXELS - 1, max(0, int((1 - y / die) * MAP_PIXELS)))
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    return [[(200, 200, 200) if value is None else colour(max(0.0, value) / scale) for value in line]
            for line in grid]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\0" + bytes(channel for pixel in line for channel in pixel) for line in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def drop_map(path, rails, die):
    scale = max(max(drop for *_, drop in drops) for drops in rails.values())
    panels = [panel(rails[rail], die, scale) for rail in RAILS]
    white = [(255, 255, 255)] * GAP_PIXELS
    pixels = [panels[0][row] + white + panels[1][row] for row in range(MAP_PIXELS)]
    write_png(path, pixels)
    return scale


# =============================================================================
# Summary
# =============================================================================

def write_summary(path, cases, sources):
    lines = [f".. generated by scripts/ir_summary.py from {listed(sources)}", "",
             "============================", "hre_chip Power and IR Drop", "============================", ""]
    titles = ("Case", "Run", "Power (mW)", "Workload", "Mode", "Corner", "Activity window")
    cells = [[case, c["run"], f"{c['power_mw']:.2f}", c["workload"], c["mode"], c["corner"], c["window"]]
             for case, c in cases.items()]
    lines += ["The power of each case is listed below.", "", *table(titles, cells)]
    titles = ("Case", "Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Worst at", "x (um)", "y (um)", "Status")
    cells = [[case, rail, f"{r['mv']:.3f}", f"{r['pct']:.4f}", f"{r['limit_pct']:g}", r["at"],
              f"{r['x']:.2f}", f"{r['y']:.2f}", r["status"]]
             for case, c in cases.items() for rail, r in c["rails"].items()]
    lines += ["The worst static drop of each rail is listed below.", "", *table(titles, cells)]
    lines += ["Each case has a drop map (<case>_drop.png), VDD on the left and VSS on the",
              "right, with the die's lower left corner at the lower left. A pixel shows the",
              "largest drop of the terminals inside it, on a scale from 0 (dark blue) to the",
              "case's worst drop (red). Grey pixels hold no terminal. The scales are listed",
              "below.", ""]
    lines += table(("Case", "Map", "Red at (mV)"),
                   [[case, f"{case}_drop.png", f"{c['scale']:.3f}"] for case, c in cases.items()])
    lines += ["The reports add the following notes.", ""]
    for case, c in cases.items():
        lines += [f"* {case}: {note}" for note in c["notes"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(titles, cells):
    widths = [max(len(title), *(len(line[index]) for line in cells)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return [rule, line(titles), rule, *(line(values) for values in cells), rule, ""]


def main():
    parser = argparse.ArgumentParser(description="power and IR drop of the sign-off runs")
    parser.add_argument("--case", action="append", required=True, metavar="NAME=RUN",
                        help="power case and its sign-off run folder")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die outline")
    parser.add_argument("--out", required=True, help="folder of the summary and maps")
    args = parser.parse_args()
    out = Path(args.out)
    cases, sources = {}, []
    try:
        die = read_die(args.def_path)
        for case in args.case:
            name, _, run = case.partition("=")
            if not name or not run:
                raise SummaryError(f"--case {case} is not NAME=RUN")
            run = Path(run)
            sources.append(str(run))
            summary = read_report(run)
            summary["run"] = str(run)
            rails = {}
            for rail in RAILS:
                path = run / "ir" / f"{rail}.voltage.csv"
                reported = summary["rails"][rail]
                nominal = reported["mv"] / reported["pct"] * 100 / 1000 if reported["pct"] else None
                if nominal is None:
                    raise SummaryError(f"{run}: drop of {rail} is 0 %, so the supply is unknown")
                rails[rail] = read_drops(path, rail, round(nominal, 3))
                check_worst(rails[rail], rail, summary, path)
            out.mkdir(parents=True, exist_ok=True)
            summary["scale"] = drop_map(out / f"{name}_drop.png", rails, die)
            cases[name] = summary
    except (SummaryError, OSError, json.JSONDecodeError) as error:
        print(f"ir_summary: FAIL {error}", file=sys.stderr)
        return 1
    write_summary(out / "summary.rst", cases, sources)
    for name, summary in cases.items():
        drops = ", ".join(f"{rail} {r['mv']:.3f} mV" for rail, r in summary["rails"].items())
        print(f"ir summary {name}: {summary['power_mw']:.2f} mW, {drops}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
