#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# fill_compare.py  net load and slack with and without fill
# -----------------------------------------------------------------------------

import argparse
import re
import sys

MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
CASES = ["bare", "filled"]
UNITS = {"PF": 1e3, "FF": 1.0}


def read_spef(path):
    """Total capacitance of each net in fF, by name."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                _, net, total = line.split()
                totals[names.get(net, net).replace("\\", "")] = float(total)
            elif in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                elif line.startswith("*"):
                    in_map = False
    if scale is None or not totals:
        raise ValueError(f"{path}: no capacitance unit or no nets")
    return {name: total * scale for name, total in totals.items()}


def read_clock_nets(path):
    """Nets that the DEF marks USE CLOCK, in its NETS section."""
    clock_nets = set()
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                if current and "+ USE CLOCK" in line:
                    clock_nets.add(current)
    if not clock_nets:
        raise ValueError(f"{path}: no clock net in the NETS section")
    return clock_nets


def read_slacks(path):
    """Worst setup and hold slack in ns from one timing log."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^worst (setup|hold) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"setup", "hold"}:
        raise ValueError(f"{path}: worst setup or hold slack missing")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--bare", required=True, help="SPEF without fill")
parser.add_argument("--filled", required=True, help="SPEF with the fill as ground")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--timing", required=True, help="folder of MODE_CORNER_CASE.log")
parser.add_argument("--clock-nets", type=int, default=10)
arguments = parser.parse_args()

try:
    bare = read_spef(arguments.bare)
    filled = read_spef(arguments.filled)
    clock_nets = read_clock_nets(arguments.def_path)
    slacks = {(mode, corner, case): read_slacks(f"{arguments.timing}/{mode}_{corner}_{case}.log")
              for mode in MODES for corner in CORNERS for case in CASES}
except (OSError, ValueError) as error:
    sys.exit(f"fill compare: {error}")

missing = sorted(set(bare) ^ set(filled))
if missing:
    sys.exit(f"fill compare: {len(missing)} nets in one SPEF only, first {missing[0]}")

# =============================================================================
# Net load
# =============================================================================

signal_bare = sum(bare.values())
signal_filled = sum(filled.values())
print("net capacitance, nominal, fF")
print(f"all nets      {len(bare):6d} nets  {signal_bare:12.1f} {signal_filled:12.1f}  "
      f"{100 * (signal_filled / signal_bare - 1):+6.2f} %")
clock_bare = sum(bare[name] for name in clock_nets if name in bare)
clock_filled = sum(filled[name] for name in clock_nets if name in filled)
print(f"clock nets    {len(clock_nets):6d} nets  {clock_bare:12.1f} {clock_filled:12.1f}  "
      f"{100 * (clock_filled / clock_bare - 1):+6.2f} %")
print()

growth = sorted(((filled[name] - bare[name], name) for name in clock_nets if name in bare), reverse=True)
print(f"clock nets whose load grows most, fF")
print(f"{'net':48s} {'bare':>9s} {'filled':>9s} {'growth':>8s}")
for delta, name in growth[:arguments.clock_nets]:
    print(f"{name:48s} {bare[name]:9.2f} {filled[name]:9.2f} {delta:+8.2f} {100 * delta / bare[name]:+6.1f} %")
print()

# =============================================================================
# Slack
# =============================================================================

print("worst slack, ns")
print(f"{'mode':8s} {'corner':16s} {'setup bare':>10s} {'filled':>8s} {'change':>7s}"
      f"  {'hold bare':>9s} {'filled':>8s} {'change':>7s}")
for mode in MODES:
    for corner in CORNERS:
        row = f"{mode:8s} {corner:16s}"
        for side, width in (("setup", 10), ("hold", 9)):
            before = slacks[(mode, corner, "bare")][side]
            after = slacks[(mode, corner, "filled")][side]
            row += f" {before:{width}.3f} {after:8.3f} {after - before:+7.3f} "
        print(row.rstrip())
print("end of report")
