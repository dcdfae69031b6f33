#!/usr/bin/env python3
"""Antenna check on a GDS with a diode or driver counted only from the metal
layer that joins it.

The kit's KLayout antenna deck decides per net whether a diode is present
with every layer joined, so it passes a gate whose diode only a higher metal
reaches. This script derives a stricter deck from the kit's own at run time
(nothing of the kit is kept in the repository), with three edits:

  - the net-wide diode flag is always 0, so every gate is held to Ant.b
    (cumulative metal area over gate area, 200) and Ant.d (vias, 20);
  - the area of the diodes joined so far is measured at each layer;
  - a layer's ratio counts as 0 when a diode of more than 0.16 um2 is joined
    up to that layer.

It runs the deck with KLayout in batch mode, reads the report database and
prints one line per marker, with the instances that the marker's box
overlaps when an OpenROAD database is given. The verdict is the last line:
PASS only when the report holds every Ant.b and Ant.d category and no
marker. A deck edit that matches nothing, a KLayout error or time-out, or a
report that is missing or unreadable is a FAIL.

Usage: antenna_strict.py --gds FILE --top CELL --out DIR [--odb FILE]
                         [--threads N] [--timeout SECONDS]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# (pattern, replacement) as regular expressions; each must match at least once.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
REQUIRED = ["Ant.b_" + name for name in LAYERS] + ["Ant.d_" + name for name in VIAS]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def make_deck(out):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no kit antenna deck at {source}")
    text = open(source, encoding="utf-8").read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit deck has no match for {pattern!r}")
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit deck has {count} script_dir lines, not 1")
    deck = os.path.join(out, "strict.drc")
    with open(deck, "w", encoding="utf-8") as handle:
        handle.write(text)
    return deck


def parse_box(value):
    """Bounding box of a 'polygon: (x,y;x,y;...)' or 'box: (x,y;x,y)' value."""
    match = re.match(r"^\s*(polygon|box|edge-pair|edge):\s*\((.*)\)\s*$", value)
    if not match:
        return None
    points = []
    for pair in re.split(r"[;/]", match.group(2)):
        pair = pair.strip().strip("()")
        if not pair:
            continue
        parts = pair.split(",")
        if len(parts) != 2:
            continue
        points.append((float(parts[0]), float(parts[1])))
    if not points:
        return None
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {path} unreadable: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    markers = []
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no items section")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        box = None
        for value in values:
            box = parse_box(value)
            if box:
                break
        if box is None:
            fail(f"marker of {category} without a shape: {values}")
        markers.append((category, box, [v for v in values if not parse_box(v)]))
    return categories, markers


def locate(markers, odb, out, threads):
    """Instances whose box overlaps each marker, from an OpenROAD database."""
    boxes = os.path.join(out, "markers.txt")
    with open(boxes, "w") as handle:
        for index, (_, box, _) in enumerate(markers):
            handle.write(f"{index} {box[0]} {box[1]} {box[2]} {box[3]}\n")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_locate.tcl")
    result = subprocess.run(
        ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
        env=dict(os.environ, LOCATE_ODB=odb, LOCATE_BOXES=boxes),
        capture_output=True, text=True, timeout=1800)
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^locate: (\d+) (.*)$", line)
        if match:
            found[int(match.group(1))] = match.group(2)
    if result.returncode != 0 or "locate: done" not in result.stdout:
        fail(f"antenna_locate.tcl did not finish: {result.stdout[-400:]} {result.stderr[-400:]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=10800)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    klayout = shutil.which("klayout")
    if not klayout:
        fail("klayout is not on PATH")
    os.makedirs(args.out, exist_ok=True)
    deck = make_deck(args.out)
    report = os.path.join(args.out, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = [klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={args.threads}"]
    print("antenna_strict: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish within {args.timeout} s")
    with open(os.path.join(args.out, "klayout.log"), "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        fail(f"KLayout exit {result.returncode}: {(result.stdout + result.stderr)[-400:]}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report {report}")

    categories, markers = read_report(report)
    missing = [name for name in REQUIRED if name not in categories]
    if missing:
        fail(f"report lacks the categories {', '.join(missing)}")
    where = locate(markers, args.odb, args.out, args.threads) if markers and args.odb else {}
    for index, (category, box, values) in enumerate(markers):
        text = f"marker {category} at ({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f})"
        if values:
            text += " " + " ".join(values)
        if index in where:
            text += " on " + where[index]
        print(text)
    counts = {}
    for category, _, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    if markers:
        summary = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
        fail(f"{len(markers)} markers on {args.gds}: {summary}")
    print(f"PASS antenna_strict: no marker in {len(categories)} categories on {args.gds}")


if __name__ == "__main__":
    main()
