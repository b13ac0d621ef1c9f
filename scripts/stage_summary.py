import pathlib
import re
import sys

stage, reports, log = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
number = r"(-?\d+(?:\.\d+)?)"


def last(pattern, text, name):
    found = re.findall(pattern, text)
    if not found:
        sys.exit(f"{name}: no match for {pattern}")
    return found[-1]


def show(name, value):
    print(f"{name:<28} {value}")


log_text = log.read_text()

if stage == "cts":
    show("setup WNS (ns)", last(number, (reports / "cts_wns.rpt").read_text(), "cts_wns.rpt"))
    show("setup TNS (ns)", last(number, (reports / "cts_tns.rpt").read_text(), "cts_tns.rpt"))
    show("hold WNS (ns)", last(number, (reports / "cts_hold.rpt").read_text(), "cts_hold.rpt"))
    show("utilization (%)", last(r"Utilization: " + number, log_text, log.name))
    tree = (reports / "clock_tree.rpt").read_text()
    for corner, block in re.findall(r"core_clk at the (\w+) corner\n(.*?)(?=core_clk at the|\Z)", tree, re.S):
        low, high = re.search(number + r"\s+" + number + r" latency", block).groups()
        skew = re.search(number + r" skew", block).group(1)
        show(f"{corner} insertion (ns)", f"{low} to {high}, skew {skew}")
    for line in tree.splitlines():
        if line.startswith(("RAM clocks", "core_reset", "scan_en")):
            print(line)
    if not re.search(r"RAM clocks later than a capture register: 0$", tree, re.M):
        sys.exit("a RAM clock arrives after one of its capture registers")

elif stage == "grt":
    overflow = int(last(r"\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)", log_text, log.name))
    short = int(last(r"(\d+) edges short of tracks", log_text, log.name))
    remaining = last(r"GRT-9010\] (.*)", log_text, log.name) if "GRT-9010" in log_text else "none"
    report = (reports / "5_global_route.rpt").read_text()
    show("overflow (tracks)", overflow)
    show("edges short of tracks", short)
    show("after repair", remaining)
    show("setup WNS (ns)", last(r"worst slack max " + number, report, "5_global_route.rpt"))
    show("setup TNS (ns)", last(r"tns max " + number, report, "5_global_route.rpt"))
    show("antenna violations", last(r"Found (\d+) net violations", log_text, log.name))
    show("tightest area", last(r"Tightest area (.*)", log_text, log.name))
    if short:
        sys.exit("global routing left edges without a free track")

elif stage == "route":
    show("router violations", last(r"Number of violations = (\d+)", log_text, log.name))
    show("antenna violations", last(r"Found (\d+) net violations", log_text, log.name))
    show("design area", last(r"Design area (.*)", log_text, log.name))

elif stage == "final":
    report = (reports / "6_finish.rpt").read_text()
    show("setup WNS (ns)", last(r"worst slack max " + number, report, "6_finish.rpt"))
    show("setup TNS (ns)", last(r"tns max " + number, report, "6_finish.rpt"))
    show("setup violations", last(r"setup violation count (\d+)", report, "6_finish.rpt"))
    show("hold violations", last(r"hold violation count (\d+)", report, "6_finish.rpt"))
    for check in ("slew", "fanout", "cap"):
        show(f"{check} violations", last(rf"max {check} violation count (\d+)", report, "6_finish.rpt"))
