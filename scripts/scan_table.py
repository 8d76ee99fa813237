#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_table.py  scan chain order of the final layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

CHAINS = 12
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_MASTERS = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "X", "Y", "p2c"}


class TableError(Exception):
    pass


def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# =============================================================================
# Chain order file
# =============================================================================

def read_order(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or not fields[0].isdigit() or not fields[1].isdigit():
                raise TableError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            chain, position, instance, group, tree, edge, lockup = fields
            flops = chains.setdefault(int(chain), [])
            if int(position) != len(flops):
                raise TableError(f"{path}:{number}: chain {chain} position {position} out of order")
            flops.append({"instance": instance, "group": int(group), "tree": tree, "edge": edge,
                          "lockup": None if lockup == "-" else lockup})
    if sorted(chains) != list(range(CHAINS)):
        raise TableError(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        groups = {flop["group"] for flop in flops}
        if groups != {chain // 3}:
            raise TableError(f"chain {chain} has flops of groups {sorted(groups)}, not of group {chain // 3}")
    return chains


# =============================================================================
# DEF connectivity
# =============================================================================

def read_def(path):
    """Master of each component and the connections of each net."""
    masters, nets = {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section, net = None, None
                if stripped == "END DESIGN":
                    break
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                fields = stripped.split()
                masters[fields[1].replace("\\", "")] = fields[2]
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    nets[net] = []
                elif not stripped.startswith("("):
                    net = None
                    continue
                if net is not None:
                    head = stripped.split(" + ", 1)[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[net].append((instance.replace("\\", ""), pin))
                    if " + " in stripped:
                        net = None
        else:
            raise TableError(f"{path} is not closed by END DESIGN")
    if not masters or not nets:
        raise TableError(f"{path} has no components or no nets")
    return masters, nets


class Netlist:
    def __init__(self, masters, nets):
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if pin in OUTPUT_PINS and instance != "PIN":
                    self.driver[net] = (instance, pin)

    def source(self, instance, pin):
        """Cell output behind an input pin, through buffers, hold delays and
        inverters, and whether the path inverts."""
        inverted = False
        for _ in range(50):
            net = self.net_of.get((instance, pin))
            if net is None:
                raise TableError(f"pin {instance}/{pin} is not connected in the DEF")
            if net not in self.driver:
                raise TableError(f"net {net} at {instance}/{pin} has no driver")
            instance, pin = self.driver[net]
            master = self.masters.get(instance, "")
            if INVERTER_MASTERS.match(master):
                inverted = not inverted
            elif not BUFFER_MASTERS.match(master):
                return (instance, pin), inverted
            pin = "A"
        raise TableError(f"buffer loop behind {instance}")


def trace(chains, netlist):
    """Follow every chain in the DEF from its pad to its scan output mux."""
    problems = []
    scan_flops = {instance for instance, pin in netlist.net_of if pin == "SCD"}
    counts = Counter(flop["instance"] for flops in chains.values() for flop in flops)
    for instance, count in counts.items():
        if count > 1:
            problems.append(f"{instance} stands {count} times in the chain order")
    for instance in sorted(scan_flops - set(counts)):
        problems.append(f"scan flop {instance} of the DEF is in no chain")
    for instance in sorted(set(counts) - scan_flops):
        problems.append(f"{instance} of the chain order is no scan flop in the DEF")
    if problems:
        raise TableError("\n".join(problems))

    # The chain order lists every chain as non-inverting, so an odd number
    # of inverters on a link is a fault.
    def expect(name, found, wanted):
        (driver, inverted) = found
        if driver != wanted:
            problems.append(f"{name}: driven by {'/'.join(driver)}, expected {'/'.join(wanted)}")
        elif inverted:
            problems.append(f"{name}: inverted on the way from {'/'.join(wanted)}")

    for chain, flops in sorted(chains.items()):
        gate = f"scan_head_gate_c{chain}"
        expect(f"chain {chain} head gate A", netlist.source(gate, "A"), (f"u_pad_cam_data_{chain}", "p2c"))
        expect(f"chain {chain} head gate B", netlist.source(gate, "B"), ("u_pad_test_mode", "p2c"))
        previous = (gate, "X")
        for position, flop in enumerate(flops):
            name = f"chain {chain} position {position}"
            if flop["lockup"]:
                expect(f"{name} lockup D", netlist.source(flop["lockup"], "D"), previous)
                previous = (flop["lockup"], "Q")
            expect(f"{name} SCD", netlist.source(flop["instance"], "SCD"), previous)
            previous = (flop["instance"], "Q")
        mux = f"u_scan_mux_{chain}/u_mux"
        expect(f"chain {chain} tail", netlist.source(mux, "A1"), previous)
        expect(f"chain {chain} scan out", netlist.source(f"u_pad_valve_{chain}", "c2p"), (mux, "X"))
    if problems:
        raise TableError("\n".join(problems))


# =============================================================================
# Output
# =============================================================================

def header(comment, sources):
    return f"{comment} generated by scripts/scan_table.py from {listed(sources)}"


def write_order(chains, path, sources):
    width = max(len(flop["instance"]) for flops in chains.values() for flop in flops)
    lines = [header("#", sources),
             "# chain order from scan input to scan output, lockup latches on their own line",
             f"# {'chain':<6}{'position':<10}{'instance':<{width + 2}}{'group':<7}{'tree':<8}edge"]
    for chain, flops in sorted(chains.items()):
        lines.append(f"# chain {chain}: group {chain // 3}, scan in cam_data[{chain}], "
                     f"scan out valve[{chain}], length {len(flops)}")
        for position, flop in enumerate(flops):
            if flop["lockup"]:
                lines.append(f"  {chain:<6}{'lockup':<10}{flop['lockup']:<{width + 2}}")
            lines.append(f"  {chain:<6}{position:<10}{flop['instance']:<{width + 2}}"
                         f"{flop['group']:<7}{flop['tree']:<8}{flop['edge']}")
    with open(path, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")


def write_rst(chains, path, sources, order_name):
    titles = ("Chain", "Group", "Scan in", "Scan out", "Length", "Lockup latches")
    rows = []
    for chain, flops in sorted(chains.items()):
        lockups = [f"{flop['lockup']} (before {position})" for position, flop in enumerate(flops)
                   if flop["lockup"]]
        rows.append((str(chain), str(chain // 3), f"cam_data[{chain}]", f"valve[{chain}]",
                     str(len(flops)), ", ".join(lockups) or "none"))
    widths = [max(len(title), *(len(row[index]) for row in rows)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    lengths = [len(flops) for flops in chains.values()]
    groups = Counter(chain // 3 for chain in chains for _ in chains[chain])
    lockups = sum(1 for flops in chains.values() for flop in flops if flop["lockup"])
    text = [
        f".. {header('', sources).strip()}",
        "",
        "======================",
        "hre_chip Scan Chains",
        "======================",
        "",
        f"hre_chip has {len(chains)} scan chains with {sum(lengths):,} scan flops, "
        f"{min(lengths)} to {max(lengths)} per chain.",
        "Chain i is shifted in at ``cam_data[i]`` and out at ``valve[i]`` and belongs to",
        "group i / 3. Groups 0 to 3 hold " + ", ".join(str(groups[g]) for g in sorted(groups)) + " scan flops.",
        f"The chains hold {lockups} lockup latches, where a chain passes from the camera or",
        "SPI clock tree into its group tree. The length counts flops only. Every link",
        "from the scan input pad through each flop to the scan output mux was traced in",
        "the final DEF. The chains are listed below, and the full order from scan input",
        f"to scan output is in the chain order file ({order_name}) beside this table.",
        "",
        rule, line(titles), rule, *(line(row) for row in rows), rule, "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="scan chain table of the final layout")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="chain order file of the stitch")
    parser.add_argument("--rst", required=True, help="chain table")
    parser.add_argument("--order", required=True, help="full chain order")
    args = parser.parse_args()
    sources = [args.def_path, args.chains]
    try:
        chains = read_order(args.chains)
        trace(chains, Netlist(*read_def(args.def_path)))
    except (TableError, OSError) as error:
        print(f"scan_table: FAIL {error}", file=sys.stderr)
        return 1
    write_order(chains, args.order, sources)
    write_rst(chains, args.rst, sources, args.order.split("/")[-1])
    print(f"scan table: {len(chains)} chains written to {args.rst} and {args.order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
