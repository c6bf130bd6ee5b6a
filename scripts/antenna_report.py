"""Summarize the strict antenna deck's report (scripts/antenna_strict.sh).

Usage: python3 scripts/antenna_report.py REPORT.lyrdb [--limit 200] [--allow 220]

Each marker is a gate polygon under a category Ant.b_LAYER, carrying the
ratio of each metal level as values (m1_ratio to tm2_ratio, 0 where a diode
or driver is joined on that level or below). A gate's cumulative ratio at a
level is the sum of the metal ratios up to it, as the deck computes it. A
gate is listed once, at the first level where it reaches the limit, with its
worst cumulative ratio, in the coordinates of the cell that the report
names (a marker in a cell stands for each of its placements). The check fails when any gate's ratio exceeds
ALLOW, or when the report cannot be read or holds a category or value that
this script does not know.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

LEVELS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--allow", type=float, default=220.0)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna-strict: FAIL: cannot read {args.report}: {error}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"antenna-strict: FAIL: {args.report} has no items section")
        return 1

    gates = {}
    unknown = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        match = re.match(r"^Ant\.b_(\w+)$", category)
        if not match or match.group(1) not in LEVELS:
            unknown.append(category)
            continue
        level = LEVELS.index(match.group(1))
        ratios = {}
        box = None
        for value in item.find("values") or []:
            text = (value.text or "").strip()
            found = VALUE.match(text)
            polygon = POLYGON.match(text)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif polygon:
                points = [tuple(float(v) for v in point.split(",")) for point in polygon.group(1).split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            else:
                unknown.append(f"{category} value {text[:60]}")
        if box is None or any(name not in ratios for name in RATIOS):
            unknown.append(f"{category} item without a polygon or a metal ratio")
            continue
        cumulative = [sum(ratios[name] for name in RATIOS[: index + 1]) for index in range(len(LEVELS))]
        key = (cell, box)
        entry = gates.setdefault(key, {"first": level, "worst": 0.0})
        entry["first"] = min(entry["first"], level)
        entry["worst"] = max(entry["worst"], max(cumulative))

    if unknown:
        print(f"antenna-strict: FAIL: {len(unknown)} markers or values not understood, first: {unknown[0]}")
        return 1

    over = sorted(((entry["worst"], key, entry) for key, entry in gates.items() if entry["worst"] > args.allow),
                  key=lambda row: -row[0])
    standing = sorted(((entry["worst"], key, entry) for key, entry in gates.items() if entry["worst"] <= args.allow),
                      key=lambda row: -row[0])
    print(f"antenna-strict: {len(gates)} gates at or over the limit of {args.limit:g} without a diode or driver "
          f"joined below the level: {len(over)} over {args.allow:g}, {len(standing)} from {args.limit:g} to {args.allow:g}")
    for title, rows in (("over", over), ("standing", standing)):
        for worst, (cell, box), entry in rows:
            print(f"  {title}: {worst:9.1f} from {LEVELS[entry['first']]}, gate in cell {cell} at "
                  f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) in its own coordinates")
    if over:
        print(f"antenna-strict: FAIL: {len(over)} gates over {args.allow:g}")
        return 1
    print("antenna-strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
