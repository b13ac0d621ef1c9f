import argparse
import math
import os
import pathlib
import re
import subprocess
import sys


class Fail(Exception):
    pass


# TOP
def block_ports(path, top):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise Fail(f"{path} has no module {top}")
    body = text[text.index(";", start.end()) + 1:text.index("endmodule", start.end())]
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^;]+);", body, re.M)
    if not ports:
        raise Fail(f"{path}: module {top} has no ports")
    return [(way, (width or "").strip(), name.strip()) for way, width, names in ports for name in names.split(",")]


def write_top(ports, block, name, path):
    lines = [f"module {name} ({', '.join(port for _, _, port in ports)});"]
    lines += [f"  {way} {width + ' ' if width else ''}{port};" for way, width, port in ports]
    connections = ",\n    ".join(f".{port}({port})" for _, _, port in ports)
    lines += [f"  {block} u_block (\n    {connections});", "endmodule", ""]
    path.write_text("\n".join(lines))


# BUDGETS FROM OUTSIDE
# The block's port delays count from a register pin inside it, which the model does not have. At the top the clock
# reaches the block pin at time 0 and that register at its own arrival, so an input delay grows by the late arrival
# for setup and the early one for hold, and an output delay shrinks by the early one for setup and the late one for
# hold, as the block's own timing reads them.
def write_constraints(source, path, early_scale):
    text = open(source).read()
    arrivals = {pin: (float(early), float(late)) for pin, early, late in
                re.findall(r"^# reference_arrival \S+ (\S+) (\S+) (\S+)$", text, re.M)}
    if not arrivals:
        raise Fail(f"{source} gives no reference arrival")
    lines, moved = [], 0
    for line in text.replace("\\\n", " ").splitlines():
        if line.startswith("current_design"):
            continue
        found = re.match(r"(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^}]*)\}\](.*)", line)
        if found:
            command, way, value, middle, pin, rest = found.groups()
            if pin not in arrivals:
                raise Fail(f"{source} gives no arrival at {pin}")
            early, late = arrivals[pin]
            sides = ["-min"] if "-min" in middle else ["-max"] if "-max" in middle else ["-min", "-max"]
            middle = middle.replace(" -min", "").replace(" -max", "")
            for side in sides:
                shift = {("input", "-max"): late, ("input", "-min"): early,
                         ("output", "-max"): -early, ("output", "-min"): -late}[way, side]
                lines.append(f"{command} {float(value) + shift:.4f} {middle.strip()} {side} -add_delay{rest}")
            moved += 1
            continue
        if "-reference_pin" in line and not line.startswith("#"):
            raise Fail(f"{source}: cannot read {line[:80]}")
        lines.append(line)
    if not moved:
        raise Fail(f"{source} has no port delay with a reference pin")
    # The model's delays were written late, derates included. Its early delays are the same path at the early derate.
    lines += ["set_timing_derate -late -cell_delay 1.0 [get_cells u_block]",
              f"set_timing_derate -early -cell_delay {early_scale:.6f} [get_cells u_block]", ""]
    path.write_text("\n".join(lines))


# COMPARISON
def slacks(path):
    rows = {}
    for line in open(path).read().splitlines()[1:]:
        port, way, setup, hold = line.split("\t")
        rows[port] = (way, {"setup": float(setup), "hold": float(hold)})
    if not rows:
        raise Fail(f"{path} holds no port")
    return rows


def compare(top, reference, clocks, bound, label):
    # Supply pins are ports of the layout but not of the netlist
    if missing := sorted(port for port in set(reference) - set(top) if not all(map(math.isinf, reference[port][1].values()))):
        raise Fail(f"{label}: port {missing[0]} is missing at the top")
    worst, compared, problems, safe = (0.0, "", ""), 0, [], []
    for port, (way, reference_slacks) in sorted(reference.items()):
        if port in clocks or port not in top:
            continue
        for check, expected in reference_slacks.items():
            seen = top[port][1][check]
            if math.isinf(expected) and math.isinf(seen):
                continue
            if math.isinf(seen):
                problems.append(f"{port} {check}: no arc in the model, {expected:.3f} ns at sign-off")
                continue
            if math.isinf(expected):
                problems.append(f"{port} {check}: {seen:.3f} ns at the top, untimed at sign-off")
                continue
            compared += 1
            if abs(seen - expected) > abs(worst[0]):
                worst = (seen - expected, port, check)
            # A model that reads less slack than sign-off is safe, so only that side may pass beyond the bound
            if seen - expected > bound:
                problems.append(f"{port} {check}: {seen:.3f} ns at the top, {expected:.3f} ns at sign-off")
            elif expected - seen > bound:
                safe.append(port)
    if problems:
        raise Fail(f"{label}: {len(problems)} port checks off, first {problems[0]}")
    if not compared:
        raise Fail(f"{label}: no port timed on both sides")
    return (f"top {label}: {compared} port checks, none more than {bound:.3f} ns above sign-off, {len(safe)} more than "
            f"that below; largest difference {worst[0]:+.3f} ns ({worst[1]} {worst[2]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cells", required=True, help="Liberty of the cells that the constraints name")
    parser.add_argument("--model", required=True)
    parser.add_argument("--constraints", required=True, help="the block's resolved constraints")
    parser.add_argument("--reference", required=True, help="worst slack at each port at sign-off")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--bound", type=float, required=True, help="ns")
    parser.add_argument("--early-scale", type=float, required=True, help="early over late derate")
    parser.add_argument("--unmodelled", nargs="*", default=[], help="ports left out of the comparison")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        name = f"{options.block}_top"
        write_top(block_ports(options.netlist, options.block), options.block, name, out / "top.v")
        write_constraints(options.constraints, out / "top.sdc", options.early_scale)
        settings = dict(os.environ, TOP_TECH_LEF=options.tech_lef, TOP_BLOCK_LEF=options.lef,
                        TOP_LIBS=f"{options.cells} {options.model}", TOP_NETLIST=str(out / "top.v"), TOP_NAME=name,
                        TOP_SDC=str(out / "top.sdc"), TOP_OUT=str(out / "ports.tsv"))
        (out / "ports.tsv").unlink(missing_ok=True)
        with open(out / "top.log", "w") as log:
            run = subprocess.run([options.tool, "-threads", "1", "-no_init", "-exit", str(pathlib.Path(__file__).with_name("top_read.tcl"))],
                                 env=settings, stdout=log, stderr=subprocess.STDOUT, timeout=600)
        if run.returncode != 0 or not (out / "ports.tsv").exists():
            raise Fail(f"{options.label}: the top session failed, see {out / 'top.log'}")
        print(compare(slacks(out / "ports.tsv"), slacks(options.reference), set(options.clocks) | set(options.unmodelled),
                      options.bound, options.label))
    except (Fail, OSError, subprocess.TimeoutExpired) as error:
        print(f"top: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
