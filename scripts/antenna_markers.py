#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# antenna_markers.py  count the markers of an antenna deck's report database
# -----------------------------------------------------------------------------
# Reads the KLayout report database that the strict antenna deck writes and
# prints the markers of each rule. It fails on any marker, on a report that is
# missing or cannot be parsed, on a top cell other than the one named, and on
# a report that does not declare every antenna rule of the deck (a deck that
# stopped early declares fewer). --expect RULE turns the check round for the
# bad-input test: it then passes only if RULE has a marker.

import argparse
import sys
import xml.etree.ElementTree as ET

RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.%s_%s" % (k, m) for k in "be"
            for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
         + ["Ant.%s_%s" % (k, v) for k in "df"
            for v in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", action="append", default=[])
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print("FAIL antenna: report not read: %s" % error)
        return 1

    top = root.findtext("top-cell")
    if top != args.top:
        print("FAIL antenna: top cell %r, not %r" % (top, args.top))
        return 1
    declared = {c.findtext("name") for c in root.iter("category")}
    missing = [r for r in RULES if r not in declared]
    if missing:
        print("FAIL antenna: the report declares no rule %s, so the deck did not finish" % ", ".join(missing))
        return 1

    counts = {r: 0 for r in RULES}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            print("FAIL antenna: marker of an unknown rule %r" % rule)
            return 1
        counts[rule] += 1

    total = sum(counts.values())
    for rule in RULES:
        if counts[rule]:
            print("  %-18s %d" % (rule, counts[rule]))
    if args.expect:
        absent = [r for r in args.expect if not counts.get(r)]
        if absent:
            print("FAIL antenna test: no marker of %s" % ", ".join(absent))
            return 1
        print("PASS antenna test: %d markers, %s among them" % (total, ", ".join(args.expect)))
        return 0
    if total:
        print("FAIL antenna: %d markers in %d rules" % (total, sum(1 for r in RULES if counts[r])))
        return 1
    print("PASS antenna: %d rules, no marker" % len(RULES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
