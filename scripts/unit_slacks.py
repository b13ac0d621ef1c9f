#!/usr/bin/env python3
import argparse
import csv
import math
import os
import pathlib
import re
import subprocess
import sys
import time

PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram"
RAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SESSION = pathlib.Path(__file__).with_name("endpoint_slacks.tcl")

# The RAMs' fast view is characterized at -55 C, the cells' at -40 C
RAM_CORNERS = {
    "slow_1p08V_125C": "slow_1p08V_125C",
    "fast_1p32V_m40C": "fast_1p32V_m55C",
    "typ_1p20V_25C": "typ_1p20V_25C",
}

CHECKS = {
    "max": {"setup", "recovery", "output setup"},
    "min": {"hold", "removal", "output hold"},
}

# Row kinds of the sign-off timing table that carry no endpoint slack
OTHER_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "loaded", "macro_pin", "nearest", "port", "reference",
               "register", "sdc", "sink", "width", "worst"}

MARGINS = (0.2, 0.4)

EXAMPLES = """examples:
  python3 scripts/unit_slacks.py --run build/signoff/incheon_qtr --mode func --corner slow_1p08V_125C
  python3 scripts/unit_slacks.py --run RUN --shift 0.818 --bound-shift 0.9     8.51 ns run read as 7.692 ns
  python3 scripts/unit_slacks.py --tsv endpoints.tsv --csv units.csv
  python3 scripts/unit_slacks.py --layout build/ihp_four_lane/place/incheon_qtr.def --sdc constraints/ihp_four_lane_130/func.sdc \\
      --out /var/cache/units

The layout session alone writes the endpoint table that --tsv reads:
  ENDPOINT_LAYOUT=incheon_qtr.def ENDPOINT_SDC=func.sdc ENDPOINT_OUT=endpoints.tsv \\
  ENDPOINT_LEFS="tech.lef stdcell.lef ram.lef ..." ENDPOINT_LIBS="stdcell.lib ram.lib ..." \\
  ENDPOINT_RC=$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \\
  openroad -no_init -no_splash -threads 4 -exit scripts/endpoint_slacks.tcl
ENDPOINT_SPEF replaces the placement estimate, ENDPOINT_CLOCKS (auto, ideal or propagated) overrides the
tree detection and ENDPOINT_DELAYS="max min" adds the hold side.
"""

# DOMAINS
# Only the APB half of the bridge and the APB reset synchronizer run on apb_pclk, as do the APB ports and the
# eighth scan chain's ports. Everything else is on core_clk or one of its gated branches.
APB_REGISTERS = re.compile(r"u_apb_reset\.|u_apb_bridge\.(request|pready|pslverr|prdata|held_write|held_addr|held_wdata"
                           r"|u_acknowledge_sync|u_core_reset_sync)\b")
APB_PORTS = re.compile(r"apb_|scan_(in|out)\[7\]$")
RESET_PORTS = {"core_rst_n", "apb_presetn"}
RAM_OUTPUT = re.compile(r"\.u_(code|history)_ram\.u_macro/")
RESET_SYNCHRONIZERS = re.compile(r"u_(core|apb)_reset\.")

# LANE REGISTERS
# The mixer stage is the register rank that holds the signed products (qtr_lane, MIXER). The accumulators are the
# registers loaded from the twelve adders, which are the running sums and the dump registers.
LANE = re.compile(r"g_lane\[(\d+)\]\.u_lane\.(.*)")
MIXER = re.compile(r"(mix_enable|mix_last|mix_carry|prompt_cos|prompt_sin|early_cos|early_sin|late_cos|late_sin)([\[$/]|$)")
ACCUMULATORS = re.compile(r"(accumulator|dump_register)([\[$/]|$)")

# The queue flops on queue_clk and the drop flags beside them (qtr_normalizer, QUEUE CONTROL and OUTPUT QUEUE)
OUTPUT_QUEUE = re.compile(r"u_normalizer\.(slot|queue_count|ang_valid|drop_pulse|dropped_pending)([\[$/]|$)|u_queue_gate\.")

UNITS = [
    ("loop unit", re.compile(r"u_loop\.")),
    ("output queue", OUTPUT_QUEUE),
    ("normalizer", re.compile(r"u_normalizer\.")),
    ("front end", re.compile(r"u_frontend\.")),
    ("register file / APB bridge", re.compile(r"u_(regfile|apb_bridge)\.")),
    ("shared clock gate", re.compile(r"u_shared_gate\.")),
]

HEAD_ROWS = ["RAM reads", "ports", "crossings and resets"]


def is_port(name):
    return "/" not in name


def domain(name):
    if is_port(name):
        return "apb" if APB_PORTS.match(name) else "core"
    return "apb" if APB_REGISTERS.match(name) else "core"


def classify(check, end, start):
    if check in ("recovery", "removal"):
        return "crossings and resets"
    if check.startswith("output"):
        return "ports"
    if RAM_OUTPUT.search(start):
        return "RAM reads"
    if start in RESET_PORTS:
        return "crossings and resets"
    if is_port(start):
        return "ports"
    if domain(start) != domain(end):
        return "crossings and resets"
    if RESET_SYNCHRONIZERS.match(start) or RESET_SYNCHRONIZERS.match(end):
        return "crossings and resets"
    lane = LANE.match(end)
    if lane:
        index, register = lane.groups()
        if MIXER.match(register):
            return f"lane {index} mixer"
        if ACCUMULATORS.match(register):
            return f"lane {index} accumulators"
        return f"lane {index} other"
    for unit, pattern in UNITS:
        if pattern.match(end):
            return unit
    return None


# Slacks on the core clock move with its period. The crossing and reset-port bounds are set_max_delay values of
# their own, and APB paths keep the APB period.
def shift_for(end, start, shift, bound_shift):
    if start in RESET_PORTS or domain(start) != domain(end):
        return bound_shift
    return shift if domain(end) == "core" else 0.0


def read_table(path, delay):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SystemExit(f"unit slacks: FAIL {path} is missing")
    rows, faults, ended = [], [], False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 1:
                ended = True
                continue
            if ended:
                faults.append(f"line {number} follows the end line")
                continue
            if fields[0] in OTHER_KINDS:
                continue
            if fields[0] != "slack" or len(fields) != 7 or fields[1] not in CHECKS or fields[2] not in CHECKS[fields[1]]:
                faults.append(f"line {number} is not read: {line.strip()[:120]}")
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                slack = math.nan
            if not math.isfinite(slack):
                faults.append(f"line {number} has no slack: {line.strip()[:120]}")
                continue
            if fields[1] == delay:
                rows.append((fields[2], slack, fields[5].replace("\\", ""), fields[6].replace("\\", "")))
    if not ended:
        faults.append("the table has no end line, so it may be cut short")
    if faults:
        for fault in faults[:20]:
            print(f"unit slacks: FAIL {path}: {fault}", file=sys.stderr)
        raise SystemExit(f"unit slacks: FAIL {len(faults)} faults in {path}")
    if not rows:
        raise SystemExit(f"unit slacks: FAIL no {delay} slack rows in {path}")
    return rows


def run_session(args):
    corner = args.corner
    cell_lib = PLATFORM / f"lib/sg13g2_stdcell_{corner}.lib"
    ram_libs = [SRAM / f"lib/{ram}_{RAM_CORNERS[corner]}.lib" for ram in RAMS]
    lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"] + [SRAM / f"lef/{ram}.lef" for ram in RAMS]
    inputs = [args.layout, args.sdc, cell_lib, *ram_libs, PLATFORM / "setRC.tcl"] + ([args.spef] if args.spef else [])
    if not args.layout.endswith(".odb"):
        inputs += lefs
    for path in inputs:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"unit slacks: FAIL {path} is missing")

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    table = folder / "endpoint_slacks.tsv"
    log = folder / "endpoint_slacks.log"
    table.unlink(missing_ok=True)
    environment = dict(os.environ,
                       ENDPOINT_LAYOUT=str(pathlib.Path(args.layout).resolve()), ENDPOINT_SDC=str(pathlib.Path(args.sdc).resolve()),
                       ENDPOINT_LEFS=" ".join(map(str, lefs)), ENDPOINT_LIBS=" ".join(map(str, [cell_lib, *ram_libs])),
                       ENDPOINT_RC=str(PLATFORM / "setRC.tcl"), ENDPOINT_SPEF=args.spef or "",
                       ENDPOINT_CLOCKS=args.clocks, ENDPOINT_DELAYS=args.delay, ENDPOINT_OUT=str(table.resolve()))
    command = [args.tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SESSION.resolve())]
    started = time.monotonic()
    try:
        with open(log, "w") as stream:
            session = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"unit slacks: FAIL timing session timed out after {args.timeout} s, see {log}")
    if session.returncode != 0:
        raise SystemExit(f"unit slacks: FAIL timing session exited with {session.returncode}, see {log}")
    lines = log.read_text().splitlines()
    if any(line.startswith("[ERROR") for line in lines):
        raise SystemExit(f"unit slacks: FAIL the timing session reported an error, see {log}")
    notes = [line.split(": ", 1)[1] for line in lines if line.startswith("endpoint slacks: ")]
    warnings = sorted({line.split("]")[0][1:] for line in lines if line.startswith("[WARNING")})
    print(f"Timing session: {time.monotonic() - started:.0f} s, {'; '.join(notes)}")
    if warnings:
        print(f"Warnings in {log}: {', '.join(warnings)}")
    return table


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(name.ljust(width) for name, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="endpoint slack by unit: count, failing, near failing and worst",
                                     epilog=EXAMPLES, formatter_class=argparse.RawDescriptionHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", help="sign-off run folder with timing/MODE/CORNER/sta.tsv")
    source.add_argument("--tsv", help="endpoint table written by the layout session")
    source.add_argument("--layout", help="placed or routed DEF, or a database, timed here with estimated parasitics")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C", choices=list(RAM_CORNERS))
    parser.add_argument("--sdc", help="constraints for --layout")
    parser.add_argument("--spef", help="parasitics for --layout instead of the placement estimate")
    parser.add_argument("--clocks", default="auto", choices=["auto", "ideal", "propagated"])
    parser.add_argument("--out", help="folder for the session's table and log, with --layout")
    parser.add_argument("--tool", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the timing session")
    parser.add_argument("--delay", default="max", choices=["max", "min"], help="setup side or hold side")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="ns taken from every core-clock setup, recovery and output slack, to read a run at a shorter period")
    parser.add_argument("--bound-shift", type=float, default=0.0,
                        help="ns taken from the slacks of the crossing and reset-port bounds")
    parser.add_argument("--allow-other", action="store_true",
                        help="put endpoints that no rule takes in an 'other' row instead of failing")
    parser.add_argument("--csv")
    args = parser.parse_args()
    if args.layout and not (args.sdc and args.out):
        parser.error("--layout needs --sdc and --out")
    if args.delay == "min" and (args.shift or args.bound_shift):
        parser.error("--shift applies to the setup side only")

    if args.run:
        table = pathlib.Path(args.run) / "timing" / args.mode / args.corner / "sta.tsv"
    elif args.tsv:
        table = pathlib.Path(args.tsv)
    else:
        table = run_session(args)
    rows = read_table(table, args.delay)

    # WORST SLACK OF EACH ENDPOINT IN EACH ROW
    worst = {}
    unknown = {}
    for check, slack, end, start in rows:
        unit = classify(check, end, start)
        if unit is None:
            unknown.setdefault(end, start)
            if not args.allow_other:
                continue
            unit = "other"
        if args.delay == "max":
            slack -= shift_for(end, start, args.shift, args.bound_shift)
        key = (end, check)
        if key not in worst.setdefault(unit, {}) or slack < worst[unit][key][0]:
            worst[unit][key] = (slack, start)

    if unknown:
        tops = {}
        for end in unknown:
            top = re.split(r"[./]", end, maxsplit=1)[0]
            tops[top] = tops.get(top, 0) + 1
        summary = ", ".join(f"{top} {count}" for top, count in sorted(tops.items()))
        print(f"unit slacks: {len(unknown)} endpoints under no rule, by top-level instance: {summary}", file=sys.stderr)
        for end, start in sorted(unknown.items())[:30]:
            print(f"  {end}  (from {start})", file=sys.stderr)
        if not args.allow_other:
            raise SystemExit(f"unit slacks: FAIL {len(unknown)} endpoints under no rule")

    # TABLE
    lanes = sorted({int(unit.split()[1]) for unit in worst if unit.startswith("lane ")})
    order = HEAD_ROWS + ["loop unit", "normalizer", "output queue"]
    for lane in lanes:
        order += [f"lane {lane} mixer", f"lane {lane} accumulators", f"lane {lane} other"]
    order += ["front end", "register file / APB bridge", "shared clock gate"] + (["other"] if "other" in worst else [])

    lines = []
    for unit in order:
        slacks = worst.get(unit, {})
        values = [slack for slack, _ in slacks.values()]
        failing = sum(1 for value in values if value < 0)
        near = [sum(1 for value in values if 0 <= value < margin) for margin in MARGINS]
        if values:
            (end, check), (slack, start) = min(slacks.items(), key=lambda item: (item[1][0], item[0]))
            lines.append([unit, len(values), failing, *near, f"{slack:+.3f}", end, start, check])
        else:
            lines.append([unit, 0, 0, 0, 0, "-", "-", "-", "-"])

    side = "setup, recovery and output" if args.delay == "max" else "hold, removal and output"
    shifts = [f"core-clock slacks less {args.shift:.3f} ns"] if args.shift else []
    shifts += [f"bounds less {args.bound_shift:.3f} ns"] if args.bound_shift else []
    note = f", estimated for a shorter period with {' and '.join(shifts)}" if shifts else ""
    print(f"Endpoint {side} slack by unit from {table}{note}")
    print()
    header = ["Unit", "Endpoints", "Failing", "Within 0.2 ns", "Within 0.4 ns", "Worst slack (ns)", "Worst endpoint"]
    print(rst_table(header, [[str(value) for value in line[:6]] + [f"``{line[6]}``" if line[6] != "-" else "-"]
                             for line in lines]))
    print()

    endpoints = {key for slacks in worst.values() for key in slacks}
    paths = sum(len(slacks) for slacks in worst.values())
    failing = {key for slacks in worst.values() for key, (slack, _) in slacks.items() if slack < 0}
    print(f"{len(endpoints)} endpoints, {len(failing)} failing.")
    if paths > len(endpoints):
        print(f"{paths - len(endpoints)} endpoints are counted in two rows, because they have a path in two path groups "
              "(a crossing bound and their own clock).")
    print("Within a margin counts endpoints with a slack of at least 0 and less than the margin.")
    if "other" in worst:
        print(f"The other row holds {len(worst['other'])} endpoints that no rule takes.")

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["unit", "endpoints", "failing", "within_0p2_ns", "within_0p4_ns", "worst_slack_ns",
                             "worst_endpoint", "worst_startpoint", "worst_check"])
            writer.writerows(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
