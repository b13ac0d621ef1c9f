#!/usr/bin/env python3
import argparse
import re
import sys


def read_list(path):
    """New nets and pin moves (pin, from, to) of an ECO list."""
    new_nets = []
    moves = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                new_nets.append(words[1])
            elif words[0] == "move" and len(words) == 4:
                moves.append(tuple(words[1:]))
            else:
                raise ValueError(f"{path} line {number} is not a net or move statement: {line.strip()}")
    if not moves:
        raise ValueError(f"{path} moves no pin")
    return new_nets, moves


def read_nets(path):
    """Every net of a DEF, as its set of (instance, pin) and the text of its routing."""
    with open(path) as stream:
        text = stream.read()
    if not re.search(r"^NETS \d+ ;$", text, re.M):
        raise ValueError(f"{path} has no NETS section")
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS$", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no END NETS")
    nets = {}
    for statement in match[1].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unread NETS statement: {' '.join(words[:6])}")
        pins = set()
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise ValueError(f"{path}: unread connection of net {words[1]}: {' '.join(words[index:index + 6])}")
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = (pins, " ".join(words[index:]))
    return nets


def check(args, faults):
    new_nets, moves = read_list(args.list)
    base_nets = read_nets(args.base_def)
    eco_nets = read_nets(args.eco_def)

    # NETS
    named = {net for _, start, end in moves for net in (start, end) if net != "-"} | set(new_nets)
    common = set(base_nets) & set(eco_nets)
    rewired = {name for name in common if base_nets[name][0] != eco_nets[name][0]}
    rerouted = {name for name in common - rewired if base_nets[name][1] != eco_nets[name][1]}
    created = set(eco_nets) - set(base_nets)
    deleted = set(base_nets) - set(eco_nets)
    touched = rewired | rerouted | created | deleted
    for name in sorted(touched - named):
        faults.append(f"net {name} changed but the list does not name it")
    for name in sorted(named - touched):
        faults.append(f"net {name} is named in the list but unchanged")
    for name in sorted(created - set(new_nets)):
        faults.append(f"net {name} is new but not declared in the list")
    for name in sorted(deleted):
        moved = {tuple(pin.rsplit("/", 1)) for pin, start, _ in moves if start == name}
        if base_nets[name][0] - moved:
            faults.append(f"net {name} is removed but holds pins that the list does not move")
    print(f"nets: {len(rewired)} rewired, {len(rerouted)} rerouted only, {len(created)} added, {len(deleted)} removed; "
          f"{len(named)} named in the list")
    for label, names in (("rewired", rewired), ("rerouted only", rerouted), ("added", created), ("removed", deleted)):
        for name in sorted(names):
            print(f"  {label}: {name}")

    # PIN MOVES
    base_pins = {pin: name for name, (pins, _) in base_nets.items() for pin in pins}
    eco_pins = {pin: name for name, (pins, _) in eco_nets.items() for pin in pins}
    for pin, start, end in moves:
        key = tuple(pin.rsplit("/", 1))
        before = base_pins.get(key, "-")
        after = eco_pins.get(key, "-")
        if before != start:
            faults.append(f"{pin} is on {before} in the base, not on {start}")
        if after != end:
            faults.append(f"{pin} is on {after} in the ECO, not on {end}")
    print(f"pin moves: {len(moves)} in the list")

    # CELLS LEFT OPEN
    # A cell without any connection drops out of the written netlist, though the layout still holds it
    connected = {instance for instance, _ in eco_pins}
    for name in sorted({instance for instance, _ in base_pins if instance != "PIN"} - connected):
        faults.append(f"instance {name} has no connection left")


def main():
    parser = argparse.ArgumentParser(description="the nets of an ECO layout against its ECO list and base layout")
    parser.add_argument("--list", required=True, help="ECO list")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    args = parser.parse_args()

    faults = []
    try:
        check(args, faults)
    except (OSError, ValueError) as error:
        print(f"ECO list: FAIL, cannot check: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ECO list: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
