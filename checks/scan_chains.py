#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASSING = {"sg13g2_buf": ("A", "X", False), "sg13g2_dlygate": ("A", "X", False), "sg13g2_inv": ("A", "Y", True)}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;\s*$", re.S)


class Broken(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, and the nets that assigns join."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Broken(f"{path} has no module {top}")
    end = text.find("\nendmodule", start.end())
    instances, aliases = {}, {}
    for statement in text[start.end():end].split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement + ";")
            if not match:
                raise Broken(f"unread statement: {statement[:120]}")
            aliases[net_name(match[1])] = net_name(match[2])
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise Broken(f"unread statement: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match[3])}
        instances[net_name(match[2])] = (match[1], pins)
    return instances, aliases


def passing(cell):
    for prefix, rule in PASSING.items():
        if cell.startswith(prefix):
            return rule
    return None


def trace(instances, aliases):
    """Each chain's flops in shift order, from scan_in[i] to scan_out[i]."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    joined = collections.defaultdict(list)
    for left, right in aliases.items():
        joined[right].append(left)

    def reached(net):
        """(kind, name, inverted) of the scan pins and ports that a net reaches through buffers and inverters."""
        found, pending, seen = [], [(net, False)], set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            pending.extend((other, inverted) for other in joined.get(current, ()))
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inverted))
            for name, pin in loads.get(current, ()):
                cell, pins = instances[name]
                rule = passing(cell)
                if rule and pin == rule[0]:
                    if rule[1] in pins:
                        pending.append((pins[rule[1]], inverted ^ rule[2]))
                elif SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
        return found

    chains = {}
    for chain in range(CHAINS):
        net, flops, seen, inverted = f"scan_in[{chain}]", [], set(), False
        while True:
            found = reached(net)
            ends = [item for item in found if item[0] == "port"]
            flops_next = [item for item in found if item[0] == "flop"]
            if ends and ends[0][1] == f"scan_out[{chain}]" and not flops_next:
                inverted ^= ends[0][2]
                break
            if len(flops_next) != 1 or ends:
                raise Broken(f"chain {chain} splits or ends after {len(flops)} flops at net {net}: "
                             f"{', '.join(kind + ' ' + name for kind, name, _ in found) or 'nothing'}")
            _, flop, flipped = flops_next[0]
            if flop in seen:
                raise Broken(f"chain {chain} loops back to {flop}")
            seen.add(flop)
            flops.append(flop)
            inverted ^= flipped
            pins = instances[flop][1]
            if "Q" in pins and pins["Q"] and reached(pins["Q"]):
                net = pins["Q"]
            elif "Q_N" in pins and pins["Q_N"]:
                net = pins["Q_N"]
                inverted = not inverted
            else:
                raise Broken(f"chain {chain} ends at {flop}, whose output reaches no scan pin")
        chains[chain] = (flops, inverted)
    return chains


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="incheon_qtr")
    parser.add_argument("--flow-log", help="log with the flow's 'Scan chain N: M flops' lines, to compare lengths with")
    parser.add_argument("--plusargs", help="file to write the chain lengths to, as plusargs for the shift test")
    args = parser.parse_args()

    try:
        instances, aliases = read_netlist(args.netlist, args.top)
        chains = trace(instances, aliases)
    except (Broken, OSError) as error:
        print(f"FAIL {error}")
        print("scan chains: broken")
        return 1

    faults = []
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.fullmatch(cell))
    traced = sum(len(flops) for flops, _ in chains.values())
    for chain, (flops, inverted) in chains.items():
        print(f"chain {chain}: {len(flops)} flops, {flops[0]} to {flops[-1]}" + (", inverting" if inverted else ""))
    print(f"{traced} of {scan_flops} scan flops are on a chain")
    if traced != scan_flops:
        faults.append(f"{scan_flops - traced} scan flops are on no chain")

    if args.flow_log:
        reported = {int(chain): int(count) for chain, count in re.findall(r"^Scan chain (\d+): (\d+) flops", open(args.flow_log).read(), re.M)}
        if sorted(reported) != list(range(CHAINS)):
            faults.append(f"{args.flow_log} reports chains {sorted(reported)}")
        for chain, count in reported.items():
            if chain in chains and len(chains[chain][0]) != count:
                faults.append(f"chain {chain} has {len(chains[chain][0])} flops, and the flow stitched {count}")

    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            for chain, (flops, inverted) in chains.items():
                stream.write(f"+length_{chain}={len(flops)}\n+inverted_{chain}={int(inverted)}\n")

    for fault in faults:
        print(f"FAIL {fault}")
    print("scan chains: " + (f"{len(faults)} faults" if faults else "traced"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
