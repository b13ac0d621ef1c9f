#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import pathlib
import re
import subprocess
import sys

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
KIT_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
RAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SHAPES = pathlib.Path(__file__).with_name("grid_shapes.tcl")
BUCKET_UM = 20


class Fault(Exception):
    pass


def current_limits(lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or mA per cut."""
    limits = {}
    layer = None
    for number, line in enumerate(pathlib.Path(lef).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif words and words[0] == "DCCURRENTDENSITY" and layer:
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", " ".join(words))
            if not match:
                raise Fault(f"{lef}:{number}: unread current limit '{line.strip()}'")
            limits[layer] = float(match[1])
    if not limits:
        raise Fault(f"{lef} gives no DCCURRENTDENSITY")
    return limits


class Index:
    """Boxes of one net and layer, found by point."""

    def __init__(self, step):
        self.step = step
        self.buckets = collections.defaultdict(list)
        self.boxes = []

    def add(self, box, payload=None):
        number = len(self.boxes)
        self.boxes.append((box, payload))
        left, bottom, right, top = box
        for i in range(left // self.step, right // self.step + 1):
            for j in range(bottom // self.step, top // self.step + 1):
                self.buckets[i, j].append(number)

    def at(self, point):
        x, y = point
        for number in self.buckets.get((x // self.step, y // self.step), ()):
            box = self.boxes[number][0]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield number

    def near(self, area):
        """(distance, number) of the boxes that reach into area, a box itself."""
        left, bottom, right, top = area
        found = {}
        for i in range(left // self.step, right // self.step + 1):
            for j in range(bottom // self.step, top // self.step + 1):
                for number in self.buckets.get((i, j), ()):
                    box = self.boxes[number][0]
                    if box[0] <= right and left <= box[2] and box[1] <= top and bottom <= box[3]:
                        found[number] = 0
        return found


def width(box, horizontal, vertical):
    left, bottom, right, top = box
    if horizontal:
        return top - bottom
    if vertical:
        return right - left
    return min(right - left, top - bottom)


def read_shapes(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "done" or not lines[0].startswith("units\t"):
        raise Fault(f"{path} is incomplete")
    units = int(lines[0].split("\t")[1])
    step = BUCKET_UM * units
    wires = collections.defaultdict(lambda: Index(step))
    pins = collections.defaultdict(lambda: Index(step))
    vias = collections.defaultdict(lambda: Index(step))
    cut_layers = {}
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] in ("wire", "pin") and len(fields) == 7:
            (wires if fields[0] == "wire" else pins)[fields[1], fields[2]].add(tuple(map(int, fields[3:7])))
        elif fields[0] == "via" and len(fields) == 10:
            _, net, cut, bottom, top, cuts = fields[:6]
            vias[net, bottom, top].add(tuple(map(int, fields[6:10])), (cut, int(cuts)))
            cut_layers[bottom, top] = cut
        else:
            raise Fault(f"{path}: unread line '{line}'")
    return units, wires, pins, vias, cut_layers


def main():
    parser = argparse.ArgumentParser(description="grid current density against the kit's DC electromigration limits")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--ir", required=True, help="folder of the sign-off run's NET.current.csv files")
    parser.add_argument("--lef", default=str(KIT_LEF), help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--out", default="build/checks/grid_current")
    parser.add_argument("--reach", type=float, default=5.0, help="um from a via row's nodes to its via")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        return judge(args)
    except Fault as fault:
        print(f"FAIL {fault}")
        print("grid current: cannot judge")
        return 1


def judge(args):
    limits = current_limits(args.lef)
    files = sorted(pathlib.Path(args.ir).glob("*.current.csv"))
    if not files:
        raise Fault(f"no *.current.csv in {args.ir}")

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    shapes = folder / "shapes.tsv"
    shapes.unlink(missing_ok=True)
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM / f"lef/{ram}.lef" for ram in RAMS]
    environment = dict(os.environ, GRID_LEFS=" ".join(map(str, lefs)), GRID_DEF=args.layout, GRID_OUT=str(shapes))
    try:
        with open(folder / "shapes.log", "w") as log:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(SHAPES)], env=environment,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Fault(f"reading the grid timed out after {args.timeout} s") from None
    if run.returncode != 0 or not shapes.is_file():
        raise Fault(f"reading the grid failed; see {folder / 'shapes.log'}")
    units, wires, pins, vias, cut_layers = read_shapes(shapes)

    faults = []
    print(f"{'net':6} {'layer':10} {'items':>8} {'worst':>9} {'limit':>7}  unit      where (um)")
    for path in files:
        net = path.name[:-len(".current.csv")]
        worst = {}
        through = collections.Counter()
        items = collections.Counter()
        unmatched = []
        rows = 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or header[-1].strip() != "Current":
                raise Fault(f"{path}: unexpected header {header}")
            for row in reader:
                rows += 1
                try:
                    first, second = row[0], row[3]
                    p0 = (round(float(row[1]) * units), round(float(row[2]) * units))
                    p1 = (round(float(row[4]) * units), round(float(row[5]) * units))
                    milliamps = abs(float(row[6])) * 1e3
                except (IndexError, ValueError):
                    raise Fault(f"{path}:{rows + 1}: unread row {row}") from None

                # Wire segment: the widest grid shape under both ends. The solver also joins nodes on the cells' supply pins
                # to the rails, so a segment that leaves its shape takes the widest grid shape that it reaches. Only where
                # no grid shape is near does a cell's pin give the width.
                if first == second:
                    if first not in limits:
                        raise Fault(f"the technology LEF gives no current limit for {first}")
                    horizontal = p0[1] == p1[1] and p0[0] != p1[0]
                    vertical = p0[0] == p1[0] and p0[1] != p1[1]
                    span = (min(p0[0], p1[0]), min(p0[1], p1[1]), max(p0[0], p1[0]), max(p0[1], p1[1]))
                    widest = None
                    for index in (wires.get((net, first)), pins.get((net, first))):
                        if index is None:
                            continue
                        under = (set(index.at(p0)) & set(index.at(p1))) or index.near(span)
                        if under:
                            widest = max(width(index.boxes[number][0], horizontal, vertical) for number in under)
                            break
                    if widest is None:
                        unmatched.append(row)
                        continue
                    items[first] += 1
                    density = milliamps / (widest / units)
                    if density / limits[first] > worst.get(first, (0,))[0]:
                        worst[first] = (density / limits[first], density, p0)
                    continue

                # Via: the current of every row through one via adds up. The solver may put a via's nodes a little outside
                # it, so the nearest via within reach of either node is taken.
                key = (net, first, second) if (first, second) in cut_layers else (net, second, first)
                index = vias.get(key)
                found = None
                if index:
                    reach = round(args.reach * units)
                    area = (min(p0[0], p1[0]) - reach, min(p0[1], p1[1]) - reach, max(p0[0], p1[0]) + reach, max(p0[1], p1[1]) + reach)
                    middle = ((p0[0] + p1[0]) / 2, (p0[1] + p1[1]) / 2)

                    def distance(number):
                        box = index.boxes[number][0]
                        return max(box[0] - middle[0], middle[0] - box[2], 0) + max(box[1] - middle[1], middle[1] - box[3], 0)

                    found = min(index.near(area), key=distance, default=None)
                if found is None:
                    unmatched.append(row)
                    continue
                through[key, found] += milliamps
                items[cut_layers[key[1:]]] += 1

        for (key, number), milliamps in through.items():
            box, (cut, cuts) = vias[key].boxes[number]
            if cut not in limits:
                raise Fault(f"the technology LEF gives no current limit for {cut}")
            ratio = milliamps / (cuts * limits[cut])
            if ratio > worst.get(cut, (0,))[0]:
                worst[cut] = (ratio, milliamps / cuts, ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2))

        for layer, (ratio, value, point) in sorted(worst.items(), key=lambda entry: -entry[1][0]):
            unit = "mA/cut" if layer in cut_layers.values() else "mA/um"
            where = f"({point[0] / units:.2f}, {point[1] / units:.2f})"
            print(f"{net:6} {layer:10} {items[layer]:8} {value:9.4f} {limits[layer]:7.3g}  {unit:8}  {where}")
            if ratio > 1:
                faults.append(f"{net} {layer}: {value:.4f} {unit} at {where} is over {limits[layer]:g}")
        print(f"{net:6} {'rows':10} {rows:8}")
        if unmatched:
            faults.append(f"{net}: {len(unmatched)} of {rows} rows lie on no shape of the layout, such as {unmatched[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print("grid current: " + (f"{len(faults)} faults" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
