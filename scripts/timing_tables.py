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
    rows = [(f"{slack:+.3f}", f"``{end}``", f"``{start}``") for slack, end, start in rows[:count]]
    widths = [max(len(row[column]) for row in rows + [("Slack (ns)", "Endpoint", "Startpoint")]) for column in range(3)]
    rule = "  ".join(["=" * 2] + ["=" * width for width in widths])
    lines = [f"{title}:", "", rule, "  ".join(["#".ljust(2)] + [name.ljust(width) for name, width in
             zip(("Slack (ns)", "Endpoint", "Startpoint"), widths)]).rstrip(), rule]
    for number, row in enumerate(rows, 1):
        lines.append("  ".join([str(number).ljust(2)] + [value.ljust(width) for value, width in zip(row, widths)]).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("run")
parser.add_argument("--worst", type=int)
parser.add_argument("--ram-reads")
parser.add_argument("--ram-holds", action="store_true", help="worst hold slack at each SRAM's input pins, every corner")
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

if args.ram_holds:
    for mode in args.modes:
        for corner in (SLOW, "typ_1p20V_25C", FAST):
            holds = [row for row in slacks(args.run, mode, corner, "min", "hold") if re.search(r"u_macro/[AB]_[A-Z_]+(\[\d+\])?$", row[1])]
            if not holds:
                raise SystemExit(f"timing_tables: no hold check at an SRAM input in {mode} {corner}")
            worst = {}
            for slack, end, start in holds:
                macro, pin = end.rsplit("/", 1)
                worst.setdefault(macro, []).append((slack, pin))
            print(f"SRAM input hold, {mode}, {corner}: {len(holds)} pins, worst {min(holds)[0]:+.3f} ns at ``{min(holds)[1]}``")
            for macro, values in sorted(worst.items()):
                slack, pin = min(values)
                print(f"  {macro}  {len(values)} pins  worst {slack:+.3f} ns at {pin}")
