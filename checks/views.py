import argparse
import re
import sys


class Fail(Exception):
    pass


# NETLIST
def netlist_ports(path, top):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        raise Fail(f"{path} has no module {top}")
    header_end = text.index(";", start.end())
    body = text[header_end + 1:text.index("endmodule", header_end)]
    ports = {}
    for way, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = way
            else:
                ports[name] = way
    # An input that nothing reads gets no arcs in the model
    wiring = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    used = set(re.findall(r"[\w$]+(?:\[\d+\])?", wiring))
    return ports, used


# ABSTRACT
def lef_macro(path, top):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        raise Fail(f"{path} has no macro {top}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro[1], re.M)
    if not size:
        raise Fail(f"{path} gives {top} no size")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro[1], re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        way = re.search(r"DIRECTION\s+(\w+)", body)
        pins[name.replace("\\", "")] = way[1].lower() if way else "none"
    return (float(size[1]), float(size[2])), pins


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.children = kind, name, {}, []

    def find(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.find(kind)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = Group("file", "")
    stack, position = [root], 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            raise Fail(f"{path}: cannot read near character {position}")
        position = match.end()
        if match[1]:
            group = Group(match[1], match[2].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match[3]:
            stack[-1].attributes[match[3]] = match[4].strip('"')
        elif match[5]:
            stack[-1].attributes.setdefault(match[5], []).append(match[6])
        else:
            stack.pop()
            if not stack:
                raise Fail(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise Fail(f"{path}: unbalanced braces")
    return root


def table_maximum(group):
    numbers = [float(value) for values in group.attributes.get("values", []) for value in re.findall(r"[-\d.eE+]+", values)]
    return max(numbers) if numbers else None


def liberty_model(path, top):
    cells = list(read_liberty(path).find("cell"))
    if len(cells) != 1 or cells[0].name != top:
        raise Fail(f"{path} holds {len(cells)} cells ({', '.join(cell.name for cell in cells)}), not exactly {top}")
    pins = {}
    for pin in cells[0].find("pin"):
        arcs = {}
        for timing in pin.find("timing"):
            key = (timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            tables = [table_maximum(table) for table in timing.children if table.kind in ("cell_rise", "cell_fall")]
            arcs.setdefault(key, []).extend(delay for delay in tables if delay is not None)
        way = pin.attributes.get("direction", "none")
        # The model marks an output that is tied off, which has no arcs
        if way == "output" and pin.attributes.get("same_signal") in ("0", "1"):
            way = "constant output"
        pins[pin.name] = (way, {key: max(values, default=None) for key, values in arcs.items()})
    return pins


# CHECKS
def check(options):
    ports, used = netlist_ports(options.netlist, options.top)
    if not ports:
        raise Fail(f"{options.netlist}: module {options.top} has no ports")

    size, lef_pins = lef_macro(options.lef, options.top)
    die = (options.die[2] - options.die[0], options.die[3] - options.die[1])
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        raise Fail(f"LEF size {size[0]:g} x {size[1]:g} um, die {die[0]:g} x {die[1]:g} um")
    if missing := sorted(set(ports) - set(lef_pins)):
        raise Fail(f"LEF lacks {len(missing)} ports of the netlist, first {missing[0]}")
    if extra := sorted(set(lef_pins) - set(ports)):
        raise Fail(f"LEF has {len(extra)} pins that the netlist lacks, first {extra[0]}")
    if turned := sorted(name for name in ports if lef_pins[name] != ports[name]):
        raise Fail(f"LEF pin {turned[0]} is {lef_pins[turned[0]]}, the netlist's port is {ports[turned[0]]}")

    delays = {}
    for corner, path in (("slow", options.slow), ("typical", options.typical), ("fast", options.fast)):
        pins = liberty_model(path, options.top)
        if missing := sorted(set(ports) - set(pins)):
            raise Fail(f"{corner} Liberty lacks {len(missing)} ports, first {missing[0]}")
        if extra := sorted(set(pins) - set(ports)):
            raise Fail(f"{corner} Liberty has {len(extra)} pins that the netlist lacks, first {extra[0]}")
        constants = {name for name, (way, _) in pins.items() if way == "constant output"}
        if turned := sorted(name for name in ports if pins[name][0] != ports[name] and name not in constants):
            raise Fail(f"{corner} Liberty pin {turned[0]} is {pins[turned[0]][0]}, the netlist's port is {ports[turned[0]]}")
        clocks = {name for name, (_, arcs) in pins.items() if any(kind == "minimum_period" for _, kind in arcs)}
        if options.clock not in clocks:
            raise Fail(f"{corner} Liberty gives {options.clock} no minimum period")
        for name, (way, arcs) in sorted(pins.items()):
            kinds = {kind for _, kind in arcs}
            if way == "input" and name not in clocks | set(options.held) and name in used:
                if "setup_rising" not in kinds:
                    raise Fail(f"{corner} Liberty gives input {name} no setup arc")
                if "hold_rising" not in kinds and name not in options.no_hold:
                    raise Fail(f"{corner} Liberty gives input {name} no hold arc")
            if way == "output" and "rising_edge" not in kinds:
                raise Fail(f"{corner} Liberty gives output {name} no clock-to-output arc")
        delays[corner] = {name: arcs[(options.clock, "rising_edge")] for name, (way, arcs) in pins.items()
                          if way == "output" and arcs.get((options.clock, "rising_edge")) is not None}
        if not delays[corner]:
            raise Fail(f"{corner} Liberty has no clock-to-output arc on {options.clock}")

    if set(delays["fast"]) != set(delays["slow"]):
        raise Fail(f"the fast and slow Liberty time different outputs on {options.clock}")
    if slower := sorted(name for name in delays["slow"] if delays["fast"][name] >= delays["slow"][name]):
        name = slower[0]
        raise Fail(f"{len(slower)} outputs on {options.clock} are not faster at the fast corner, first {name} "
                   f"({delays['fast'][name]:.3f} ns fast, {delays['slow'][name]:.3f} ns slow)")
    return (f"views: {len(ports)} ports match in LEF and Liberty ({len(constants)} tied off), LEF {size[0]:g} x {size[1]:g} um, "
            f"{options.clock} clock-to-output at most {max(delays['slow'].values()):.3f} ns slow, "
            f"{max(delays['typical'].values()):.3f} ns typical, {max(delays['fast'].values()):.3f} ns fast")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--die", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="inputs held by case analysis")
    parser.add_argument("--no-hold", nargs="*", default=[], help="inputs whose hold check is false")
    options = parser.parse_args()
    try:
        print(check(options))
    except (Fail, OSError) as error:
        print(f"views: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
