"""Tables of the worst paths and the SRAM read paths from a sign-off run's timing (timing/MODE/CORNER/sta.tsv).

    python3 scripts/timing_tables.py RUN --worst 5 > worst.rst           worst setup (slow) and hold (fast) per mode
    python3 scripts/timing_tables.py RUN --ram-reads reads.csv           every SRAM read path at the slow corner, func
"""
import argparse
import csv
import re
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"


def slacks(run, mode, corner, kind, check):
    table = Path(run) / "timing" / mode / corner / "sta.tsv"
    if not table.is_file():
        raise SystemExit(f"timing_tables: {table} is missing")
    rows = []
    with open(table) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == kind and fields[2] == check:
                rows.append((float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"timing_tables: no {kind} {check} slack in {table}")
    return sorted(rows)


def worst_table(title, rows, count):
    lines = [title, "", "=====  ========  " + "=" * 60 + "  " + "=" * 60,
             "#      Slack     Endpoint" + " " * 54 + "Startpoint", "=====  ========  " + "=" * 60 + "  " + "=" * 60]
    for number, (slack, end, start) in enumerate(rows[:count], 1):
        lines.append(f"{number:<5}  {slack:+8.3f}  {end:<60}  {start}")
    lines += ["=====  ========  " + "=" * 60 + "  " + "=" * 60, ""]
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("--worst", type=int)
parser.add_argument("--ram-reads")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

if args.worst:
    for mode in args.modes:
        print(worst_table(f"Setup, {mode}, slow corner", slacks(args.run, mode, SLOW, "max", "setup"), args.worst))
        print(worst_table(f"Hold, {mode}, fast corner", slacks(args.run, mode, FAST, "min", "hold"), args.worst))

if args.ram_reads:
    reads = [row for row in slacks(args.run, "func", SLOW, "max", "setup") if re.search(r"u_macro/[AB]_DOUT", row[2])]
    if not reads:
        raise SystemExit("timing_tables: no SRAM read path found")
    with open(args.ram_reads, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["sram", "pin", "capture_register", "slack_ns"])
        for slack, end, start in sorted(reads, key=lambda row: row[2]):
            macro, pin = start.rsplit("/", 1)
            writer.writerow([macro, pin, end.rsplit("/", 1)[0], f"{slack:.3f}"])
    by_macro = {}
    for slack, end, start in reads:
        by_macro.setdefault(start.rsplit("/", 1)[0], []).append(slack)
    print("SRAM read paths, func, slow corner")
    for macro, values in sorted(by_macro.items()):
        print(f"{macro}  {len(values)} paths  {min(values):+.3f} to {max(values):+.3f} ns")
