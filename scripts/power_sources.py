"""Writes the [power] sources of a sign-off configuration from a final DEF.

The chip's TopMetal2 straps are assumed horizontal, PITCH um apart from FIRST um above the die's lower edge, and each
feeds every upright TopMetal1 strap of its own net where they cross. The lines printed replace the sources.VDD and
sources.VSS lines of the configuration.

    python3 scripts/power_sources.py DEF [--first 75] [--pitch 150]
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--first", type=float, default=75.0)
parser.add_argument("--pitch", type=float, default=150.0)
args = parser.parse_args()

units = None
die_top = None
net = None
straps = {}
in_special = False
with open(args.def_file) as layout:
    for line in layout:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die_top = max(numbers[1::2])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            named = re.match(r"\s*- (\S+)", line)
            if named:
                net = named.group(1)
            strap = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if strap and strap.group(1) == strap.group(3):
                straps.setdefault(net, set()).add(int(strap.group(1)))

if units is None or die_top is None:
    raise SystemExit("power_sources: no UNITS or DIEAREA in the DEF")
for name in ("VDD", "VSS"):
    if not straps.get(name):
        raise SystemExit(f"power_sources: no upright TopMetal1 strap of {name} in the DEF")

rows = []
y = args.first
while y * units <= die_top:
    rows.append(y)
    y += args.pitch
for name in ("VDD", "VSS"):
    points = [f'["TopMetal1", {x / units:g}, {float(row)}]' for row in rows for x in sorted(straps[name])]
    print(f"sources.{name} = [{', '.join(points)}]")
