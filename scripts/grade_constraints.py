#!/usr/bin/env python3
"""Write the speed grade's constraints for one mode from the released constraints of that mode.

The grade's SDC is the released one with three kinds of change: the core clock's period, the bound on the crossings
and on the asynchronous reset inputs, and the transition limits at the end. Every other line is copied, so a change
to the released constraints reaches the grade when this script runs again, and the comparison in the Makefile's
check-constraints target fails until the committed copy is written again.

Each replaced text must occur exactly as often as the released file is known to hold it; anything else stops the
script, so a released file that no longer matches the derivation is never half converted.
"""
import argparse
import re
import sys

RELEASED_PERIOD = "8.51"
RELEASED_BOUND = "8.5"


def derive(text, mode, period, bound, data_slew, clock_slew, source):
    lines = text.splitlines()
    out = []
    counts = {"period": 0, "bound": 0}
    clock = re.compile(r"^create_clock -name core_clk -period (\S+) (.*)$")
    max_delay = re.compile(r"^set_max_delay (\S+) (.*)$")
    for line in lines:
        match = clock.match(line)
        if match:
            if mode != "func":
                if match.group(1) != "40.0":
                    raise ValueError(f"shift mode's core clock is {match.group(1)} ns, not 40.0")
            else:
                if match.group(1) != RELEASED_PERIOD:
                    raise ValueError(f"the released core clock is {match.group(1)} ns, not {RELEASED_PERIOD}")
                line = f"create_clock -name core_clk -period {period} {match.group(2)}"
                counts["period"] += 1
        match = max_delay.match(line)
        if match:
            if match.group(1) != RELEASED_BOUND:
                raise ValueError(f"a released bound is {match.group(1)} ns, not {RELEASED_BOUND}: {line}")
            line = f"set_max_delay {bound} {match.group(2)}"
            counts["bound"] += 1
        if "set_max_transition" in line:
            raise ValueError(f"the released constraints set a transition limit already: {line}")
        line = line.replace(f"the {RELEASED_BOUND} ns bound", f"the {bound} ns bound")
        out.append(line)
    expected = {"period": 1 if mode == "func" else 0, "bound": 3}
    if counts != expected:
        raise ValueError(f"replaced {counts}, expected {expected}")
    header = [
        f"# Written by scripts/grade_constraints.py from {source} for the 130 MHz grade; do not edit. The core clock,",
        "# the bounds on crossings and reset inputs, and the transition limits at the end are the grade's; every other",
        "# line is the released mode's.",
    ]
    tail = [
        "",
        "# TRANSITION LIMITS",
        f"# Data pins at most {data_slew} ns and clock-path pins at most {clock_slew} ns, so that no edge in a path takes a",
        "# large share of the shorter period.",
        f"set_max_transition {data_slew} [current_design]",
        f"set_max_transition -clock_path {clock_slew} [all_clocks]",
    ]
    return "\n".join(header + out + tail) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--source", required=True, help="the released SDC of the mode")
    parser.add_argument("--period", required=True, help="core clock period in ns, functional mode")
    parser.add_argument("--bound", required=True, help="bound on crossings and reset inputs in ns")
    parser.add_argument("--data-slew", required=True)
    parser.add_argument("--clock-slew", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.source) as handle:
        text = handle.read()
    try:
        derived = derive(text, args.mode, args.period, args.bound, args.data_slew, args.clock_slew, args.source)
    except ValueError as error:
        print(f"grade constraints: FAIL {args.source}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(derived)
    return 0


if __name__ == "__main__":
    sys.exit(main())
