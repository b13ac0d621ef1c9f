#!/usr/bin/env python3
import argparse
import json
import sys


class Unreadable(Exception):
    pass


def figure(entry):
    """A figure as the report gives it: a number, or a table with its value."""
    if isinstance(entry, dict):
        entry = entry["value"]
    return float(entry)


def cell_power(path):
    """Standard-cell power in mW of a sign-off run's power check, and the run's input hashes."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}") from None
    power = report.get("checks", {}).get("power")
    if not power:
        raise Unreadable(f"{path}: the run has no power check")
    if power.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({power.get('status')})")
    figures = power.get("figures", {})
    try:
        total = figure(figures["power_mw"])
        macros = figure(figures.get("macro_power_mw", 0.0))
        pads = figure(figures.get("pad_power_mw", 0.0))
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{path}: no power_mw figure") from None
    return total - macros - pads, total, report.get("inputs", {})


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power against full-load power")
    parser.add_argument("idle", help="report.json of the power check on the idle run")
    parser.add_argument("full", help="report.json of the power check on the workload run")
    parser.add_argument("--limit", type=float, default=15.0, help="percent of full-load power")
    args = parser.parse_args()

    try:
        idle, idle_total, idle_inputs = cell_power(args.idle)
        full, full_total, full_inputs = cell_power(args.full)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("idle power: cannot judge")
        return 1

    # Both figures must come from one layout and one set of constraints
    changed = sorted(path for path in idle_inputs.keys() | full_inputs.keys() if idle_inputs.get(path) != full_inputs.get(path))
    if changed:
        print(f"FAIL the two runs read different inputs: {', '.join(changed)}")
        print("idle power: cannot judge")
        return 1
    if full <= 0:
        print(f"FAIL full-load standard-cell power is {full:.4g} mW")
        print("idle power: cannot judge")
        return 1

    share = 100.0 * idle / full
    print(f"idle       {idle:10.4f} mW standard cells ({idle_total:.4f} mW with macros)")
    print(f"full load  {full:10.4f} mW standard cells ({full_total:.4f} mW with macros)")
    print(f"idle share {share:10.2f} % (at most {args.limit:g} %)")
    if share > args.limit:
        print("idle power: FAIL")
        return 1
    print("idle power: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
