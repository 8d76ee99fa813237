#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py  pad ring table from the final DEF
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

SUPPLY_ROLES = {
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}
SIDES = ("north", "east", "south", "west")
COLUMNS = ("number", "side", "order", "pad", "port", "cell", "direction", "x_um", "y_um",
           "func", "shift", "capture", "func_budget", "test_budget")
TEST_MODES = ("shift", "capture")


class TableError(Exception):
    pass


def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# =============================================================================
# DEF
# =============================================================================

def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise TableError(f"the DEF has no {name} section")
    return match.group(1)


def entries(body):
    """Each '- NAME ...' entry of a section, up to its closing semicolon."""
    return re.findall(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise TableError(f"{path} is not closed by END DESIGN")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]

    components = {}
    for name, rest in entries(section(text, "COMPONENTS")):
        master = rest.split()[0]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", rest)
        if place:
            components[name] = (master, float(place.group(1)) / units,
                                float(place.group(2)) / units, place.group(3))

    pins = {}
    for name, rest in entries(section(text, "PINS")):
        net = re.search(r"\+ NET (\S+)", rest).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", rest).group(1).lower()
        use = re.search(r"\+ USE (\S+)", rest)
        use = use.group(1).lower() if use else "signal"
        pins[net] = (name, direction, use)

    # bond pad of each net, from its connection list
    bond_nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        for net, rest in entries(section(text, kind)):
            head = rest.split("+", 1)[0]
            for bond in re.findall(r"\( (\S+) pad \)", head):
                bond_nets[bond] = net
    return die, components, pins, bond_nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# =============================================================================
# Interface specification
# =============================================================================

def expand(port_cell):
    """Port names of a table cell: ``valve[15:13]``, ``enc_a``, ``enc_b``."""
    names = []
    for name in re.findall(r"``([^`]+)``", port_cell):
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if bus:
            high, low = int(bus.group(2)), int(bus.group(3))
            names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names.append(name)
    return names


def read_roles(path):
    """Direction, side, cell and both roles of each signal port, from the
    grid table of the interface specification's first section."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("| Port ")), None)
    if start is None:
        raise TableError(f"{path} has no port table")
    header = [cell.strip() for cell in lines[start].strip("|").split("|")]
    wanted = ["Port", "Dir", "Side", "Pad cell", "Functional mode", "Test mode", "Timing budget"]
    if header[:len(wanted)] != wanted:
        raise TableError(f"{path}: port table columns are {header}, expected {wanted} first")

    rows, current = [], None
    for line in lines[start + 2:]:
        if line.startswith("+"):
            if current:
                rows.append(current)
            current = None
            continue
        if not line.startswith("|"):
            break
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) != len(header):
            raise TableError(f"{path}: unparsed table line: {line}")
        current = cells if current is None else [
            " ".join(part for part in (old, new) if part) for old, new in zip(current, cells)]

    # A budget "as ``port``" takes that row's budget.
    budgets = {name: row[6] for row in rows for name in re.findall(r"``([^`]+)``", row[0])}
    roles = {}
    for row in rows:
        budget = row[6]
        reference = re.fullmatch(r"as ``([^`]+)``", budget)
        if reference:
            if reference.group(1) not in budgets:
                raise TableError(f"{path}: budget of {row[0]} refers to {reference.group(1)}, which has no row")
            budget = budgets[reference.group(1)]
        budget = re.sub(r"^func: ", "", budget)
        budget = re.sub(r"\(section (\d+)\)", r"(interface specification, section \1)", budget)
        ports = expand(row[0])
        if not ports:
            raise TableError(f"{path}: no port in table row {row[0]!r}")
        for port in ports:
            if port in roles:
                raise TableError(f"{path}: {port} stands in two rows")
            test = row[5]
            bit = re.search(r"\[(\d+)\]$", port)
            # A bus row names its bit i; each bit's row names its number.
            if bit and "[i]" in test:
                test = re.sub(r"\bi\b", bit.group(1), test)
            roles[port] = {"direction": row[1], "side": row[2], "cell": "sg13g2_" + row[3],
                           "functional": row[4].replace("``", ""), "test": test.replace("``", ""),
                           "budget": budget.replace("``", "")}
    return roles


def read_modes(path):
    """Levels of the test pins in each mode, from the mode table."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if line.split()[:3] == ["Mode", "test_mode", "scan_en"]), None)
    if start is None:
        raise TableError(f"{path} has no mode table with test_mode and scan_en")
    modes = {}
    for line in lines[start + 2:]:
        if line.startswith("="):
            break
        fields = line.split()
        if len(fields) < 3 or fields[1] not in "01" or fields[2] not in "01":
            raise TableError(f"{path}: unparsed mode table line: {line}")
        modes[fields[0]] = {"test_mode": fields[1], "scan_en": fields[2]}
    missing = {"func", *TEST_MODES} - set(modes)
    if missing:
        raise TableError(f"{path}: the mode table has no row for {', '.join(sorted(missing))}")
    return modes


# =============================================================================
# Roles in the test modes
# =============================================================================

def test_roles(port, role, modes):
    """Role of a port in shift and in capture, from its test mode role."""
    text = re.sub(r"^\S+: ", "", role["test"]).replace(" in shift and capture", "")
    if port in ("test_mode", "scan_en"):
        if text.startswith("held at"):
            return [f"held at {modes[mode][port]}" for mode in TEST_MODES]
        return [f"{modes[mode][port]}, {text.split(', ', 1)[-1]}" for mode in TEST_MODES]
    split = re.fullmatch(r"(.*) in shift, (.*)", text)
    if split:
        return [split.group(1), split.group(2)]
    # Every flop takes its scan input while scan_en is applied.
    if text.startswith("capture input"):
        return ["not captured", text]
    return [text, text]


def test_budget(port, role):
    """Shift and capture budget of a port, 0 to 10 ns against its group's clock."""
    bit = re.fullmatch(r"(cam_data|valve)\[(\d+)\]", port)
    if bit and int(bit.group(2)) < 12:
        clock = f"test_clk{int(bit.group(2)) // 3}"
    elif bit:
        clock = "clk"
    else:
        group = re.search(r"\(group (\d)\)", role["test"])
        clock = f"test_clk{group.group(1)}" if group else None
    if clock:
        return f"0 to 10 ns against {clock}"
    if "unused" in role["test"]:
        return "none"
    if re.search(r"\bheld (high|low)\b", role["test"]):
        return "static"
    return role["budget"]


# =============================================================================
# Table
# =============================================================================

def side_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def build(def_path, lef_paths, interface, spec):
    die, components, pins, bond_nets = read_def(def_path)
    sizes = read_sizes(lef_paths)
    roles = read_roles(interface)
    modes = read_modes(spec)
    problems = []

    pads = {name: place for name, place in components.items() if place[0].startswith("sg13g2_IOPad")}
    if not pads:
        raise TableError(f"{def_path} places no pad cell")
    rows = []
    for pad, (cell, _, _, _) in pads.items():
        bond = "IO_BOND_" + pad
        if bond not in components:
            problems.append(f"{pad} has no bond pad")
            continue
        master, x, y, orient = components[bond]
        if master not in sizes:
            raise TableError(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = x + width / 2, y + height / 2
        net = bond_nets.get(bond)
        if net not in pins:
            problems.append(f"{pad}: bond pad on net {net}, which is no port")
            continue
        port, direction, use = pins[net]
        side = side_of(x, y, die)

        if cell in SUPPLY_ROLES:
            if use not in ("power", "ground"):
                problems.append(f"{pad}: supply pad on signal port {port}")
            functional = shift = capture = SUPPLY_ROLES[cell]
            direction = use
            budget = test = "none"
        else:
            role = roles.pop(port, None)
            if role is None:
                problems.append(f"{pad}: port {port} is not in the interface specification")
                continue
            expected = {"in": "input", "out": "output"}.get(role["direction"], role["direction"])
            for field, found, wanted in (("direction", direction, expected),
                                         ("side", side, role["side"]),
                                         ("cell", cell, role["cell"])):
                if found != wanted:
                    problems.append(f"{pad}: {field} {found} in the layout, {wanted} in the specification")
            functional = role["functional"]
            shift, capture = test_roles(port, role, modes)
            budget, test = role["budget"], test_budget(port, role)
        rows.append({"pad": pad, "port": port, "direction": direction, "side": side,
                     "x_um": f"{x:.1f}", "y_um": f"{y:.1f}", "cell": cell.removeprefix("sg13g2_"),
                     "func": functional, "shift": shift, "capture": capture,
                     "func_budget": budget, "test_budget": test})

    for port in roles:
        problems.append(f"{port} of the interface specification has no pad")
    if problems:
        raise TableError("\n".join(problems))

    # clockwise from the north-west corner
    def order(row):
        x, y = float(row["x_um"]), float(row["y_um"])
        along = {"north": x, "east": -y, "south": -x, "west": y}[row["side"]]
        return SIDES.index(row["side"]), along

    rows.sort(key=order)
    for number, row in enumerate(rows, 1):
        row["number"] = str(number)
        row["order"] = str(sum(other["side"] == row["side"] for other in rows[:number]))
    return rows


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)


def simple_table(titles, cells):
    widths = [max(len(title), *(len(line[index]) for line in cells)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return [rule, line(titles), rule, *(line(values) for values in cells), rule, ""]


def write_rst(rows, path, sources):
    counts = {side: sum(row["side"] == side for row in rows) for side in SIDES}
    signals = [row for row in rows if row["direction"] in ("input", "output")]
    placement = simple_table(
        ("No", "Side", "Order", "Pad instance", "Port", "Pad cell", "Direction", "x (um)", "y (um)"),
        [[row[column] for column in COLUMNS[:9]] for row in rows])
    roles = simple_table(
        ("Port", "Functional mode", "Shift", "Capture"),
        [[row["port"], row["func"], row["shift"], row["capture"]] for row in signals])
    budgets = simple_table(
        ("Port", "Functional mode", "Shift and capture"),
        [[row["port"], row["func_budget"], row["test_budget"]] for row in signals])
    text = [
        f".. generated by scripts/pin_table.py from {listed(sources)}",
        "",
        "=================",
        "hre_chip Pad Ring",
        "=================",
        "",
        "1. Pads",
        "========",
        "",
        f"hre_chip has {len(rows)} pads: " + ", ".join(f"{counts[side]} {side}" for side in SIDES) + ".",
        "Positions are the centres of the bond pads in the final layout, in um from the",
        "die's lower left corner. The pads are numbered clockwise from the north-west",
        "corner, and the order counts along each side in the same direction. Every pad",
        "is listed below.",
        "",
        *placement,
        "2. Roles",
        "========",
        "",
        "The role of each signal pad in the three modes is listed below. In shift every",
        "flop takes its scan input, so a capture input is not captured.",
        "",
        *roles,
        "3. Timing budgets",
        "=================",
        "",
        "The timing budget of each signal pad is listed below. In shift and capture a",
        "timed port has an input or output delay of 0 to 10 ns against the clock of its",
        "group.",
        "",
        *budgets,
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="pad ring table of the final layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the pad and bond pad sizes")
    parser.add_argument("--interface", required=True, help="interface specification with the port table")
    parser.add_argument("--spec", required=True, help="specification with the mode table")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()
    try:
        rows = build(args.def_path, args.lef, args.interface, args.spec)
    except (TableError, OSError) as error:
        print(f"pin_table: FAIL {error}", file=sys.stderr)
        return 1
    write_csv(rows, args.csv)
    write_rst(rows, args.rst, [args.def_path, args.interface, args.spec])
    print(f"pin table: {len(rows)} pads written to {args.csv} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
