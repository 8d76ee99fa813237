#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# join_group_clocks.py  RTL copy with every group clock tied to clk
# -----------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import shutil
import sys

GATE = re.compile(r"^[ \t]*clock_gate\s+u_gate(\d)\s*\(.*?\);[ \t]*$", re.M | re.S)
HOLD = re.compile(r"^[ \t]*sg13g2_nand2_1\s+u_hold_cell\s*\(.*?\);[ \t]*$", re.M | re.S)


def join(text):
    """Clock root text with the four gates as wires and the hold input at 1."""
    groups = sorted(int(match.group(1)) for match in GATE.finditer(text))
    if groups != [0, 1, 2, 3]:
        raise ValueError(f"expected group gates 0 to 3, found {groups}")
    text = GATE.sub(lambda match: f"  assign clk_g[{match.group(1)}] = clk;", text)

    holds = len(HOLD.findall(text))
    if holds > 1:
        raise ValueError(f"{holds} hold cells")
    text = HOLD.sub("  assign shift_hold_n = 1'b1;", text)
    return text, holds


def main():
    parser = argparse.ArgumentParser(description="RTL copy with the group clocks joined")
    parser.add_argument("--tree", required=True, help="folder with design.json and rtl/")
    parser.add_argument("--out", required=True, help="folder for the joined copy")
    args = parser.parse_args()

    tree = pathlib.Path(args.tree)
    out = pathlib.Path(args.out)
    files = json.loads((tree / "design.json").read_text())["files"]

    if out.exists():
        shutil.rmtree(out)
    (out / "rtl").mkdir(parents=True)
    shutil.copy(tree / "design.json", out / "design.json")

    joined = False
    for name in files:
        text = (tree / name).read_text()
        if name.endswith("hre_clock_root.sv"):
            try:
                text, holds = join(text)
            except ValueError as error:
                sys.exit(f"join_group_clocks: {tree / name}: {error}")
            joined = True
            print(f"joined: {name}, 4 group gates, {holds} hold cell")
        (out / name).write_text(text)

    if not joined:
        sys.exit("join_group_clocks: no hre_clock_root.sv in design.json")


if __name__ == "__main__":
    main()
