import argparse
import re
import sys

UNTAPPED = "1'b0"
FRONT_END = ["u_frontend.input_valid", "u_frontend.corrected_valid", "u_frontend.bus_valid"]


def stages(lanes):
    listed = [(name, depth) for depth, name in enumerate(FRONT_END)]
    listed += [(f"g_lane[{n}].u_lane.arrival_valid", len(FRONT_END)) for n in range(lanes)]
    return listed


def rtl_lanes(top, defines):
    # A macro default takes its value from --define, else from the file's own `define
    with open(top) as source:
        text = source.read()
    match = re.search(r"parameter\s+int\s+NUM_LANES\s*=\s*(\d+|`\w+)", text)
    if not match:
        sys.exit(f"{top}: no NUM_LANES parameter")
    value = match.group(1)
    if value.startswith("`"):
        macro = value[1:]
        if macro in defines:
            value = defines[macro]
        else:
            fallback = re.search(r"^\s*`define\s+" + re.escape(macro) + r"\s+(\d+)\s*$", text, re.M)
            if not fallback:
                sys.exit(f"{top}: NUM_LANES is `{macro}, which neither --define nor the file sets")
            value = fallback.group(1)
    if not re.fullmatch(r"\d+", value):
        sys.exit(f"{top}: NUM_LANES is {value}, not a number")
    return int(value)


def netlist_flops(text, name):
    # A flop keeps its register's name with a suffix from synthesis, escaped in the flat netlist.
    pattern = re.compile(r"^\s*(\w+)\s+\\" + re.escape(name) + r"(\$\S*|_reg\S*)?\s+\((.*?)\);", re.M | re.S)
    return [(match.group(1), "\\" + name + (match.group(2) or ""), match.group(3)) for match in pattern.finditer(text)]


def netlist_tap(text, name):
    flops = netlist_flops(text, name)
    if not flops:
        return None, f"no flop named {name} in the netlist, so synthesis renamed, merged or removed it"
    if len(flops) > 1:
        return None, f"{len(flops)} flops named {name} in the netlist"
    cell, instance, pins = flops[0]
    if re.search(r"\.Q\s*\(", pins):
        return f"dut.{instance} .Q", ""
    if re.search(r"\.Q_N\s*\(", pins):
        return f"!dut.{instance} .Q_N", ""
    return None, f"{instance} ({cell}) has no Q or Q_N pin connected"


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="top RTL file, for the lane count")
    source.add_argument("--netlist", help="flat netlist")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the design description, as the simulator gets it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    defines = dict(define.split("=", 1) if "=" in define else (define, "1") for define in args.define)

    taps = []
    if args.rtl:
        for name, depth in stages(rtl_lanes(args.rtl, defines)):
            taps.append((name, depth, f"dut.{name}", ""))
    else:
        with open(args.netlist) as netlist:
            text = netlist.read()
        lanes = len(set(re.findall(r"\\g_lane\[(\d+)\]\.", text)))
        if lanes == 0:
            sys.exit(f"{args.netlist}: no lane names, so the lane count is unknown")
        for name, depth in stages(lanes):
            expression, note = netlist_tap(text, name)
            taps.append((name, depth, expression, note))

    # SYSTEMVERILOG FRAGMENT
    lines = [f"localparam int STAGES = {len(taps)};", "logic [STAGES-1:0] stage_valid;"]
    names = ", ".join(f'"{name}"' for name, _, _, _ in taps)
    depths = ", ".join(str(depth) for _, depth, _, _ in taps)
    tapped = ", ".join("1" if expression else "0" for _, _, expression, _ in taps)
    notes = ", ".join(f'"{note}"' for _, _, _, note in taps)
    lines.append(f"string stage_name [STAGES] = '{{{names}}};")
    lines.append(f"int stage_depth [STAGES] = '{{{depths}}};")
    lines.append(f"bit stage_tapped [STAGES] = '{{{tapped}}};")
    lines.append(f"string stage_note [STAGES] = '{{{notes}}};")
    for index, (_, _, expression, _) in enumerate(taps):
        lines.append(f"assign stage_valid[{index}] = {expression or UNTAPPED};")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    for name, _, expression, note in taps:
        print(f"{name}: {expression or 'skipped, ' + note}")


if __name__ == "__main__":
    main()
