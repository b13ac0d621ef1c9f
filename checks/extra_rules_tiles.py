#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
FINISHED = re.compile(r"maximum ruleSet completed", re.M)
KIT_MACROS = re.compile(r"RM_IHPSG13_")


def tiles(die, columns, rows, margin):
    width, height = die.width() / columns, die.height() / rows
    for column in range(columns):
        for row in range(rows):
            inner = db.DBox(die.left + column * width, die.bottom + row * height,
                            die.left + (column + 1) * width, die.bottom + (row + 1) * height)
            yield f"tile_{column}_{row}", inner, inner.enlarged(margin, margin) & die


def write_tile(layout, top, window, path):
    clipped = layout.clip(top.cell_index(), window)
    tile = db.Layout()
    tile.dbu = layout.dbu
    tile.create_cell(top.name).copy_tree(layout.cell(clipped))
    tile.write(path)
    if clipped != top.cell_index():
        layout.prune_cell(clipped, -1)


def run_deck(deck, gds, top, folder, name, minutes):
    report, log = os.path.join(folder, f"{name}.lyrdb"), os.path.join(folder, f"{name}.log")
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}", "-rd", f"topcell={top}", "-rd", f"top_cell={top}",
               "-rd", "run_mode=flat", "-rd", "threads=1", "-rd", "no_recommended=false", "-rd", f"log={log}.deck"]
    with open(log, "w") as stream:
        try:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=60 * minutes)
        except subprocess.TimeoutExpired:
            return None, f"not finished after {minutes} minutes"
    text = open(log, errors="replace").read()
    if done.returncode or not FINISHED.search(text):
        return None, f"the deck stopped early (exit {done.returncode}); see {log}"
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return None, f"no readable report: {error}"
    if root.findtext("top-cell") != top or root.find("items") is None:
        return None, f"{report} is no report on {top}"
    markers = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)]
        if not points:
            return None, f"a {rule} marker without coordinates in {report}"
        xs, ys = zip(*points)
        markers.append((rule, db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return markers, ""


def main():
    parser = argparse.ArgumentParser(description="the kit's full DRC deck, extra rules included, on overlapping tiles")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", ""), DECK))
    parser.add_argument("--columns", type=int, default=6)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--margin", type=float, default=50.0, help="um of layout around each tile")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=int, default=60, help="time-out of one tile")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.deck):
        print(f"FAIL no deck at {args.deck}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {args.gds}: {error}")
        return 1
    top = layout.cell(args.top)
    if top is None or top.bbox().empty():
        print(f"FAIL {args.gds} has no cell {args.top} with shapes")
        return 1

    # KIT MACROS
    # The kit's RAM layouts are taken as right, as in the sign-off, so markers that lie wholly inside one are not counted
    macros = [instance.dbbox() for instance in top.each_inst() if KIT_MACROS.match(instance.cell.name)]

    # TILES
    # Each tile carries a margin of layout beyond its own area. A marker counts in the tile that holds its centre, so
    # the markers that the cut makes at a window's edge, a margin away, are never counted.
    die = top.dbbox()
    plan = list(tiles(die, args.columns, args.rows, args.margin))
    for name, _, window in plan:
        write_tile(layout, top, window, os.path.join(args.out, f"{name}.gds"))
    del layout

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda tile: run_deck(args.deck, os.path.join(args.out, f"{tile[0]}.gds"), args.top, args.out,
                                                      tile[0], args.minutes), plan))

    failed, counted, inside_macros = [], {}, 0
    for (name, inner, _), (markers, problem) in zip(plan, results):
        if markers is None:
            failed.append(f"{name}: {problem}")
            continue
        for rule, box in markers:
            centre = box.center()
            east = centre.x <= inner.right if inner.right >= die.right else centre.x < inner.right
            north = centre.y <= inner.top if inner.top >= die.top else centre.y < inner.top
            if not (inner.left <= centre.x and east and inner.bottom <= centre.y and north):
                continue
            if any(macro.contains(box.p1) and macro.contains(box.p2) for macro in macros):
                inside_macros += 1
                continue
            counted.setdefault(rule, []).append(box)

    print(f"{args.top}: {len(plan)} tiles of {die.width() / args.columns:.0f} x {die.height() / args.rows:.0f} um with "
          f"{args.margin:g} um margins, {len(macros)} kit macros, {inside_macros} markers inside them not counted")
    for rule, boxes in sorted(counted.items()):
        places = ", ".join(f"({box.center().x:.2f}, {box.center().y:.2f})" for box in boxes[:4])
        print(f"rule {rule}: {len(boxes)} markers at {places}" + (" and more" if len(boxes) > 4 else ""))
    for line in failed:
        print(f"FAIL {line}")
    if failed or counted:
        print(f"extra rules in tiles: FAIL ({sum(map(len, counted.values()))} markers, {len(failed)} tiles not judged)")
        return 1
    print("extra rules in tiles: PASS (no marker)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
