import pathlib
import re
import sys

reports, logs, placed = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])


def figure(path, pattern):
    match = re.search(pattern, path.read_text())
    if match is None:
        sys.exit(f"{path}: no figure for {pattern}")
    return match.group(1)


number = r"(-?\d+(?:\.\d+)?)"
figures = {
    "cells": figure(placed, r"COMPONENTS (\d+) ;"),
    "overflow": figure(logs / "3_3_place_gp.log", r"Final overflow: " + number),
    "setup WNS (ns)": figure(reports / "place_wns.rpt", number),
    "setup TNS (ns)": figure(reports / "place_tns.rpt", number),
    "hold WNS (ns)": figure(reports / "place_hold.rpt", number),
}
for name, value in figures.items():
    print(f"{name:<18} {value}")
print("RAM read paths (instance, port, slack in ns):")
lines = (reports / "place_ram_reads.rpt").read_text().splitlines()
if not lines:
    sys.exit("place_ram_reads.rpt: no RAM read path")
for line in lines:
    print(f"  {line}")
