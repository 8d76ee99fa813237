#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_gate_faults.py  netlist copies with a broken hold gate
# -----------------------------------------------------------------------------

import argparse
import re
import sys

HOLD_GATE = re.compile(r"^\s*(sg13g2_\w+)\s+\\(\S*u_hold_\w+/g_bit\[\d+\]\.u_cell)\s")


def tie_pin(lines, gate, pin, value):
    """Tie one pin of the named hold gate to a constant."""
    for index, line in enumerate(lines):
        match = HOLD_GATE.match(line)
        if not match or match.group(2) != gate:
            continue
        pin_pattern = re.compile(r"\." + pin + r"\([^()]*\)")
        for end in range(index, min(index + 8, len(lines))):
            if pin_pattern.search(lines[end]):
                lines[end] = pin_pattern.sub(f".{pin}(1'b{value})", lines[end], count=1)
                return f"pin {pin} of {gate} ({match.group(1)}) tied to {value}"
            if lines[end].rstrip().endswith(");"):
                break
        sys.exit(f"hold_gate_faults: no pin {pin} on {gate}")
    sys.exit(f"hold_gate_faults: no hold gate {gate} in the netlist")


def rename_all(lines):
    """Give every hold gate and its nets another name, so that none is found."""
    count = sum(1 for line in lines if HOLD_GATE.match(line))
    if count == 0:
        sys.exit("hold_gate_faults: no hold gate in the netlist to rename")
    for index, line in enumerate(lines):
        lines[index] = line.replace("/u_hold_", "/u_kept_")
    return f"{count} hold gates renamed from u_hold_ to u_kept_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie", metavar="GATE", help="hold gate instance, without the leading backslash")
    fault.add_argument("--rename", action="store_true")
    parser.add_argument("--pin", default="B")
    parser.add_argument("--value", default="1", choices=["0", "1"])
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()
    if args.tie:
        note = tie_pin(lines, args.tie, args.pin, args.value)
    else:
        note = rename_all(lines)
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"hold_gate_faults: {note}, in {args.output}")


if __name__ == "__main__":
    main()
