import argparse
import decimal
import re
import sys
import traceback

LIMIT = 20
HEADER = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
IGNORED_MACRO = ("FOREIGN", "EEQ", "PROPERTY", "SOURCE", "FIXEDMASK")
IGNORED_PIN = ("SHAPE", "MUSTJOIN", "PROPERTY", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
NAMED_BLOCKS = ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY")
UNNAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT")


class Fail(Exception):
    pass


def number(text):
    try:
        value = decimal.Decimal(text)
    except decimal.InvalidOperation:
        return None
    return value if value.is_finite() else None


# TOKENS
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as stream:
            for line, text in enumerate(stream, 1):
                text = text.split("#", 1)[0]
                self.items += [(line, word) for word in re.findall(r'"[^"]*"|;|[^\s;]+', text)]
        self.position = 0

    def next(self, what):
        if self.position >= len(self.items):
            raise Fail(f"{self.path} ends inside {what}")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self, line, keyword):
        # A statement may only run on to a later line with numbers, as a long POLYGON does, so a lost ';' is caught
        words = []
        while True:
            at, word = self.next(keyword)
            if word == ";":
                return words
            if at != line and number(word) is None:
                raise Fail(f"{self.path} line {line}: {keyword} statement has no ';'")
            words.append(word)

    def fail(self, line, words):
        raise Fail(f"{self.path} line {line}: cannot parse '{' '.join(words)}'")

    def end(self, line, name):
        word = self.next(f"END {name}")[1]
        if word != name:
            self.fail(line, ["END", word])


# ABSTRACT
def shape(tokens, line, keyword, words):
    mask = ()
    if words[:1] == ["MASK"] and len(words) > 1:
        mask, words = tuple(words[:2]), words[2:]
    values = [number(word) for word in words]
    if None in values or (keyword == "RECT" and len(values) != 4) or (keyword == "POLYGON" and (len(values) < 6 or len(values) % 2)):
        tokens.fail(line, [keyword] + list(mask) + words)
    return (keyword,) + mask + tuple(values)


def geometry(tokens, owner):
    shapes = set()
    layer = None
    while True:
        line, keyword = tokens.next(owner)
        if keyword == "END":
            return shapes
        words = tokens.statement(line, keyword)
        if keyword == "LAYER" and words:
            layer = " ".join(words)
        elif keyword in ("RECT", "POLYGON") and layer:
            shapes.add((layer, shape(tokens, line, keyword, words)))
        else:
            tokens.fail(line, [keyword] + words)


def read_pin(tokens, name):
    pin = {"DIRECTION": "none", "USE": "none", "ports": []}
    while True:
        line, keyword = tokens.next(f"PIN {name}")
        if keyword == "PORT":
            pin["ports"].append(frozenset(geometry(tokens, f"a PORT of PIN {name}")))
            continue
        if keyword == "END":
            tokens.end(line, name)
            return pin
        words = tokens.statement(line, keyword)
        if keyword in ("DIRECTION", "USE") and words:
            pin[keyword] = " ".join(words)
        elif not (keyword.startswith("ANTENNA") or keyword in IGNORED_PIN):
            tokens.fail(line, [keyword] + words)


def read_macro(tokens, name):
    macro = {"header": {"ORIGIN": ((0, 0), "0 0")}, "pins": {}, "obstructions": set()}
    while True:
        line, keyword = tokens.next(f"MACRO {name}")
        if keyword == "PIN":
            pin = tokens.next(f"MACRO {name}")[1]
            if pin in macro["pins"]:
                raise Fail(f"{tokens.path} line {line}: PIN {pin} is given twice")
            macro["pins"][pin] = read_pin(tokens, pin)
            continue
        if keyword == "OBS":
            macro["obstructions"] |= geometry(tokens, "OBS")
            continue
        if keyword == "END":
            tokens.end(line, name)
            return macro
        words = tokens.statement(line, keyword)
        values = [number(word) for word in words]
        text = " ".join(words)

        # Numbers are kept as decimals, so 1690 and 1690.000 are equal but nothing is rounded
        if keyword == "SIZE" and len(words) == 3 and words[1] == "BY" and None not in values[::2]:
            macro["header"]["SIZE"] = ((values[0], values[2]), text)
        elif keyword == "ORIGIN" and len(words) == 2 and None not in values:
            macro["header"]["ORIGIN"] = (tuple(values), text)
        elif keyword == "SYMMETRY" and words:
            macro["header"]["SYMMETRY"] = (frozenset(words), text)
        elif keyword in ("CLASS", "SITE") and words:
            macro["header"][keyword] = (tuple(words), text)
        elif keyword not in IGNORED_MACRO:
            tokens.fail(line, [keyword] + words)


def read_lef(path):
    try:
        tokens = Tokens(path)
    except (OSError, UnicodeDecodeError) as error:
        raise Fail(f"cannot read {path}: {error}")
    macros = {}
    while tokens.position < len(tokens.items):
        line, keyword = tokens.next("the library")
        if keyword == "MACRO":
            name = tokens.next("MACRO")[1]
            macros.setdefault(name, []).append(read_macro(tokens, name))
        elif keyword == "END":
            tokens.end(line, "LIBRARY")
            if tokens.position < len(tokens.items):
                tokens.fail(tokens.items[tokens.position][0], ["...", "after END LIBRARY"])
        elif keyword in NAMED_BLOCKS + UNNAMED_BLOCKS:
            closing = tokens.next(keyword)[1] if keyword in NAMED_BLOCKS else keyword
            previous, word = None, None
            while (previous, word) != ("END", closing):
                previous, word = word, tokens.next(f"{keyword} {closing}")[1]
        else:
            tokens.statement(line, keyword)
    count = sum(len(found) for found in macros.values())
    if count != 1:
        raise Fail(f"{path} holds {count} MACROs ({', '.join(macros) or 'none'}), not exactly one")
    macro = next(iter(macros.values()))[0]
    if "SIZE" not in macro["header"]:
        raise Fail(f"{path}: MACRO {next(iter(macros))} has no SIZE")
    return macro


# COMPARISON
def shape_text(item):
    layer, (keyword, *values) = item
    return f"{layer} {keyword} {' '.join(str(value) for value in values)}"


def shape_difference(reference, candidate):
    lost, gained = sorted(reference - candidate, key=shape_text), sorted(candidate - reference, key=shape_text)
    text = f"{len(lost)} shapes only in the reference"
    text += f" (first {shape_text(lost[0])})" if lost else ""
    text += f", {len(gained)} only in the candidate"
    return text + (f" (first {shape_text(gained[0])})" if gained else "")


def compare(reference, candidate):
    faults, count = [], 0

    def report(title, items):
        nonlocal count
        count += len(items)
        faults.extend(items[:LIMIT])
        if len(items) > LIMIT:
            faults.append(f"{len(items)} {title} in all, {len(items) - LIMIT} more not listed")

    # MACRO
    headers = []
    for key in HEADER:
        ours, theirs = reference["header"].get(key, (None, "absent")), candidate["header"].get(key, (None, "absent"))
        if ours[0] != theirs[0]:
            headers.append(f"{key} is {ours[1]} in the reference, {theirs[1]} in the candidate")
    report("MACRO statements that differ", headers)

    # PINS
    names, other_names = set(reference["pins"]), set(candidate["pins"])
    for side, missing in (("reference", names - other_names), ("candidate", other_names - names)):
        if missing:
            listed = sorted(missing)
            count += len(listed)
            faults.append(f"{len(listed)} pins only in the {side}: {', '.join(listed[:LIMIT])}"
                          + (", ..." if len(listed) > LIMIT else ""))
    common = sorted(names & other_names)
    for key in ("DIRECTION", "USE"):
        report(f"pins with another {key}", [
            f"pin {name}: {key} {reference['pins'][name][key]} in the reference, {candidate['pins'][name][key]} in the candidate"
            for name in common if reference["pins"][name][key] != candidate["pins"][name][key]])
    moved, regrouped = [], []
    for name in common:
        ours, theirs = reference["pins"][name]["ports"], candidate["pins"][name]["ports"]
        if set().union(*ours) != set().union(*theirs):
            moved.append(f"pin {name}: {shape_difference(set().union(*ours), set().union(*theirs))}")
        elif sorted(sorted(map(shape_text, port)) for port in ours) != sorted(sorted(map(shape_text, port)) for port in theirs):
            regrouped.append(f"pin {name}: the same shapes in {len(ours)} PORTs in the reference, {len(theirs)} in the candidate")
    report("pins with other shapes", moved)
    report("pins with other PORTs", regrouped)

    # OBSTRUCTIONS
    blocked, other_blocked = reference["obstructions"], candidate["obstructions"]
    changed = []
    for layer in sorted({layer for layer, _ in blocked | other_blocked}):
        ours = {item for item in blocked if item[0] == layer}
        theirs = {item for item in other_blocked if item[0] == layer}
        if ours != theirs:
            changed.append(f"OBS {layer}: {shape_difference(ours, theirs)}")
    report("OBS layers with other shapes", changed)
    return faults, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--label", default="")
    options = parser.parse_args()
    label = f" ({options.label})" if options.label else ""
    try:
        reference, candidate = read_lef(options.reference), read_lef(options.candidate)
        faults, count = compare(reference, candidate)
    except Fail as error:
        print(f"footprint: FAIL {error}{label}")
        sys.exit(1)
    except Exception:
        traceback.print_exc()
        print(f"footprint: FAIL the check crashed{label}")
        sys.exit(1)
    if faults:
        for fault in faults:
            print(f"footprint: FAIL {fault}")
        print(f"footprint: FAIL {count} differences between {options.reference} and {options.candidate}{label}")
        sys.exit(1)
    width, _, height = reference["header"]["SIZE"][1].split()
    print(f"footprint: passed, {len(reference['pins'])} pins and {len(reference['obstructions'])} obstruction shapes equal, "
          f"size {width} x {height} um{label}")


if __name__ == "__main__":
    main()
