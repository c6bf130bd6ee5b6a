"""Count the markers of the kit's decks over the tiles of scripts/drc_tiles.py.

Usage: $PYTHON_EXE scripts/drc_summary.py TILE_DIR DECK [DECK ...]

Each tile's report is TILE_DIR/NAME.DECK.lyrdb, from a deep (hierarchical)
run. A marker found inside a cell stands in that cell's coordinates, and
the report names one placement of the cell in its parent; the marker is
placed through that chain into the tile's (the layout's) coordinates. A
marker in the tile's own cell or in a cell that the clip cut (a cell not in
the original layout, which lies across the tile's edge) counts, with its
multiplicity, only where its centre lies in the tile's core, since the cut
makes false markers in the border. A marker in an uncut cell belongs to
every placement of that cell and counts wherever the report places it. A marker in a cell of the kit's SRAM (RM_IHPSG13_*) lies in the
kit's own layout, which sign-off takes as a black box: such markers are
listed apart and do not fail the check. A missing or unreadable report, or
a marker whose shape or cell this script cannot place, fails the check, as
does any other marker counted.
"""

import json
import os
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

import klayout.db as db

SHAPE = re.compile(r"^(polygon|box|edge-pair|edge|path|text): (.*)$")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
KIT_MACRO = re.compile(r"^RM_IHPSG13_")


def centre(text):
    found = SHAPE.match(text)
    if not found:
        return None
    numbers = [float(value) for value in NUMBER.findall(found.group(2))]
    if len(numbers) < 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def cell_chains(root, top):
    """Each cell's transformation into the top and whether a kit macro's cell
    lies on the way, through the first reference that the report gives."""
    parents = {}
    for cell in root.find("cells") or []:
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        ref = cell.find("references/ref")
        if ref is not None:
            parents[key] = (ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans")))
        else:
            parents[key] = None
    chains = {}

    def resolve(key, depth=0):
        if key in chains:
            return chains[key]
        base = key.split(":")[0]
        if key == top or base == top:
            result = (db.DCplxTrans(), False)
        elif depth > 64 or parents.get(key) is None:
            result = None
        else:
            parent, trans = parents[key]
            upper = resolve(parent, depth + 1)
            result = None if upper is None else (upper[0] * trans, upper[1] or bool(KIT_MACRO.match(base)))
        chains[key] = result
        return result

    for key in list(parents):
        resolve(key)
    return chains, resolve


def main():
    tile_dir = sys.argv[1]
    decks = sys.argv[2:]
    meta = json.load(open(os.path.join(tile_dir, "tiles.json")))
    originals = set(meta["cells"])
    counts = defaultdict(int)
    kit_counts = defaultdict(int)
    places = defaultdict(list)
    texts = {}
    problems = []
    for tile in meta["tiles"]:
        x1, y1, x2, y2 = tile["core"]
        for deck in decks:
            path = os.path.join(tile_dir, f"{tile['name']}.{deck}.lyrdb")
            if not os.path.exists(path):
                problems.append(f"{path}: missing")
                continue
            try:
                root = ET.parse(path).getroot()
            except ET.ParseError as error:
                problems.append(f"{path}: {error}")
                continue
            for category in root.iter("category"):
                name = category.findtext("name")
                if name:
                    texts[name.strip("'")] = (category.findtext("description") or "").strip("'")
            items = root.find("items")
            if items is None:
                problems.append(f"{path}: no items section")
                continue
            chains, resolve = cell_chains(root, tile["name"])
            for item in items:
                rule = (item.findtext("category") or "").strip("'")
                cell = item.findtext("cell") or ""
                point = None
                for value in item.find("values") or []:
                    point = centre((value.text or "").strip())
                    if point:
                        break
                chain = resolve(cell)
                if point is None or chain is None:
                    problems.append(f"{path}: a {rule} marker in {cell} that cannot be placed")
                    continue
                trans, in_kit = chain
                placed = trans * db.DPoint(*point)
                base = cell.split(":")[0]
                cut = base == tile["name"] or base not in originals
                if cut and not (x1 <= placed.x < x2 and y1 <= placed.y < y2):
                    continue
                key = (deck, rule)
                weight = int(item.findtext("multiplicity") or 1)
                if in_kit:
                    kit_counts[key] += weight
                    continue
                counts[key] += weight
                if len(places[key]) < 3:
                    places[key].append(f"({placed.x:.2f}, {placed.y:.2f})")
    total = sum(counts.values())
    print(f"drc-extra: {meta['gds']} ({meta['top']}), {len(meta['tiles'])} tiles, decks {', '.join(decks)}: "
          f"{total} markers in {len(counts)} rules")
    for (deck, rule), count in sorted(counts.items(), key=lambda row: -row[1]):
        print(f"  {deck} {rule}: {count} of '{texts.get(rule, '')}' at {', '.join(places[(deck, rule)])}"
              f"{' and more' if count > 3 else ''}")
    if kit_counts:
        print(f"drc-extra: inside the kit's SRAM layout (a black box to sign-off), not counted: "
              + ", ".join(f"{deck} {rule} {count}" for (deck, rule), count in sorted(kit_counts.items())))
    if problems:
        print(f"drc-extra: FAIL: {len(problems)} reports or markers not read, first: {problems[0]}")
        return 1
    if total:
        print("drc-extra: FAIL")
        return 1
    print("drc-extra: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
