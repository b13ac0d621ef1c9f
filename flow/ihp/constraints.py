import argparse
import re
import sys

EXCEPTIONS = ("set_case_analysis", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
              "set_disable_timing", "set_clock_groups")


# The written file puts each object in its own get_ports and splits a command over lines, so commands are
# compared by name, flags, value and the objects after -from, -to and at the end.
def key(command):
    words = re.sub(r"[\[\]{}\\]", " ", command).split()
    flags, numbers, sides, side = set(), [], {}, "objects"
    for word in words[1:]:
        if word in ("-from", "-to", "-through"):
            side = word
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            flags.add(word)
        elif re.fullmatch(r"-?[\d.]+", word):
            numbers.append(float(word))
        elif word != "list" and not word.startswith("get_"):
            sides.setdefault(side, set()).add(word)
    return words[0], frozenset(flags), tuple(numbers), tuple(sorted((name, frozenset(objects)) for name, objects in sides.items()))


def commands(text):
    for line in text.replace("\\\n", " ").splitlines():
        yield re.sub(r"\s+", " ", line.rstrip()) if not line.startswith("#") else line


# A comment block explains the lines after it up to the next blank line or comment
def reasons(path):
    found, comment, reading = {}, [], False
    for line in commands(open(path).read()):
        stripped = line.strip()
        if stripped.startswith("#"):
            # Capital section labels are no reasons
            label = re.fullmatch(r"#\s*[A-Z0-9 ,\-]+", stripped)
            comment = [] if label else comment + [stripped] if reading else [stripped]
            reading = not label
            continue
        reading = False
        if not stripped:
            comment = []
        elif stripped.startswith(EXCEPTIONS) and comment:
            found[key(stripped)] = comment
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="the project's SDC")
    parser.add_argument("--written", required=True, help="write_sdc's output for the same session")
    parser.add_argument("--arrivals", required=True, help="mean clock arrival at the registers, one clock a line")
    parser.add_argument("--references", required=True, help="report_arrival of each reference pin")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--design", default="final layout")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    explained = reasons(options.source)
    arrivals = [line.split() for line in open(options.arrivals) if line.strip()]
    references = []
    for line in open(options.references):
        found = re.match(r"(\S+) \((\S+) \^\) r ([\d.]+):([\d.]+)", line)
        if not found:
            print(f"constraints: FAIL cannot read {line[:80]}")
            sys.exit(1)
        references.append(found.groups())
    lines = [f"# Written by flow/ihp/constraints.tcl and flow/ihp/constraints.py from {options.source} on the",
             f"# {options.design} at the {options.corner} corner. Every value is resolved, and nothing else is sourced."]
    if not arrivals:
        lines += ["# There is no clock tree, so port delays count from the ideal clock edge."]
    else:
        lines += [
             "# Port delays count from the mean clock arrival at the registers, given below, and each",
             "# -reference_pin is the register clock pin nearest that mean. The arrival at each",
             "# reference pin, early and late, is what a reader of the timing model adds to a budget.",
             *(f"# mean_clock_arrival {clock} {time}" for clock, time in arrivals),
             *(f"# reference_arrival {clock} {pin} {float(early):.4f} {float(late):.4f}" for pin, clock, early, late in references)]
    missing = []
    for line in commands(open(options.written).read()):
        stripped = line.strip()
        if stripped.startswith(EXCEPTIONS):
            reason = explained.get(key(stripped))
            if not reason:
                missing.append(stripped)
            lines.extend(reason or [])
        lines.append(line)
    if missing:
        print(f"constraints: FAIL no reason found in {options.source} for: {missing[0]}")
        sys.exit(1)
    if references and not arrivals:
        print(f"constraints: FAIL {options.arrivals} names no clock, but {options.references} names reference pins")
        sys.exit(1)
    open(options.out, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
