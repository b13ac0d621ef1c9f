import argparse
import re


def total_capacitance(path):
    names, totals, unit = {}, {}, 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                totals[names.get(net, net)] = float(total) * unit
            elif re.match(r"\*\d+ ", line) and not totals:
                number, name = line.split()[:2]
                names[number] = name
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handed_over")
    parser.add_argument("signoff")
    parser.add_argument("--nets", type=int, default=8, help="the largest nets of the sign-off file")
    options = parser.parse_args()
    ours, theirs = total_capacitance(options.handed_over), total_capacitance(options.signoff)
    common = sorted(set(ours) & set(theirs), key=lambda net: -theirs[net])
    print(f"nets: {len(ours)} handed over, {len(theirs)} at sign-off, {len(common)} in both")
    print(f"all nets in both: {sum(ours[net] for net in common):.0f} fF handed over, {sum(theirs[net] for net in common):.0f} fF at sign-off")
    print("net | handed over (fF) | sign-off (fF) | difference")
    for net in common[:options.nets]:
        print(f"{net} | {ours[net]:.1f} | {theirs[net]:.1f} | {100 * (ours[net] / theirs[net] - 1):+.1f}%")


if __name__ == "__main__":
    main()
