#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BACK_END = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d)$")
FRONT_END_NEEDED = ("Activ", "GatPoly", "Cont")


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


def statements(text, section):
    """The statements of a DEF section, each as its words without the closing semicolon."""
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    result = []
    for statement in match[1].split(";"):
        words = statement.split()
        if words:
            if words[0] != "-":
                raise ValueError(f"unread {section} statement: {' '.join(words[:6])}")
            result.append(words[1:])
    return result


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    components = {}
    for words in statements(text, "COMPONENTS"):
        components[words[0]] = " ".join(words[1:])
    nets = {}
    for words in statements(text, "NETS"):
        name = words[0]
        pins = set()
        index = 1
        while index < len(words) and words[index] == "(":
            pins.add((words[index + 1], words[index + 2]))
            index += 4
        nets[name] = (pins, " ".join(words[index:]))
    sections = {}
    for section in ("PINS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;\n.*?^END {section}$", text, re.S | re.M)
        sections[section] = match[0] if match else None
    die = re.search(r"^DIEAREA .*;$", text, re.M)
    sections["DIEAREA"] = die[0] if die else None
    return components, nets, sections


def pin_net(nets, instance, pin):
    for name, (pins, _) in nets.items():
        if (instance, pin) in pins:
            return name
    return "-"


def check_def(args, new_nets, moves, faults):
    base_components, base_nets, base_sections = read_def(args.base_def)
    eco_components, eco_nets, eco_sections = read_def(args.eco_def)

    # INSTANCES
    added = sorted(set(eco_components) - set(base_components))
    removed = sorted(set(base_components) - set(eco_components))
    changed = sorted(name for name in set(base_components) & set(eco_components)
                     if base_components[name] != eco_components[name])
    for name in added:
        faults.append(f"instance {name} is added: {eco_components[name]}")
    for name in removed:
        faults.append(f"instance {name} is removed: {base_components[name]}")
    for name in changed:
        faults.append(f"instance {name} changed from {base_components[name]} to {eco_components[name]}")
    print(f"instances: {len(base_components)} in the base, {len(eco_components)} in the ECO, "
          f"{len(added)} added, {len(removed)} removed, {len(changed)} changed in master, place, orientation or status")

    # LAYOUT OUTSIDE THE NETS
    for section in ("DIEAREA", "PINS", "SPECIALNETS"):
        if base_sections[section] is None:
            faults.append(f"the base DEF has no {section}")
        elif base_sections[section] != eco_sections[section]:
            faults.append(f"{section} differs")
    print("die area, pins and supply nets: " + ("unchanged" if all(
        base_sections[section] == eco_sections[section] for section in base_sections) else "changed"))

    # NETS
    named = {net for _, start, end in moves for net in (start, end) if net != "-"} | set(new_nets)
    rewired = {name for name in set(base_nets) & set(eco_nets) if base_nets[name][0] != eco_nets[name][0]}
    rerouted = {name for name in set(base_nets) & set(eco_nets)
                if base_nets[name][0] == eco_nets[name][0] and base_nets[name][1] != eco_nets[name][1]}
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

    # A cell that loses every connection is gone from the netlist, though it stays in the layout
    connected = {instance for pins, _ in eco_nets.values() for instance, _ in pins}
    for name in sorted({instance for pins, _ in base_nets.values() for instance, _ in pins} - connected):
        if name in eco_components:
            faults.append(f"instance {name} has no connection left")
    print(f"nets: {len(rewired)} rewired, {len(rerouted)} rerouted only, {len(created)} added, {len(deleted)} removed; "
          f"{len(named)} named in the list")
    for label, names in (("rewired", rewired), ("rerouted only", rerouted), ("added", created), ("removed", deleted)):
        for name in sorted(names):
            print(f"  {label}: {name}")

    # PIN MOVES
    for pin, start, end in moves:
        instance, terminal = pin.rsplit("/", 1)
        before = pin_net(base_nets, instance, terminal)
        after = pin_net(eco_nets, instance, terminal)
        if before != start:
            faults.append(f"{pin} is on {before} in the base, not on {start}")
        if after != end:
            faults.append(f"{pin} is on {after} in the ECO, not on {end}")
    print(f"pin moves: {len(moves)} in the list")


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source and re.match(r"^\d+/\d+", source):
            layer, datatype = source.split("@")[0].split("/")
            names[(int(layer), int(datatype))] = name.strip()
    return names


def back_end_layers(path):
    layers = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 4 and not line.startswith("#") and BACK_END.match(words[0]):
                layers.add(int(words[2]))
    return layers


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def check_gds(args, faults):
    names = layer_names(args.layer_names)
    metal = back_end_layers(args.layer_map)
    if not metal:
        raise ValueError(f"no metal or via layer in {args.layer_map}")
    base, base_top = read_gds(args.base_gds)
    eco, eco_top = read_gds(args.eco_gds)
    layers = {}
    for layout, top in ((base, base_top), (eco, eco_top)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[id(layout)] = index

    def region(layout, top, key):
        index = layers[key].get(id(layout))
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    compared = []
    for key in sorted(layers):
        if key[0] in metal:
            continue
        base_region = region(base, base_top, key)
        difference = base_region ^ region(eco, eco_top, key)
        name = names.get(key, "unnamed")
        compared.append(name.split(".")[0])
        count = difference.count()
        print(f"  {key[0]}/{key[1]} {name}: {base_region.count()} shapes in the base, {count} in the XOR")
        if count:
            box = difference.bbox()
            faults.append(f"layer {key[0]}/{key[1]} ({name}) differs in {count} shapes within "
                          f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to ({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f}) um")
    for needed in FRONT_END_NEEDED:
        if needed not in compared:
            faults.append(f"the base GDS has no {needed} layer to compare")
    print(f"front-end layers: {len(compared)} compared, metal and via layers {', '.join(str(layer) for layer in sorted(metal))} left out")


def main():
    parser = argparse.ArgumentParser(description="a metal-only ECO against its base layout")
    parser.add_argument("--list", required=True, help="ECO list")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--layer-map", required=True, help="the kit's DEF to GDS layer map, for the metal and via layers")
    parser.add_argument("--layer-names", required=True, help="the kit's layer properties, for names")
    args = parser.parse_args()

    faults = []
    try:
        new_nets, moves = read_list(args.list)
        check_def(args, new_nets, moves, faults)
        check_gds(args, faults)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError) as error:
        print(f"metal only: FAIL, cannot check: {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"metal only: {'FAIL, ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
