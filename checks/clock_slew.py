#!/usr/bin/env python3
import argparse
import pathlib
import sys

from clock_session import common_options, run_sessions

SLEWS = pathlib.Path(__file__).with_name("clock_slews.tcl")
LISTED = 20


def main():
    parser = argparse.ArgumentParser(description="slew at every pin of the clock network")
    common_options(parser, "build/checks/clock_slew", 1800)
    parser.add_argument("--limit", type=float, default=0.5, help="ns")
    parser.add_argument("--clock", action="append", help="clock ports that must start a tree (default core_clk, apb_pclk)")
    args, folder, results = run_sessions(parser, SLEWS, "slews", ("tsv",))
    clocks = args.clock or ["core_clk", "apb_pclk"]

    faults = []
    worst = None
    names = set()
    print(f"{'mode':6} {'corner':16} {'pins':>6} {'over':>6} {'worst':>7}  worst pin")
    for (mode, corner), result in results.items():
        label = f"{mode} {corner}"
        if isinstance(result, str):
            faults.append(f"{label}: {result}")
            continue

        # READ
        slews = []
        unread = {"missed": [], "unannotated": []}
        for line in result:
            fields = line.split("\t")
            if fields[0] in unread and len(fields) == 2:
                unread[fields[0]].append(fields[1])
                continue
            if fields[0] != "pin" or len(fields) != 5:
                faults.append(f"{label}: unread line '{line}'")
                continue
            _, pin, kind, rise, fall = fields
            try:
                rise, fall = float(rise), float(fall)
            except ValueError:
                faults.append(f"{label}: {pin} has no slew ({rise}, {fall})")
                continue
            slews.append((max(rise, fall), pin, kind, rise, fall))
        if unread["missed"]:
            faults.append(f"{label}: {len(unread['missed'])} register or SRAM clock pins lie outside the clock network, "
                          f"first {unread['missed'][0]}")
        if unread["unannotated"]:
            faults.append(f"{label}: {len(unread['unannotated'])} clock-network drivers have no net in the SPEF, "
                          f"first {unread['unannotated'][0]}")
        slews.sort(key=lambda entry: (-entry[0], entry[1]))
        for clock in clocks:
            if not any(entry[1] == clock and entry[2] == "port" for entry in slews):
                faults.append(f"{label}: clock port {clock} is not in the clock network")
        if not slews:
            faults.append(f"{label}: no clock pin read")
            print(f"{mode:6} {corner:16} {0:6} {'-':>6} {'-':>7}")
            continue

        # TABLE
        with open(folder / f"{mode}.{corner}.tsv", "w") as table:
            table.write("pin\tcell\trise\tfall\tworst\n")
            for value, pin, kind, rise, fall in slews:
                table.write(f"{pin}\t{kind}\t{rise:.4f}\t{fall:.4f}\t{value:.4f}\n")

        # LIMIT
        names.update(entry[1] for entry in slews)
        over = [entry for entry in slews if entry[0] > args.limit]
        top = slews[0]
        print(f"{mode:6} {corner:16} {len(slews):6} {len(over):6} {top[0]:7.3f}  {top[1]} ({top[2]})")
        for value, pin, kind, _, _ in over[:LISTED]:
            print(f"{'':31} {value:7.3f}  {pin} ({kind})")
        if len(over) > LISTED:
            print(f"{'':39} and {len(over) - LISTED} more")
        if over:
            faults.append(f"{label}: {len(over)} pins over {args.limit:.3f} ns, worst {top[0]:.3f} ns at {top[1]}")
        if worst is None or top[0] > worst[0]:
            worst = (top[0], top[1], label)

    for fault in faults:
        print(f"clock slew: FAIL {fault}")
    if faults:
        return 1
    print(f"clock slew: passed, worst {worst[0]:.3f} ns at {worst[1]} ({worst[2]}) over {len(names)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
