#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_proof_copy.py  ECO netlist renamed and scan-held for the equivalence proof
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def read_map(path):
    names = {}
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        spare, register = line.split()
        names[spare] = register
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # spare flops take the names of the registers they hold
    for spare, register in read_map(args.map).items():
        pattern = re.compile(r"^(\s*sg13g2_sdf\w+\s+)%s(\s+\()" % re.escape(spare), re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            sys.exit(f"eco_proof_copy: {spare} found {count} times in {args.netlist}")

    # The scan inputs are held at 0. With scan_en at 0 they are never read,
    # and the lockup latches and unused spare flops behind them have no
    # partner in the synthesized netlist.
    text, count = re.subn(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)", ".SCD(1'b0)", text)
    if count == 0:
        sys.exit(f"eco_proof_copy: no scan input in {args.netlist}")

    open(args.output, "w").write(text)
    print(f"eco_proof_copy: {len(read_map(args.map))} flops renamed, {count} scan inputs held at 0")


if __name__ == "__main__":
    main()
