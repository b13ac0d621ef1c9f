import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_(\w+?)_(\d+)_(\d+)(_tie)?)\s+(\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

def_path = sys.argv[1]
units = 1000
spares = []
with open(def_path) as stream:
    for line in stream:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found[1])
        match = COMPONENT.match(line)
        if match and not match[5]:
            spares.append((match[1], match[2], match[6], int(match[7]) / units, int(match[8]) / units))

if not spares:
    sys.exit(f"{def_path} holds no spare cells")

counts = collections.Counter((area, master) for _, area, master, _, _ in spares)
areas = sorted({area for _, area, _, _, _ in spares})
masters = sorted({master for _, _, master, _, _ in spares})
print(f"{'cell':<18}" + "".join(f"{area:>11}" for area in areas) + f"{'total':>8}")
for master in masters:
    row = [counts[(area, master)] for area in areas]
    print(f"{master:<18}" + "".join(f"{count:>11}" for count in row) + f"{sum(row):>8}")
totals = [sum(counts[(area, master)] for master in masters) for area in areas]
print(f"{'total':<18}" + "".join(f"{count:>11}" for count in totals) + f"{sum(totals):>8}")
print()
print(f"{'instance':<24}{'cell':<18}{'x (um)':>10}{'y (um)':>10}")
for name, _, master, x, y in sorted(spares):
    print(f"{name:<24}{master:<18}{x:>10.2f}{y:>10.2f}")
