#!/usr/bin/env python3
# ============================================================================
# analyses.py: hand-off analyses record from both sign-off folders
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from pathlib import Path

import numpy

GENERATOR = "scripts/analyses.py"
MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CORNER_NAMES = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
RAILS = ["VDD", "VSS"]
QUADRANTS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Requirements and specification figures
CELL_ESTIMATES = {"hmb_part": 16000, "hmb_top": 14000}
SRAM_ESTIMATE = 16
IR_LIMIT_PCT = 2.0
IR_FACTOR = 1.25
CHANNEL_LIMIT_UM = 60.0
UTILIZATION_TARGET_PCT = 52.0
IDLE_LIMIT_PCT = 15.0
QUARTER_LIMIT_PCT = 40.0
INSERTION_LIMIT_NS = 5.1
BUDGET_PIN_NS = 2.2
BUDGET_PART_TREE_NS = 2.6
BUDGET_PART_FLOP_NS = 4.8
BUDGET_TOP_REGS_NS = (2.8, 3.6)
BUDGET_BOUNDARY_SLOW_NS = 1.5
BUDGET_BOUNDARY_FAST_NS = 0.8
BUDGET_CTRL_NS = 0.3


class Missing(Exception):
    pass


def need(condition, item):
    if not condition:
        raise Missing(item)


def read_text(path):
    need(Path(path).is_file(), f"{path} is missing")
    return Path(path).read_text(errors="replace")


def number(text, item):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise Missing(f"{item}: '{text}' is not a number")


def literal(name):
    return f"``{name.replace(chr(92), '')}``"


def words(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def thousands(value, digits=0):
    return f"{value:,.{digits}f}"


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(header, rows):
    """A simple table, every cell on one line."""
    rows = [[str(cell) if str(cell) != "" else "--" for cell in row] for row in rows]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def paragraph(text):
    tokens, lines, line = text.split(), [], ""
    for word in tokens:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return "\n".join(lines)


def bullets(items):
    return "\n".join("* " + paragraph(item).replace("\n", "\n  ") for item in items)


# ----------------------------------------------------------------------------
# Sign-off folder
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, folder, expected_top):
        self.folder = Path(folder)
        self.shown = str(folder).rstrip("/")
        need(self.folder.is_dir(), f"sign-off folder {folder} is missing")
        self.report = json.loads(read_text(self.folder / "report.json"))
        for key in ("name", "top", "verdict", "version", "figures", "checks", "inputs"):
            need(key in self.report, f"{folder}/report.json has no '{key}'")
        self.name = self.report["top"]
        need(self.name == expected_top, f"{folder} signs off {self.name}, not {expected_top}")
        self.figures = self.report["figures"]
        self.checks = self.report["checks"]

    def figure(self, key):
        need(key in self.figures, f"{self.shown}/report.json has no figure {key}")
        return number(self.figures[key], f"{self.shown} figure {key}")

    def check(self, name):
        need(name in self.checks, f"{self.shown}/report.json has no check '{name}'")
        return self.checks[name]

    def item(self, check, name):
        for entry in self.check(check)["items"]:
            if entry["name"] == name:
                return entry
        raise Missing(f"{self.shown}/report.json check '{check}' has no item '{name}'")

    def note(self, check, pattern):
        for text in self.check(check)["notes"]:
            found = re.search(pattern, text)
            if found:
                return found
        raise Missing(f"{self.shown}/report.json check '{check}' has no note matching '{pattern}'")

    def path(self, relative):
        full = self.folder / relative
        need(full.is_file(), f"{self.shown}/{relative} is missing")
        return full


# ----------------------------------------------------------------------------
# Commits
# ----------------------------------------------------------------------------

def git(repo, *args):
    result = subprocess.run(["git", "-C", str(repo), *args], capture_output=True)
    need(result.returncode == 0, f"git {' '.join(args)} failed in {repo}: {result.stderr.decode().strip()}")
    return result.stdout


def matching_commits(repo, inputs):
    """Commits of HEAD's history whose tracked inputs have the recorded hashes."""
    tracked = [path for path in inputs if not path.startswith("build/")]
    need(tracked, "the report names no tracked input")
    blob_hash = {}
    matches = []
    for commit in git(repo, "rev-list", "HEAD").decode().split():
        listing = git(repo, "ls-tree", "-r", commit, "--", *tracked).decode().splitlines()
        blobs = {line.split("\t", 1)[1]: line.split()[2] for line in listing}
        same = True
        for path in tracked:
            blob = blobs.get(path)
            if blob is None:
                same = False
                break
            if blob not in blob_hash:
                blob_hash[blob] = hashlib.sha256(git(repo, "cat-file", "blob", blob)).hexdigest()
            if blob_hash[blob] != inputs[path]:
                same = False
                break
        matches.append((commit, same))
    newest = next((index for index, (_, same) in enumerate(matches) if same), None)
    need(newest is not None, f"no commit of {repo} holds the tracked inputs that the sign-off read")
    oldest = newest
    while oldest + 1 < len(matches) and matches[oldest + 1][1]:
        oldest += 1
    short = lambda commit: git(repo, "rev-parse", "--short", commit).decode().strip()
    return short(matches[oldest][0]), short(matches[newest][0]), len(tracked)


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

SLACK_TEXT = re.compile(r"^(-?[0-9.eE+-]+) ns \(at least 0\), (.+) to (\S+?)(?:; (\d+) of (\d+) endpoints miss, by ([0-9.]+) ns in all)?$")


def slack_item(level, kind, mode, corner):
    entry = level.item("slack", f"{kind}/{mode}/{corner}")
    found = SLACK_TEXT.match(entry["text"])
    need(found, f"{level.shown}: slack item {kind}/{mode}/{corner} not parsed: {entry['text']}")
    return {
        "slack": float(found.group(1)), "start": found.group(2), "end": found.group(3),
        "misses": int(found.group(4) or 0), "endpoints": int(found.group(5) or 0),
    }


def sta_table(level, mode, corner):
    path = level.path(f"timing/{mode}/{corner}/sta.tsv")
    rows = {"sink": [], "slack": []}
    with open(path) as table_file:
        for line in table_file:
            kind = line.split("\t", 1)[0]
            if kind in rows:
                rows[kind].append(line.rstrip("\n").split("\t"))
    need(rows["sink"], f"{path} has no clock sinks")
    need(rows["slack"], f"{path} has no slacks")
    return rows


def report_paths(path):
    """Path blocks of an OpenSTA report: group, endpoint, slack and time borrowing."""
    text = read_text(path)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        end = re.search(r"Endpoint: (\S+)", block)
        group_name = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        need(end and group_name and slack, f"{path}: a path without endpoint, group or slack")
        paths.append({
            "end": end.group(1), "group": group_name.group(1), "slack": float(slack.group(1)),
            "borrowed": "time borrowed from endpoint" in block,
        })
    need(paths, f"{path} holds no path")
    return paths


def detailed_paths(path):
    """Startpoint, endpoint, type and slack of each full path in a timing report."""
    paths = []
    for block in read_text(path).split("Startpoint: ")[1:]:
        kind = re.search(r"Path Type: (max|min)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if kind and end and slack:
            paths.append({"start": block.split()[0], "end": end.group(1), "type": kind.group(1),
                          "slack": float(slack.group(1))})
    return paths


def endpoint_rows(path):
    """Endpoint tables of a timing report, as (max or min, endpoint, slack)."""
    rows, kind = [], None
    for line in read_text(path).splitlines():
        header = re.match(r"^(max|min)_delay/(?:setup|hold) group", line)
        if header:
            kind = header.group(1)
            continue
        found = re.match(r"^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)", line)
        if found and kind:
            rows.append((kind, found.group(1), float(found.group(2))))
    return rows


def timing_rows(level):
    rows, notes = [], []
    for mode in MODES:
        for corner in CORNERS:
            setup = level.figure(f"setup_slack_{mode}_{corner}_ns")
            hold = level.figure(f"hold_slack_{mode}_{corner}_ns")
            items = {kind: slack_item(level, kind, mode, corner)
                     for kind in ("setup", "output_setup", "hold", "output_hold", "recovery", "removal")}

            # The figures must be the worst of the check's own items, with or without recovery and removal
            for figure, kinds, extra in ((setup, ("setup", "output_setup"), "recovery"),
                                         (hold, ("hold", "output_hold"), "removal")):
                worst = min(items[kind]["slack"] for kind in kinds)
                need(min(abs(figure - worst), abs(figure - min(worst, items[extra]["slack"]))) < 1e-3,
                     f"{level.shown}: figure {figure} of {mode}/{corner} is not the worst of its slack items")
            worst_hold = min((items["hold"], items["output_hold"]), key=lambda item: item["slack"])
            misses = items["hold"]["misses"] + items["output_hold"]["misses"]
            rows.append([
                mode, CORNER_NAMES[corner], f"{setup:+.3f}", f"{hold:+.3f}",
                f"{misses}" if hold < 0 else "0",
                f"{items['recovery']['slack']:+.3f}", f"{items['removal']['slack']:+.3f}",
                literal(worst_hold["end"]) if hold < 0 else "",
            ])
            for kind in ("setup", "output_setup", "recovery", "removal"):
                if items[kind]["slack"] < 0:
                    count = items[kind]["misses"]
                    notes.append(f"{kind.replace('_', ' ')} {items[kind]['slack']:+.3f} ns in {mode} at the "
                                 f"{CORNER_NAMES[corner]} corner on {count} endpoint{'' if count == 1 else 's'} "
                                 f"({literal(items[kind]['start'])} to {literal(items[kind]['end'])})")

    # A latch that borrows reads 0 ns, so the worst edge-triggered path is given beside it
    paths = report_paths(level.path("timing/func/slow_1p08V_125C/setup.rpt"))
    plain = [path for path in paths if not path["borrowed"] and path["group"] != "asynchronous"]
    borrowed = [path for path in paths if path["borrowed"]]
    return rows, notes, plain, borrowed


def clock_sinks(level, mode, corner):
    rows = sta_table(level, mode, corner)
    sinks = {}
    for row in rows["sink"]:
        need(len(row) == 4, f"{level.shown}: sink row not parsed: {row}")
        sinks.setdefault(row[1], {})[row[2]] = float(row[3])
    return sinks, rows["slack"]


def spread(values):
    values = list(values)
    return min(values), sum(values) / len(values), max(values)


# ----------------------------------------------------------------------------
# Flat outputs
# ----------------------------------------------------------------------------

def summary(path, keys):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    for key in keys:
        need(key in figures, f"{path} has no {key}")
        figures[key] = number(figures[key], f"{path} {key}")
    return figures


def same_folder(shown, given, repo):
    candidate = Path(shown) if os.path.isabs(shown) else Path(repo) / shown
    return candidate.resolve() == Path(given).resolve()


def flat_state(files, headers, repo, layouts):
    """Why a flat output cannot be used for these layouts, or None. Each header
    file must name the level's folder after its label."""
    present = [Path(path).is_file() for path in files]
    if not any(present):
        return "absent"
    if not all(present):
        raise Missing(f"{files[present.index(False)]} is missing beside the rest of its check's output")
    for header, label, level in headers:
        found = re.search(rf"^{label}\s*(\S+)", read_text(header), re.MULTILINE)
        need(found, f"{header} names no folder after '{label}'")
        shown = found.group(1)
        if shown.endswith("/layout/final.v"):
            shown = shown[: -len("/layout/final.v")]
        if not same_folder(shown, level.folder, repo):
            return f"made from {shown}"
    newest_layout = max(level.path("layout/final.v").stat().st_mtime for level in layouts)
    if min(Path(path).stat().st_mtime for path in files) < newest_layout:
        return "older than the layouts"
    return None


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def macro_masters(level):
    masters = {}
    for line in read_text(level.path("layout/export.log")).splitlines():
        fields = line.split()
        if fields[:1] == ["MASTER"] and len(fields) == 5:
            masters[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
    need(masters, f"{level.shown}/layout/export.log lists no MASTER")
    return masters


def instance_power(level, masters):
    blocks = {name for name, (kind, _, _) in masters.items() if kind == "BLOCK"}
    totals = {"cells": [0.0, 0.0], "macros": [0.0, 0.0]}
    count = 0
    with open(level.path("power/instances.tsv")) as table_file:
        reader = csv.DictReader(table_file, delimiter="\t")
        for field in ("cell", "leakage_w", "total_w"):
            need(field in (reader.fieldnames or []), f"{level.shown}/power/instances.tsv has no column {field}")
        for row in reader:
            side = "macros" if row["cell"] in blocks else "cells"
            totals[side][0] += float(row["total_w"]) * 1e3
            totals[side][1] += float(row["leakage_w"]) * 1e3
            count += 1
    need(count > 0, f"{level.shown}/power/instances.tsv is empty")
    cells = level.figure("power_mw") - level.figure("macro_power_mw")
    need(abs(totals["cells"][0] - cells) < 1e-3 * max(cells, 1.0),
         f"{level.shown}: cell powers in power/instances.tsv add to {totals['cells'][0]:.3f} mW, "
         f"report.json gives {cells:.3f} mW without macros")
    return totals


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

IR_TEXT = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)")


def ir_rail(level, rail):
    entry = level.item("ir", f"drop/{rail}")
    found = IR_TEXT.match(entry["text"])
    need(found, f"{level.shown}: ir item drop/{rail} not parsed: {entry['text']}")
    volts_found = re.search(r'set ::so::volts "([0-9.]+)"', read_text(level.path(f"ir/{rail}.tcl")))
    need(volts_found, f"{level.shown}/ir/{rail}.tcl gives no supply voltage")
    volts = float(volts_found.group(1))

    points = []
    with open(level.path(f"ir/{rail}.voltage.csv")) as table_file:
        reader = csv.reader(table_file)
        header = next(reader, [])
        need(header[:6] == ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"],
             f"{level.shown}/ir/{rail}.voltage.csv has the header {header}")
        for row in reader:
            voltage = float(row[5])
            points.append((row[0], row[2], float(row[3]), float(row[4]), volts - voltage if rail == "VDD" else voltage))
    need(points, f"{level.shown}/ir/{rail}.voltage.csv has no node")
    worst = max(points, key=lambda point: point[4])

    # Fillers carry supply pins too, so a cell of the same drop names the spot where one exists
    ties = [point for point in points if point[4] >= worst[4] - 1e-6 and not point[0].startswith("FILLER")]
    if ties:
        worst = max(ties, key=lambda point: point[4])

    # The file must give the check's own worst drop
    need(abs(worst[4] * 1e3 - float(found.group(3))) < 0.01,
         f"{level.shown}: worst {rail} drop in the voltage file is {worst[4] * 1e3:.3f} mV, the check gives {found.group(3)} mV")
    return {
        "pct": float(found.group(1)), "limit": float(found.group(2)), "mv": worst[4] * 1e3,
        "volts": volts, "worst": worst, "points": points
    }


# ----------------------------------------------------------------------------
# Layout geometry
# ----------------------------------------------------------------------------

def def_components(path, wanted):
    """Die area and placements of the named masters, up to END COMPONENTS."""
    units, die, placed = None, None, []
    statement = ""
    in_components = False
    with open(path) as def_file:
        for line in def_file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" in line:
                    found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement, re.DOTALL)
                    if found and found.group(2) in wanted:
                        placed.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
                    statement = ""
    need(units and die, f"{path} gives no units or die area")
    scale = 1.0 / units
    return [value * scale for value in die], [(name, master, x * scale, y * scale, orient) for name, master, x, y, orient in placed]


def config_value(repo, name):
    text = read_text(Path(repo) / "flow/hmb_top/config.mk")
    found = re.search(rf"^export {name}\s*=\s*([0-9.]+)", text, re.MULTILINE)
    need(found, f"flow/hmb_top/config.mk sets no {name}")
    return float(found.group(1))


# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# 5 x 7 glyphs, one string of five columns per row
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    "%": "11001 11010 00010 00100 01000 01011 10011", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "x": "00000 00000 10001 01010 00100 01010 10001",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111", "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 11001 10101 10011 10001 10001 10001", "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "Y": "10001 10001 01010 00100 00100 00100 00100",
}

WHITE, INK, EMPTY, OUTLINE, MARKER = 0, 1, 2, 3, 4
RAMP_START, RAMP_SIZE = 5, 120


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (222, 222, 222), (90, 90, 90), (255, 0, 255)]
    anchors = [(0.0, (20, 30, 110)), (0.3, (30, 120, 200)), (0.55, (60, 190, 120)),
               (0.8, (240, 210, 40)), (1.0, (200, 30, 20))]
    for index in range(RAMP_SIZE):
        position = index / (RAMP_SIZE - 1)
        for (low, low_colour), (high, high_colour) in zip(anchors, anchors[1:]):
            if low <= position <= high:
                share = (position - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)))
                break
    return colours


def write_png(path, pixels, comment):
    colours = palette()
    height, width = pixels.shape

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    rows = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    data = b"\x89PNG\r\n\x1a\n"
    data += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    data += chunk(b"PLTE", b"".join(bytes(colour) for colour in colours))
    data += chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(rows, 9))
    data += chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def draw_text(pixels, text, x, y, colour=INK, scale=2):
    for character in text:
        glyph = FONT.get(character, FONT.get(character.upper()))
        need(glyph is not None, f"no glyph for '{character}'")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    pixels[y + row * scale: y + (row + 1) * scale, x + column * scale: x + (column + 1) * scale] = colour
        x += 6 * scale


def draw_frame(pixels, x1, y1, x2, y2, colour, width=1):
    height, full_width = pixels.shape
    x1, x2 = max(0, min(x1, x2)), min(full_width - 1, max(x1, x2))
    y1, y2 = max(0, min(y1, y2)), min(height - 1, max(y1, y2))
    pixels[y1:y1 + width, x1:x2 + 1] = colour
    pixels[y2 - width + 1:y2 + 1, x1:x2 + 1] = colour
    pixels[y1:y2 + 1, x1:x1 + width] = colour
    pixels[y1:y2 + 1, x2 - width + 1:x2 + 1] = colour


def drop_panel(points, die, width, height, scale_mv):
    """Worst drop per pixel; empty pixels take a neighbour's value up to 3 pixels away."""
    x0, y0, x1, y1 = die
    xs = numpy.array([point[2] for point in points])
    ys = numpy.array([point[3] for point in points])
    drops = numpy.array([point[4] * 1e3 for point in points])
    columns = numpy.clip(((xs - x0) / (x1 - x0) * width).astype(int), 0, width - 1)
    rows = numpy.clip(((y1 - ys) / (y1 - y0) * height).astype(int), 0, height - 1)
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drops)
    for _ in range(3):
        empty = grid < 0
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max(numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)]), axis=0)
        grid = numpy.where(empty, neighbours, grid)
    index = numpy.clip((grid / scale_mv * (RAMP_SIZE - 1)).round().astype(int), 0, RAMP_SIZE - 1) + RAMP_START
    return numpy.where(grid < 0, EMPTY, index)


def drop_picture(level, rails, die, outlines, width_px=900):
    margin, gap, top_band, bottom_band = 12, 24, 34, 58
    panel_width = (width_px - 2 * margin - gap) // 2
    panel_height = int(round(panel_width * (die[3] - die[1]) / (die[2] - die[0])))
    pixels = numpy.full((top_band + panel_height + bottom_band, width_px), WHITE, dtype=numpy.uint8)
    scale_mv = max(rails[rail]["mv"] for rail in RAILS)
    to_x = lambda x: int((x - die[0]) / (die[2] - die[0]) * (panel_width - 1))
    to_y = lambda y: int((die[3] - y) / (die[3] - die[1]) * (panel_height - 1))

    for index, rail in enumerate(RAILS):
        left = margin + index * (panel_width + gap)
        panel = drop_panel(rails[rail]["points"], die, panel_width, panel_height, scale_mv)
        pixels[top_band:top_band + panel_height, left:left + panel_width] = panel
        for x1, y1, x2, y2 in outlines:
            draw_frame(pixels, left + to_x(x1), top_band + to_y(y2), left + to_x(x2), top_band + to_y(y1), OUTLINE)
        draw_frame(pixels, left, top_band, left + panel_width - 1, top_band + panel_height - 1, INK)

        # Worst node
        _, _, x, y, _ = rails[rail]["worst"]
        cx, cy = left + to_x(x), top_band + to_y(y)
        for offset in range(-7, 8):
            for thickness in (-1, 0, 1):
                for px, py in ((cx + offset, cy + offset + thickness), (cx + offset, cy - offset + thickness)):
                    if left <= px < left + panel_width and top_band <= py < top_band + panel_height:
                        pixels[py, px] = MARKER
        draw_text(pixels, f"{rail}  WORST {rails[rail]['mv']:.2f} mV ({rails[rail]['pct']:.3f}%)", left, 8)

    # Colour scale
    bar_top = top_band + panel_height + 14
    bar_left, bar_width = margin, width_px - 2 * margin - 220
    for column in range(bar_width):
        pixels[bar_top:bar_top + 14, bar_left + column] = RAMP_START + int(column / (bar_width - 1) * (RAMP_SIZE - 1))
    draw_frame(pixels, bar_left, bar_top, bar_left + bar_width - 1, bar_top + 13, INK)
    draw_text(pixels, "0", bar_left, bar_top + 22)
    label = f"{scale_mv:.2f} mV"
    draw_text(pixels, label, bar_left + bar_width - 12 * len(label), bar_top + 22)
    pixels[bar_top:bar_top + 14, width_px - margin - 200:width_px - margin - 186] = EMPTY
    draw_frame(pixels, width_px - margin - 200, bar_top, width_px - margin - 186, bar_top + 13, INK)
    draw_text(pixels, "NO CELLS", width_px - margin - 178, bar_top)
    draw_text(pixels, level.upper(), width_px - margin - 12 * len(level), bar_top + 22)
    return pixels


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def build(args):
    repo = Path(args.repo).resolve()
    part = Level(args.part, "hmb_part")
    top = Level(args.top, "hmb_top")
    levels = {"hmb_part": part, "hmb_top": top}
    flat = Path(args.flat) if args.flat else None
    missing_notes, unchecked = [], []
    out = []
    source = {"hmb_part": "part", "hmb_top": "top"}

    # ------------------------------------------------------------------------
    # Sources
    # ------------------------------------------------------------------------

    commits = {name: matching_commits(repo, level.report["inputs"]) for name, level in levels.items()}
    # The partition's GDS of whichever variant its run signed off
    part_gds = next((name for name in part.report["inputs"]
                     if re.fullmatch(r"build/flow/results/ihp-sg13g2/hmb_part/[^/]+/6_final\.gds", name)), None)
    need(part_gds is not None, f"{part.shown}/report.json names no partition GDS")
    need(part_gds in top.report["inputs"], f"{top.shown}/report.json names no partition GDS")
    same_gds = part.report["inputs"][part_gds] == top.report["inputs"][part_gds]
    if not same_gds:
        unchecked.append("The top's sign-off read another partition GDS than the partition's sign-off, "
                         "so the two folders are not of one build.")

    run_of = {"hmb_part": args.part_run or args.run, "hmb_top": args.run}
    source_rows = []
    for name, level in levels.items():
        first, last, count = commits[name]
        verdict = f"SIGNOFF {level.report['verdict']}"
        failed = [check for check, entry in level.checks.items() if entry["status"] == "fail"]
        opened = [check for check, entry in level.checks.items() if entry["status"] == "open"]
        state = ", ".join(filter(None, [f"{words(failed)} failed" if failed else "",
                                        f"{words(opened)} open" if opened else ""]))
        source_rows.append([name, f"``{source[name]}/``", level.shown, run_of[name], f"{first} to {last}" if first != last else first,
                            f"{verdict} ({state})" if state else verdict])
    out.append(heading("1. Sources", "="))
    out.append(paragraph(
        (f"The layouts are those of run {args.run}" if run_of["hmb_part"] == args.run else
         f"The top's layout is that of run {args.run} and the partition's that of run {run_of['hmb_part']}")
        + f", signed off by ``signoff`` {part.report['version']} "
        f"at both levels. The commit column gives the commits whose RTL, testbench, constraints and "
        f"design file have exactly the hashes that each sign-off recorded. The flow's scripts are not "
        f"among those inputs, so the record of each run names the commit that built its layout. "
        f"In the tables below, ``part/`` and ``top/`` stand for the two sign-off folders"
        + (f", and ``flat/`` for {args.flat}." if args.flat else ".")))
    out.append("The following table gives the folders that were read.")
    out.append(table(["Level", "Shown as", "Folder", "Run", "Commit", "Verdict"], source_rows))
    out.append(paragraph(f"The record was written by ``{' '.join(['scripts/analyses.py'] + sys.argv[1:])}``."))
    out.append(paragraph(
        "The top's sign-off read " + ("the same" if same_gds else "another") +
        " partition GDS as the partition's own sign-off (hash of the partition's ``6_final.gds`` "
        "in both ``report.json`` files)."))

    # ------------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------------

    out.append(heading("2. Timing", "="))
    out.append(paragraph(
        "The figures of this section rest on sign-off's extraction of each routed level, with 5% OCV and "
        "the specification's uncertainty. Sign-off times each level alone, and the top with the "
        "partitions' Liberty views."))
    section = 1
    for name, level in levels.items():
        rows, notes, plain, borrowed = timing_rows(level)
        out.append(heading(f"2.{section} Worst Slack, {name}", "-"))
        section += 1
        out.append(paragraph(
            f"The following table gives the worst slack of {name} per mode and corner from "
            f"``{source[name]}/report.json``. Setup and hold are sign-off's figures ``setup_slack_*`` and "
            f"``hold_slack_*``, each the worst of the check's slack items of its kind, and recovery and "
            f"removal are the check's own items."))
        out.append(table(["Mode", "Corner", "Setup (ns)", "Hold (ns)", "Hold misses", "Recovery (ns)",
                          "Removal (ns)", "Worst hold endpoint"], rows))
        if borrowed:
            best_plain = min(plain, key=lambda path: path["slack"]) if plain else None
            text = (f"Setup reads 0 ns where a path ends at a latch that borrows time "
                    f"({', '.join(literal(end) for end in sorted({path['end'] for path in borrowed}))}).")
            if best_plain:
                text += (f" The worst edge-triggered path in ``{source[name]}/timing/func/slow_1p08V_125C/setup.rpt`` "
                         f"has {best_plain['slack']:+.4f} ns ({literal(best_plain['end'])}).")
            out.append(paragraph(text))
        if notes:
            out.append("The level also misses the following.")
            out.append(bullets([note[0].upper() + note[1:] + "." for note in notes]))
        if name == "hmb_top":
            out.append(paragraph(
                "The top's slack at the partition pins rests on the partitions' Liberty views, an abstract, "
                "so it is an estimate there. The flat check below times the same paths on both netlists."))

    # Flat timing
    out.append(heading(f"2.{section} Flat Timing", "-"))
    section += 1
    flat_keys = ["setup_wns_ns", "hold_wns_ns", "setup_tns_ns", "hold_tns_ns", "crossing_setup_ns", "crossing_hold_ns",
                 "root_gate_setup_ns", "root_gate_hold_ns", "unannotated"]
    flat_names = [f"{mode}_{corner}" for mode in MODES for corner in ("slow", "fast")]
    state = "absent" if flat is None else flat_state(
        [flat / "timing" / f"{name}.summary" for name in flat_names] + [flat / "timing" / f"{name}.txt" for name in flat_names],
        [(flat / "timing" / f"{name}.txt", label, level) for name in flat_names
         for label, level in (("Partition:", part), ("Top:", top))], repo, (part, top))
    if state is None:
        rows, flat_notes = [], []
        for name in flat_names:
            figures = summary(flat / "timing" / f"{name}.summary", flat_keys)
            need(figures["unannotated"] == 0, f"{flat}/timing/{name}.summary: {figures['unannotated']:.0f} unannotated drivers")
            mode, corner = name.split("_")
            rows.append([mode, corner, f"{figures['setup_wns_ns']:+.3f}", f"{figures['setup_tns_ns']:.3f}",
                         f"{figures['hold_wns_ns']:+.3f}", f"{figures['hold_tns_ns']:.3f}",
                         f"{figures['crossing_setup_ns']:+.3f} / {figures['crossing_hold_ns']:+.3f}",
                         f"{figures['root_gate_setup_ns']:+.3f} / {figures['root_gate_hold_ns']:+.3f}",
                         f"``flat/timing/{name}.summary``"])
            for kind, key in (("max", "setup_wns_ns"), ("min", "hold_wns_ns")):
                if figures[key] < 0:
                    report = flat / "timing" / f"{name}.txt"
                    ends = [row for row in endpoint_rows(report) if row[0] == kind]
                    need(ends, f"{report} lists no {kind} endpoint for its negative {key}")
                    _, end, slack = min(ends, key=lambda row: row[2])
                    need(abs(slack - figures[key]) < 0.006, f"{report}: worst listed endpoint {slack} ns, summary {figures[key]} ns")
                    starts = [item["start"] for item in detailed_paths(report) if item["type"] == kind and item["end"] == end.rsplit("/", 1)[0]]
                    origin = f"from {literal(starts[0])} to " if starts else "at "
                    flat_notes.append(f"{'Setup' if kind == 'max' else 'Hold'} {figures[key]:+.3f} ns in {mode} at "
                                      f"the {corner} corner, {origin}{literal(end)} (``flat/timing/{name}.txt``).")
        out.append(paragraph(
            "Both levels were linked flat, with the partition netlist in each quadrant and each level's "
            "own SPEF (``make flat-timing``). The following table gives the worst and total slack, the worst "
            "setup and hold of the paths that cross a partition boundary, and those of the root-gate enable "
            "paths."))
        out.append(table(["Mode", "Corner", "Setup (ns)", "Setup TNS (ns)", "Hold (ns)", "Hold TNS (ns)",
                          "Boundary setup / hold (ns)", "Root gate setup / hold (ns)", "Source"], rows))
        if flat_notes:
            out.append("The worst path of each negative figure is the following.")
            out.append(bullets(flat_notes))
    else:
        text = ("The flat check (``make flat-timing``) has not been run on these layouts"
                + ("" if state == "absent" else f": its output under ``{args.flat}/timing`` was {state}") + ".")
        out.append(paragraph(text))
        missing_notes.append(f"Flat timing was not run on these layouts (its output was {state}).")

    # Clocks
    out.append(heading(f"2.{section} Clocks", "-"))
    section += 1
    part_sinks, _ = clock_sinks(part, "func", "slow_1p08V_125C")
    top_sinks, top_slacks = clock_sinks(top, "func", "slow_1p08V_125C")
    need("clk_core" in part_sinks, f"{part.shown}: no clk_core sinks")
    need("clk_core" in top_sinks and "clk_ctrl" in top_sinks, f"{top.shown}: no clk_core or clk_ctrl sinks")
    part_min, part_mean, part_max = spread(part_sinks["clk_core"].values())
    core_min, core_mean, core_max = spread(top_sinks["clk_core"].values())
    ctrl_min, ctrl_mean, ctrl_max = spread(top_sinks["clk_ctrl"].values())
    need(abs(part_mean - part.figure("clock_arrival_clk_core_func_slow_1p08V_125C_ns")) < 1e-3,
         f"{part.shown}: mean sink latency {part_mean:.4f} ns disagrees with its clock_arrival figure")
    need(abs(core_mean - top.figure("clock_arrival_clk_core_func_slow_1p08V_125C_ns")) < 1e-3,
         f"{top.shown}: mean clk_core latency {core_mean:.4f} ns disagrees with its clock_arrival figure")

    # Top registers that face a partition: the worst start of a partition input, or the end of a path from one
    facing = set()
    for row in top_slacks:
        need(len(row) == 7, f"{top.shown}: slack row not parsed: {row}")
        if row[2] != "setup":
            continue
        end, start = row[5], row[6]
        if end.split("/")[0] in QUADRANTS and "/" in start and start.split("/")[0] not in QUADRANTS:
            facing.add(start.rsplit("/", 1)[0])
        elif start.split("/")[0] in QUADRANTS and "/" in end and end.split("/")[0] not in QUADRANTS:
            facing.add(end.rsplit("/", 1)[0])
    by_instance = {pin.rsplit("/", 1)[0]: value for pin, value in top_sinks["clk_core"].items()}
    # Clock gates whose enables come from a partition end such paths too,
    # but are no clock sinks, so they are left out
    facing = sorted(name for name in facing if name in by_instance)
    facing_latency = [by_instance[name] for name in facing]
    need(facing_latency, f"{top.shown}: no top register faces a partition in the setup slacks of func/slow")
    facing_mean = sum(facing_latency) / len(facing_latency)

    within = lambda low, high, lower, upper: "pass" if lower <= low and high <= upper else "miss"
    clock_rows = [
        ["hmb_part alone, its pin to its flops", f"{part_min:.3f} / {part_mean:.3f} / {part_max:.3f}",
         f"{part_max - part_min:.3f}", f"latest {BUDGET_PART_TREE_NS}", within(part_min, part_max, 0.0, BUDGET_PART_TREE_NS),
         "``part/timing/func/slow_1p08V_125C/sta.tsv``"],
        ["hmb_top clk_core registers", f"{core_min:.3f} / {core_mean:.3f} / {core_max:.3f}", f"{core_max - core_min:.3f}",
         f"{BUDGET_TOP_REGS_NS[0]} to {BUDGET_TOP_REGS_NS[1]}", within(core_min, core_max, *BUDGET_TOP_REGS_NS),
         "``top/timing/func/slow_1p08V_125C/sta.tsv``"],
        ["hmb_top clk_ctrl registers", f"{ctrl_min:.3f} / {ctrl_mean:.3f} / {ctrl_max:.3f}", f"{ctrl_max - ctrl_min:.3f}",
         "", "", "``top/timing/func/slow_1p08V_125C/sta.tsv``"],
        [f"hmb_top registers facing a partition ({len(facing_latency)})",
         f"{min(facing_latency):.3f} / {facing_mean:.3f} / {max(facing_latency):.3f}",
         f"{max(facing_latency) - min(facing_latency):.3f}", "", "", "``top/timing/func/slow_1p08V_125C/sta.tsv``"],
    ]
    clock_lines = []
    ctrl_offset = ctrl_mean - core_mean
    clock_lines.append(["clk_ctrl mean less clk_core mean, top", f"{ctrl_offset:+.3f}", f"{BUDGET_CTRL_NS}",
                        "pass" if abs(ctrl_offset) <= BUDGET_CTRL_NS else "miss", "``top/report.json`` clock_arrival"])
    for corner in CORNERS:
        offset = (top.figure(f"clock_arrival_clk_ctrl_func_{corner}_ns") - top.figure(f"clock_arrival_clk_core_func_{corner}_ns"))
        if corner != "slow_1p08V_125C":
            clock_lines.append([f"as above, {CORNER_NAMES[corner]} corner", f"{offset:+.3f}", f"{BUDGET_CTRL_NS}",
                                "pass" if abs(offset) <= BUDGET_CTRL_NS else "miss", "``top/report.json`` clock_arrival"])

    insertion_state = "absent" if flat is None else flat_state(
        [flat / "clock" / "insertion_slow.summary", flat / "clock" / "insertion_slow.txt"],
        [(flat / "clock" / "insertion_slow.txt", "Partition:", part), (flat / "clock" / "insertion_slow.txt", "Top:", top)],
        repo, (part, top))
    if insertion_state is None:
        keys = ["top_min_ns", "top_max_ns", "partition_min_ns", "partition_max_ns", "sram_min_ns", "sram_max_ns",
                "flop_skew_ns", "partition_internal_max_ns"] + [f"{name}_entry_ns" for name in QUADRANTS]
        insertion = summary(flat / "clock" / "insertion_slow.summary", keys)
        entries = [insertion[f"{name}_entry_ns"] for name in QUADRANTS]
        entry_mean = sum(entries) / len(entries)
        boundary = entry_mean + part_mean - facing_mean
        clock_lines[:0] = [
            ["top pin to partition clock pins (flat)", f"{min(entries):.3f} to {max(entries):.3f}", f"{BUDGET_PIN_NS}",
             "pass" if max(entries) <= BUDGET_PIN_NS else "miss", "``flat/clock/insertion_slow.summary``"],
            ["top pin to partition flops (flat)", f"{insertion['partition_min_ns']:.3f} to {insertion['partition_max_ns']:.3f}",
             f"{BUDGET_PART_FLOP_NS} (limit {INSERTION_LIMIT_NS})",
             "pass" if insertion["partition_max_ns"] <= INSERTION_LIMIT_NS else "miss", "``flat/clock/insertion_slow.summary``"],
            ["partition pin to its flops, inside the top (flat)", f"{insertion['partition_internal_max_ns']:.3f}",
             f"{BUDGET_PART_TREE_NS}", "pass" if insertion["partition_internal_max_ns"] <= BUDGET_PART_TREE_NS else "miss",
             "``flat/clock/insertion_slow.summary``"],
            ["top pin to top registers (flat)", f"{insertion['top_min_ns']:.3f} to {insertion['top_max_ns']:.3f}",
             f"{BUDGET_TOP_REGS_NS[0]} to {BUDGET_TOP_REGS_NS[1]}",
             within(insertion["top_min_ns"], insertion["top_max_ns"], *BUDGET_TOP_REGS_NS), "``flat/clock/insertion_slow.summary``"],
            ["top pin to partition SRAM clocks (flat)", f"{insertion['sram_min_ns']:.3f} to {insertion['sram_max_ns']:.3f}", "",
             "", "``flat/clock/insertion_slow.summary``"],
            ["skew over every flop of both levels (flat)", f"{insertion['flop_skew_ns']:.3f}", "", "",
             "``flat/clock/insertion_slow.summary``"],
            ["boundary skew, partition flops less facing top registers",
             f"{boundary:+.3f}", f"{BUDGET_BOUNDARY_SLOW_NS}", "pass" if abs(boundary) <= BUDGET_BOUNDARY_SLOW_NS else "miss",
             "``flat/clock/``, ``part/`` and ``top/`` ``sta.tsv``"],
        ]
        # The same quantity at the fast corner, from the fast flat session and
        # each level's own sign-off session of that corner
        fast_state = flat_state(
            [flat / "clock" / "insertion_fast.summary", flat / "clock" / "insertion_fast.txt"],
            [(flat / "clock" / "insertion_fast.txt", "Partition:", part), (flat / "clock" / "insertion_fast.txt", "Top:", top)],
            repo, (part, top))
        if fast_state is None:
            fast_insertion = summary(flat / "clock" / "insertion_fast.summary", [f"{name}_entry_ns" for name in QUADRANTS])
            need("corner fast" in read_text(flat / "clock" / "insertion_fast.txt").splitlines()[0],
                 f"{flat}/clock/insertion_fast.txt is not of the fast corner")
            fast_entries = [fast_insertion[f"{name}_entry_ns"] for name in QUADRANTS]
            part_fast, _ = clock_sinks(part, "func", "fast_1p32V_m40C")
            top_fast, _ = clock_sinks(top, "func", "fast_1p32V_m40C")
            need("clk_core" in part_fast and "clk_core" in top_fast, "no clk_core sinks at the fast corner")
            _, part_fast_mean, _ = spread(part_fast["clk_core"].values())
            top_fast_by_instance = {pin.rsplit("/", 1)[0]: value for pin, value in top_fast["clk_core"].items()}
            need(all(name in top_fast_by_instance for name in facing),
                 f"{top.shown}: a facing register has no clk_core sink row at the fast corner")
            facing_fast_mean = sum(top_fast_by_instance[name] for name in facing) / len(facing)
            boundary_fast = sum(fast_entries) / len(fast_entries) + part_fast_mean - facing_fast_mean
            clock_lines.insert(7, [
                "as above, fast corner", f"{boundary_fast:+.3f}", f"{BUDGET_BOUNDARY_FAST_NS}",
                "pass" if abs(boundary_fast) <= BUDGET_BOUNDARY_FAST_NS else "miss",
                "``flat/clock/insertion_fast.summary``, ``part/`` and ``top/`` ``sta.tsv``"])
        else:
            unchecked.append(f"Boundary skew at the fast corner (budget {BUDGET_BOUNDARY_FAST_NS} ns) is not measured: "
                             f"the flat insertion delay check's fast output was {fast_state}.")
    else:
        missing_notes.append(f"The flat insertion delay check was not run on these layouts (its output was {insertion_state}), "
                             f"so the insertion delay to the partition flops, the latency to the partition pins and "
                             f"the boundary skew are not given.")

    out.append(paragraph(
        "The following table gives the clock latency of each group of sinks at the slow corner in ``func``, "
        "each level timed alone from its own clock pin, as minimum, mean and maximum."))
    out.append(table(["Sinks", "Latency min / mean / max (ns)", "Skew (ns)", "Budget (ns)", "Result", "Source"], clock_rows))
    out.append(paragraph(
        "The partition's SDC drives its clock pin from an ``sg13g2_buf_4``, where the top drives it from a "
        "larger buffer, so the partition's own figures run slightly above its latency inside the top."))
    out.append("The following table gives the latencies across the boundary and between the two clocks.")
    out.append(table(["Quantity", "Figure (ns)", "Budget (ns)", "Result", "Source"], clock_lines))
    if insertion_state is None:
        out.append(paragraph(
            "The boundary skew is the mean latency of the partition's flops less that of the top registers "
            "that face them. The partition's mean is the mean latency to the four partition pins plus the "
            "partition's own mean from its pin, and the facing top registers are those whose worst setup path "
            "in ``top/timing/func/slow_1p08V_125C/sta.tsv`` starts or ends at a partition pin. It is taken at "
            "each corner from that corner's flat session and the two levels' sign-off sessions of it. "
            f"The flat session puts the top's registers {insertion['top_min_ns'] - core_min:+.3f} ns (earliest) and "
            f"{insertion['top_max_ns'] - core_max:+.3f} ns (latest) from the top's own sign-off, and the boundary "
            f"skew mixes the two sessions, so it is uncertain by about that much."))

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------

    out.append(heading("3. Power", "="))
    out.append(heading("3.1 Drain Window", "-"))
    masters = {name: macro_masters(level) for name, level in levels.items()}
    drain = {name: instance_power(level, masters[name]) for name, level in levels.items()}
    for name, level in levels.items():
        need(abs(drain[name]["cells"][1] + drain[name]["macros"][1] - level.figure("leakage_power_mw")) < 1e-4,
             f"{level.shown}: instance leakage does not add to the leakage_power_mw figure")
    window = part.note("power", r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")
    top_window = top.note("power", r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")
    need(window.groups() == top_window.groups(), "the two levels' power checks count different windows")
    glitch = [name for name, level in levels.items()
              if any("glitch power is left out" in text for text in level.check("power")["notes"])]
    if glitch:
        plural = len(glitch) > 1
        unchecked.append(f"Sign-off's power {'checks' if plural else 'check'} of {words(glitch)} "
                         f"{'leave' if plural else 'leaves'} out glitch power, because the activity comes from a run "
                         f"without cell delays. The power ratio script's Verilator runs have no cell delays either.")
    counted = top.note("power", r"each hmb_part counts with the ([0-9.]+) mW of its own run")
    part_total = part.figure("power_mw")
    if abs(float(counted.group(1)) - part_total) > 0.01:
        unchecked.append(f"The top's power check counts each partition at {counted.group(1)} mW, "
                         f"where the partition's own sign-off gives {part_total:.2f} mW.")
    need(abs(drain["hmb_part"]["macros"][0] - part.figure("macro_power_mw")) < 1e-3,
         f"{part.shown}: SRAM powers in power/instances.tsv do not add to the macro_power_mw figure")
    need(abs(top.figure("macro_power_mw") / 4 - float(counted.group(1))) < 0.006,
         f"{top.shown}: macro_power_mw is not four times the partition power that its check counts")
    part_cells, part_srams = drain["hmb_part"]["cells"][0], drain["hmb_part"]["macros"][0]
    top_cells = drain["hmb_top"]["cells"][0]
    chip_cells = top_cells + 4 * part_cells
    chip_srams = 4 * part_srams
    leak = {name: drain[name]["cells"][1] for name in levels}
    sram_leak = drain["hmb_part"]["macros"][1]
    out.append(paragraph(
        f"Sign-off's power check takes each level's activity over the drain window of the ``workload`` run "
        f"({float(window.group(1)):,.1f} to {float(window.group(2)):,.1f} ns) at the typical corner. The following "
        f"table splits it by instance from ``power/instances.tsv``, whose cells add to each ``report.json`` "
        f"figure ``power_mw`` less ``macro_power_mw``. The chip row counts the top and four partitions."))
    out.append(table(["Level", "Cells (mW)", "SRAMs (mW)", "Total (mW)", "Leakage, cells (uW)", "Leakage, SRAMs (uW)", "Source"], [
        ["hmb_part", f"{part_cells:.2f}", f"{part_srams:.2f}", f"{part_cells + part_srams:.2f}",
         f"{leak['hmb_part'] * 1e3:.2f}", f"{sram_leak * 1e3:.2f}", "``part/power/instances.tsv``"],
        ["hmb_top", f"{top_cells:.2f}", "0", f"{top_cells:.2f}", f"{leak['hmb_top'] * 1e3:.2f}", "0",
         "``top/power/instances.tsv``"],
        ["chip", f"{chip_cells:.2f}", f"{chip_srams:.2f}", f"{chip_cells + chip_srams:.2f}",
         f"{(leak['hmb_top'] + 4 * leak['hmb_part']) * 1e3:.2f}", f"{4 * sram_leak * 1e3:.2f}", "sum"],
    ]))
    drain_power = chip_cells + chip_srams

    out.append(heading("3.2 Idle, Quarter and Full Load", "-"))
    runs = ["idle", "quarter", "workload"]
    power_files = [flat / "power" / f"{run}_{name}.{kind}" for run in runs for name in levels for kind in ("summary", "txt")] if flat else []
    power_state = "absent" if flat is None else flat_state(
        power_files, [(flat / "power" / f"{run}_{name}.txt", "Netlist:", level) for run in runs
                      for name, level in levels.items()], repo, (part, top))
    if power_state is None:
        loads = {}
        rows = []
        for run in runs:
            for name in levels:
                figures = summary(flat / "power" / f"{run}_{name}.summary", ["cell_mw", "macro_mw", "unannotated"])
                need(figures["unannotated"] == 0, f"{flat}/power/{run}_{name}.summary: pins without activity")
                loads[(run, name)] = figures
            part_figures, top_figures = loads[(run, "hmb_part")], loads[(run, "hmb_top")]
            cells = top_figures["cell_mw"] + 4 * part_figures["cell_mw"]
            srams = 4 * part_figures["macro_mw"]
            loads[(run, "chip")] = {"cell_mw": cells, "macro_mw": srams}
            rows.append([{"workload": "full"}.get(run, run), f"{part_figures['cell_mw']:.3f}", f"{part_figures['macro_mw']:.3f}",
                         f"{top_figures['cell_mw']:.3f}", f"{cells:.3f}", f"{srams:.3f}", f"{cells + srams:.3f}",
                         f"``flat/power/{run}_*.summary``"])
        idle = 100 * loads[("idle", "chip")]["cell_mw"] / loads[("workload", "chip")]["cell_mw"]
        quarter = 100 * (loads[("quarter", "chip")]["cell_mw"] + loads[("quarter", "chip")]["macro_mw"]) / \
            (loads[("workload", "chip")]["cell_mw"] + loads[("workload", "chip")]["macro_mw"])
        out.append(paragraph(
            "The power ratio script (``make power-ratios``) simulates each level's routed netlist in the "
            "testbench and takes its power at the typical corner with sign-off's SPEF, over the window that "
            "the testbench prints for each run. The following table gives the result, with each partition "
            "taken as ``u_part0``."))
        out.append(table(["Run", "Part cells (mW)", "Part SRAMs (mW)", "Top cells (mW)", "Chip cells (mW)",
                          "Chip SRAMs (mW)", "Chip total (mW)", "Source"], rows))
        out.append("The following table gives the two ratios against the specification's limits.")
        out.append(table(["Ratio", "Figure", "Limit", "Result"], [
            ["idle cells over full-load cells", f"{idle:.2f}%", f"{IDLE_LIMIT_PCT:.0f}%", "met" if idle <= IDLE_LIMIT_PCT else "missed"],
            ["quarter cells and SRAMs over full-load cells and SRAMs", f"{quarter:.2f}%", f"{QUARTER_LIMIT_PCT:.0f}%",
             "met" if quarter <= QUARTER_LIMIT_PCT else "missed"],
        ]))
    else:
        out.append(paragraph(
            "The power ratio script (``make power-ratios``) has not been run on these layouts"
            + ("" if power_state == "absent" else f": its output under ``{args.flat}/power`` was {power_state}")
            + ", so idle, quarter and full-load power and both ratios are not given."))
        missing_notes.append(f"The power ratio script was not run on these layouts (its output was {power_state}), so idle, "
                             f"quarter and full-load power and both ratios are not given.")

    # ------------------------------------------------------------------------
    # IR drop
    # ------------------------------------------------------------------------

    out.append(heading("4. Static IR Drop", "="))
    drops = {name: {rail: ir_rail(level, rail) for rail in RAILS} for name, level in levels.items()}
    out.append(paragraph(
        "Sign-off's ir check solves each level's grid with ideal supplies at its pins and the power of the "
        "drain window. The following table gives the worst node of each rail, read from "
        "``ir/RAIL.voltage.csv``, which gives the same worst drop as the check's item."))
    rows = []
    for name in levels:
        for rail in RAILS:
            drop = drops[name][rail]
            instance, layer, x, y, _ = drop["worst"]
            rows.append([name, rail, f"{drop['mv']:.2f}", f"{drop['pct']:.3f}", f"{drop['limit']:.2f}",
                         "pass" if drop["pct"] <= drop["limit"] else "miss", literal(instance), layer, f"({x:.1f}, {y:.1f})",
                         f"``{source[name]}/ir/{rail}.voltage.csv``"])
    out.append(table(["Level", "Rail", "Drop (mV)", "Drop (%)", "Limit (%)", "Result", "Worst node", "Layer",
                      "At (um)", "Source"], rows))
    out.append(paragraph(
        f"The static drop scales with the current, so at {IR_FACTOR} times the drain power each drop grows by the "
        f"same factor. The two levels' drops add. The following table gives the sum of each rail's worst "
        f"drops at {IR_FACTOR} times the drain power against {IR_LIMIT_PCT:.0f}%. The two worst nodes lie at different "
        f"places, so the sum is an upper bound."))
    rows = []
    for rail in RAILS:
        total = IR_FACTOR * (drops["hmb_top"][rail]["pct"] + drops["hmb_part"][rail]["pct"])
        rows.append([rail, f"{IR_FACTOR * drops['hmb_top'][rail]['pct']:.3f}", f"{IR_FACTOR * drops['hmb_part'][rail]['pct']:.3f}",
                     f"{total:.3f}", f"{IR_LIMIT_PCT:.1f}", "pass" if total <= IR_LIMIT_PCT else "miss"])
    out.append(table(["Rail", "hmb_top (%)", "hmb_part (%)", "Sum (%)", "Limit (%)", "Result"], rows))

    # Pictures
    images = Path(args.images)
    pictures = []
    need(len(palette()) <= 128, "the pictures' palette holds over 128 colours")
    part_die = [0.0, 0.0, part.figure("die_width_um"), part.figure("die_height_um")]
    top_die_def, placements = def_components(top.path("layout/final.def"), {"hmb_part"})
    need(len(placements) == 4, f"{top.shown}/layout/final.def places {len(placements)} hmb_part instances, 4 expected")
    width, height = part_die[2], part_die[3]
    boxes = {}
    for instance, _, x, y, orient in placements:
        need(orient in ("N", "S", "FN", "FS"), f"{instance} is placed {orient}, which turns the partition")
        boxes[instance] = (x, y, x + width, y + height)
    sram_die, srams = def_components(part.path("layout/final.def"), {name for name, (kind, _, _) in masters["hmb_part"].items() if kind == "BLOCK"})
    need(len(srams) == 4, f"{part.shown}/layout/final.def places {len(srams)} SRAMs, 4 expected")
    out.append(paragraph(
        "The top's solve takes each partition as one current source at its centre, an abstract of its "
        "supply pins, so the top's drop at and around the partitions is an estimate. The partition's own solve "
        "holds its supply pins at the ideal voltage."))
    out.append(paragraph(
        "The pictures show the worst drop per pixel over the drain window, VDD on the left and VSS on the "
        "right, on one scale per level from zero to the level's worst drop. Grey areas hold no cell "
        "(the SRAMs in the partition, and the partitions in the top, where each partition is one node at its "
        "centre). The magenta cross marks the worst node."))
    for name, level, die, outlines in (("hmb_part", part, part_die, []),
                                       ("hmb_top", top, top_die_def, list(boxes.values()))):
        path = images / f"ir_{name}.png"
        comment = (f"Generated by {GENERATOR} from {level.shown}/ir (run {run_of[name]}); "
                   f"rerun the generator rather than editing this picture")
        pixels = drop_picture(name, drops[name], die, outlines)
        pictures.append((path, pixels, comment))
        size = (pixels.shape[1], pixels.shape[0])
        relative = os.path.relpath(path, Path(args.out).parent)
        out.append(f".. figure:: {relative}\n   :width: 100%\n   :alt: static drop of {name} over the drain window, "
                   f"VDD and VSS\n\n   " + paragraph(
                       f"Static drop of {name} over the drain window of run {run_of[name]} "
                       f"({size[0]} x {size[1]} px, from ``{source[name]}/ir/VDD.voltage.csv`` and "
                       f"``{source[name]}/ir/VSS.voltage.csv``).").replace("\n", "\n   "))

    # ------------------------------------------------------------------------
    # Area
    # ------------------------------------------------------------------------

    out.append(heading("5. Area", "="))
    out.append(heading("5.1 Outline and Utilization", "-"))
    rows = []
    utilization = {}
    for name, level in levels.items():
        core = level.figure("core_area_um2")
        cells = level.figure("cell_area_um2")
        macros = level.figure("macro_area_um2")
        block_area = sum(count * area for kind, count, area in masters[name].values() if kind == "BLOCK")
        need(abs(block_area - macros) < 1.0, f"{level.shown}: block area {block_area:.0f} um2 in export.log, "
                                             f"{macros:.0f} um2 in report.json")
        utilization[name] = 100.0 * cells / (core - macros)
        rows.append([name, f"{level.figure('die_width_um'):,.2f} x {level.figure('die_height_um'):,.2f}",
                     thousands(level.figure("die_area_um2")), thousands(core), thousands(cells), thousands(macros),
                     f"{utilization[name]:.1f}", f"{level.figure('utilisation_pct'):.1f}",
                     f"``{source[name]}/report.json`` placement"])
    out.append(paragraph(
        "The following table gives each level's outline and areas from sign-off's placement check. The "
        "specification's utilization (section 8) is the standard-cell area over the core less the macros "
        "(the SRAMs in the partition, the partitions in the top), and sign-off's own figure counts the "
        "macros as used area. The cell area holds every placed cell but fillers, antenna diodes included."))
    out.append(table(["Level", "Die (um)", "Die (um2)", "Core (um2)", "Cells (um2)", "Macros (um2)",
                      "Utilization (%)", "Sign-off (%)", "Source"], rows))
    out.append(paragraph(
        f"The specification sets the partition's {UTILIZATION_TARGET_PCT:.0f}% on the placed netlist (section 8), and the "
        f"floorplan check holds placement to it. On the routed layout the clock tree, the repair and hold "
        f"buffers and the antenna diodes raise it to {utilization['hmb_part']:.1f}%."))

    out.append(heading("5.2 Channel and Spine", "-"))
    west = sorted(boxes.values(), key=lambda box: box[0])
    columns = [sorted(west[:2], key=lambda box: box[1]), sorted(west[2:], key=lambda box: box[1])]
    channel = min(box[0] for box in columns[1]) - max(box[2] for box in columns[0])
    rows_by_height = sorted(boxes.values(), key=lambda box: box[1])
    spine = min(box[1] for box in rows_by_height[2:]) - max(box[3] for box in rows_by_height[:2])
    margin_x = min(box[0] for box in boxes.values()) - top_die_def[0]
    margin_y = min(box[1] for box in boxes.values()) - top_die_def[1]
    settings = {name: config_value(repo, name) for name in ("CHANNEL_UM", "SPINE_UM", "PART_MARGIN_UM")}
    out.append(paragraph(
        "The following table gives the gaps between the four partitions as placed in ``top/layout/final.def``, "
        "beside the floorplan's settings in ``flow/hmb_top/config.mk``."))
    out.append(table(["Gap", "Layout (um)", "Setting (um)", "Limit (um)", "Result"], [
        ["channel between the two columns", f"{channel:.2f}", f"{settings['CHANNEL_UM']:.2f}", f"{CHANNEL_LIMIT_UM:.0f}",
         "pass" if channel <= CHANNEL_LIMIT_UM + 1e-6 else "miss"],
        ["spine between the two rows", f"{spine:.2f}", f"{settings['SPINE_UM']:.2f}", "", ""],
        ["margin, west and east", f"{margin_x:.2f}", f"{settings['PART_MARGIN_UM']:.2f}", "", ""],
        ["margin, south and north", f"{margin_y:.2f}", f"{settings['PART_MARGIN_UM']:.2f}", "", ""],
    ]))
    for label, measured, setting in (("channel", channel, settings["CHANNEL_UM"]), ("spine", spine, settings["SPINE_UM"])):
        if abs(measured - setting) > 0.01:
            unchecked.append(f"The layout's {label} ({measured:.2f} um) differs from the floorplan setting ({setting:.2f} um).")

    out.append(heading("5.3 Cell Counts", "-"))
    rows = []
    totals = {"estimate": 0, "logic": 0, "placed": 0, "registers": 0, "srams": 0}
    for name, level in levels.items():
        count_check = level.item("size", "cells")
        found = re.match(r"(\d+) cells \(at most (\d+)\)", count_check["text"])
        need(found, f"{level.shown}: size item cells not parsed: {count_check['text']}")
        logic = int(found.group(1))
        need(logic == int(level.figure("logic_cells")), f"{level.shown}: size item and logic_cells figure differ")
        placed = sum(count for kind, count, _ in masters[name].values() if kind != "CORE_SPACER" and kind != "BLOCK")
        need(placed == int(level.figure("placed_cells")),
             f"{level.shown}: export.log lists {placed} placed cells, report.json {level.figure('placed_cells'):.0f}")
        srams = sum(count for master, (kind, count, _) in masters[name].items() if kind == "BLOCK" and master.startswith("RM_"))
        registers = int(level.figure("registers"))
        copies = 4 if name == "hmb_part" else 1
        for key, value in (("estimate", CELL_ESTIMATES[name]), ("logic", logic), ("placed", placed),
                           ("registers", registers), ("srams", srams)):
            totals[key] += copies * value
        rows.append([name, thousands(CELL_ESTIMATES[name]), thousands(logic), f"{logic / CELL_ESTIMATES[name]:.2f}", thousands(placed),
                     thousands(registers), str(srams), f"``{source[name]}/report.json`` size, ``{source[name]}/layout/export.log``"])
    need(totals["logic"] == int(top.figure("all_levels_cells")),
         f"top, plus four partitions, gives {totals['logic']} cells, the top's all_levels_cells gives {top.figure('all_levels_cells'):.0f}")
    rows.append(["chip (top and 4 partitions)", thousands(totals["estimate"]), thousands(totals["logic"]),
                 f"{totals['logic'] / totals['estimate']:.2f}", thousands(totals["placed"]), thousands(totals["registers"]),
                 f"{totals['srams']} ({SRAM_ESTIMATE} estimated)", "sum, ``top/report.json`` all_levels_cells"])
    out.append(paragraph(
        "The following table gives the cell counts beside the requirements' estimates. The size check "
        "counts the synthesized netlist without buffers and ties. The placed count is every instance of the "
        "routed layout but fillers and macros, so it holds the clock tree, the repair, hold and antenna cells."))
    out.append(table(["Level", "Estimate", "Size check", "Ratio", "Placed", "Registers", "SRAMs", "Source"], rows))
    out.append(paragraph(
        "Both levels exceed their estimates for the reasons that the specification gives in section 8. In "
        "the partition, the exact line test of the ground fit at one cell per cycle needs about 2,000 "
        "multiplier partial products, the fit's per-sector state is 2,784 flops, and each bank keeps a copy "
        "of its batch in flight. In the top, the packer's four 32-entry result buffers (3,712 flops) and the "
        "ring table with its derived centres and shifts (2,048 flops) dominate. The merge window is therefore "
        "built at its smallest accepted depth of 8 entries, which comes nearest the partition's estimate."))

    # ------------------------------------------------------------------------
    # Not found
    # ------------------------------------------------------------------------

    out.append(heading("6. Not Run or Not Measured", "="))
    items = missing_notes + unchecked
    out.append(bullets(items) if items else "Every figure that this record names was found.")

    title = f"Run {args.record}: Hand-off Analyses of Run {args.run}"
    banner = "=" * 76
    head = [
        f".. {banner}",
        f".. {Path(args.out).name}: generated by {GENERATOR}",
        f".. {banner}",
        "",
        f".. Generated by {GENERATOR} from {part.shown} and {top.shown}"
        + (f" and {args.flat}" if args.flat else "") + ". Rerun the generator rather than editing.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        paragraph(
            f"Run {args.run} built hmb_part and hmb_top to GDS, and the ``signoff`` command checked each "
            f"level. Over the drain window of the workload the chip, the top with its four partitions, draws "
            f"{drain_power:.1f} mW at the typical corner. The partition's sign-off ends SIGNOFF "
            f"{part.report['verdict']} and the top's SIGNOFF {top.report['verdict']}. The figures below "
            f"are read from both sign-off folders and from the project's flat checks."),
        "",
    ]
    return "\n".join(head) + "\n" + "\n\n".join(out) + "\n", pictures


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off analyses record from two sign-off folders.")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--flat", help="folder of make flat-timing, insertion-delay and power-ratios (timing/, clock/, power/)")
    parser.add_argument("--run", required=True, help="the layout run that the folders sign off")
    parser.add_argument("--part-run", help="the partition's layout run, where it is not --run")
    parser.add_argument("--record", required=True, help="name of this record's run")
    parser.add_argument("--out", required=True, help="record to write")
    parser.add_argument("--images", required=True, help="folder of the IR drop pictures")
    parser.add_argument("--repo", default=str(Path(__file__).resolve().parent.parent), help="repository whose history names the commit")
    args = parser.parse_args()
    try:
        text, pictures = build(args)
    except Missing as missing:
        print(f"analyses: FAIL: {missing}")
        return 1

    # Nothing is written unless every figure was found
    Path(args.images).mkdir(parents=True, exist_ok=True)
    for path, pixels, comment in pictures:
        write_png(path, pixels, comment)
        print(f"analyses: wrote {path}")
    Path(args.out).write_text(text)
    print(f"analyses: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
