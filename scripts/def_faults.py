#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_faults.py  faulty copies of a changed DEF for the comparison test
# -----------------------------------------------------------------------------
"""Faulty copies of a changed DEF, which the comparison must refuse."""

import argparse
import re
import sys

from def_splice import Def, read_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=("held", "upper"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    design = Def(arguments.def_file)
    changed = {net for _, net, _, _ in read_pins(arguments.pins)}
    for name in design.order:
        net = design.nets[name]
        if arguments.fault == "held" and name not in changed:
            for number, statement in enumerate(net.statements):
                match = re.match(r"Metal2 \( (\d+) (.*)", statement)
                if match and "RECT" not in statement:
                    net.statements[number] = f"Metal2 ( {int(match.group(1)) + 480} {match.group(2)}"
                    print(f"def_faults: {name}: {statement.strip()} moved by 480 nm")
                    break
            else:
                continue
            break
        if arguments.fault == "upper" and name in changed and net.statements:
            x, y = re.match(r"\S+ \( (\d+) (\d+)", net.statements[0]).groups()
            net.statements.append(f"Metal4 ( {x} {y} ) ( * {int(y) + 4200} )")
            print(f"def_faults: {name}: Metal4 segment added at {x} {y}")
            break
    else:
        print("def_faults: no net to change", file=sys.stderr)
        return 1
    design.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
