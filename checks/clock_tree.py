#!/usr/bin/env python3
import argparse
import pathlib
import sys

from clock_session import common_options, run_sessions

ARRIVALS = pathlib.Path(__file__).with_name("clock_arrivals.tcl")


def main():
    parser = argparse.ArgumentParser(description="clock insertion delay and skew over every sink")
    common_options(parser, "build/checks/clock_tree", 1200)
    parser.add_argument("--insertion", type=float, default=2.7, help="ns")
    parser.add_argument("--skew", type=float, default=0.6, help="ns")
    parser.add_argument("--clock", action="append", help="clocks that must have sinks (default core_clk, apb_pclk)")
    parser.add_argument("--ram-pins", type=int, default=9, help="SRAM clock pins on the first clock")
    parser.add_argument("--ram-before-capture", action="store_true",
                        help="fail where an SRAM clock pin is later than the earliest register that its read data reaches")
    args, folder, results = run_sessions(parser, ARRIVALS, "tsv", ())
    clocks = args.clock or ["core_clk", "apb_pclk"]

    faults = []
    reads = []
    stages = []
    rams = []
    print(f"{'clock':10} {'mode':6} {'corner':16} {'sinks':>6} {'SRAM':>4} {'insertion':>10} {'skew':>7} {'flops':>7}  latest sink / earliest sink")
    for (mode, corner), result in results.items():
        if isinstance(result, str):
            faults.append(f"{mode} {corner}: {result}")
            continue
        arrivals = {}
        for line in result:
            fields = line.split("\t")
            if len(fields) != 5 or fields[0] not in ("sink", "read", "gate", "ram"):
                faults.append(f"{mode} {corner}: unread line '{line}'")
                continue
            if fields[0] == "read":
                reads.append(f"{mode:6} {corner:16} {fields[4]:>8}  {fields[1]}")
                continue
            if fields[0] == "gate":
                _, gate, trunk, below, _ = fields
                try:
                    earliest, latest, count = below.split()
                    trunk, earliest, latest = float(trunk), float(earliest), float(latest)
                except ValueError:
                    faults.append(f"{mode} {corner}: clock gate {gate} has no arrival or no sink below it")
                    continue
                stages.append(f"{mode:6} {corner:16} {trunk:7.3f} {latest - trunk:8.3f} {latest - earliest:7.3f} {count:>6}  {gate}")
                continue
            if fields[0] == "ram":
                _, pin, ram_arrival, capture, count = fields
                if count == "0":
                    rams.append(f"{mode:6} {corner:16} {float(ram_arrival):7.3f} {'-':>8} {'-':>7} {count:>6}  {pin} (its read data reaches no register)")
                    continue
                try:
                    ram_arrival, capture = float(ram_arrival), float(capture)
                except ValueError:
                    faults.append(f"{mode} {corner}: {pin} has no arrival or no capture register ({ram_arrival}, {capture})")
                    continue
                rams.append(f"{mode:6} {corner:16} {ram_arrival:7.3f} {capture:8.3f} {capture - ram_arrival:7.3f} {count:>6}  {pin}")
                if args.ram_before_capture and ram_arrival > capture:
                    faults.append(f"{mode} {corner}: {pin} arrives {ram_arrival - capture:.3f} ns after its earliest capture register")
                continue
            _, pin, macro, clock, arrival = fields
            if clock == "-":
                faults.append(f"{mode} {corner}: {pin} has no clock")
                continue
            try:
                value = float(arrival)
            except ValueError:
                faults.append(f"{mode} {corner}: {pin} has no arrival ({arrival})")
                continue
            arrivals.setdefault(clock, []).append((value, pin, macro == "1"))
        for clock in clocks:
            if clock not in arrivals:
                faults.append(f"{mode} {corner}: {clock} reaches no sink")
        for clock, sinks in sorted(arrivals.items()):
            latest, earliest = max(sinks), min(sinks)
            insertion, skew = latest[0], latest[0] - earliest[0]
            macros = sum(1 for sink in sinks if sink[2])
            flops = [sink[0] for sink in sinks if not sink[2]]
            flop_skew = f"{max(flops) - min(flops):7.3f}" if flops else f"{'-':>7}"
            print(f"{clock:10} {mode:6} {corner:16} {len(sinks):6} {macros:4} {insertion:10.3f} {skew:7.3f} {flop_skew}  {latest[1]} / {earliest[1]}")
            if clock == clocks[0] and macros != args.ram_pins:
                faults.append(f"{clock} {mode} {corner}: {macros} SRAM clock pins, not {args.ram_pins}")
            if insertion > args.insertion:
                faults.append(f"{clock} {mode} {corner}: insertion {insertion:.3f} ns is over {args.insertion} ns")
            if skew > args.skew:
                faults.append(f"{clock} {mode} {corner}: skew {skew:.3f} ns is over {args.skew} ns")

    print(f"\nTrunk to each clock gate and the subtree below it (ns)\n{'mode':6} {'corner':16} {'trunk':>7} {'subtree':>8} {'skew':>7} {'sinks':>6}  gate")
    for stage in stages:
        print(stage)
    print(f"\nSRAM clock pins against their earliest capture register (ns)\n{'mode':6} {'corner':16} {'SRAM':>7} {'capture':>8} {'ahead':>7} {'regs':>6}  pin")
    for ram in rams:
        print(ram)

    # Sign-off judges these paths; the report shows the margin of each RAM
    print(f"\nSRAM read paths, worst setup slack (ns)\n{'mode':6} {'corner':16} {'slack':>8}  SRAM")
    for read in reads:
        print(read)

    for fault in faults:
        print(f"FAIL {fault}")
    print("clock tree: " + (f"{len(faults)} faults" if faults else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
