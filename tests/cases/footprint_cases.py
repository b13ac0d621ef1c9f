import decimal
import pathlib
import re
import sys

GRID = decimal.Decimal("0.005")

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
lines = pathlib.Path(sys.argv[2]).read_text().splitlines(keepends=True)

# PIN BLOCKS
pins = []
for index, line in enumerate(lines):
    if start := re.match(r"\s*PIN\s+(\S+)\s*$", line):
        end = next(later for later in range(index, len(lines)) if re.match(rf"\s*END\s+{re.escape(start[1])}\s*$", lines[later]))
        pins.append((start[1], index, end + 1))
if not pins:
    sys.exit(f"{sys.argv[2]} has no PIN")
if any(pins[index][1] != pins[index - 1][2] for index in range(1, len(pins))):
    sys.exit(f"{sys.argv[2]} has lines between its PIN blocks, which the reversed copy would lose")
name, first, last = pins[0]
before, after = lines[:pins[0][1]], lines[pins[-1][2]:]


def write(case, text):
    (folder / case).write_text("".join(text))


# ONE PIN MOVED BY A GRID STEP
rect = next(index for index in range(first, last) if re.match(r"\s*RECT\s", lines[index]))
words = lines[rect].split()
if words[1] == "MASK":
    sys.exit(f"{sys.argv[2]} line {rect + 1}: a MASK rectangle is not moved by this script")
x1, y1, x2, y2 = words[1:5]
moved = list(lines)
moved[rect] = re.sub(r"RECT.*;", f"RECT  {decimal.Decimal(x1) + GRID} {y1} {decimal.Decimal(x2) + GRID} {y2} ;", lines[rect])
write("moved_pin.lef", moved)

# ONE PIN REMOVED
write("missing_pin.lef", lines[:first] + lines[last:])

# SIZE CHANGED
size = next(index for index, line in enumerate(lines) if re.match(r"\s*SIZE\s", line))
width = lines[size].split()[1]
resized = list(lines)
resized[size] = lines[size].replace(width, str(decimal.Decimal(width) + GRID), 1)
write("resized.lef", resized)

# UNREADABLE PIN STATEMENT
direction = next(index for index in range(first, last) if re.match(r"\s*DIRECTION\s", lines[index]))
garbled = list(lines)
garbled[direction] = lines[direction].replace("DIRECTION", "DIRECTON", 1)
write("unparsed.lef", garbled)

# FILE CUT INSIDE A PIN
write("cut.lef", lines[:rect])

# PINS IN REVERSE ORDER
# Each run of rectangles is reversed too, so the check must compare shapes as sets
reordered = []
for _, start, end in reversed(pins):
    block, run = [], []
    for line in lines[start:end]:
        if re.match(r"\s*RECT\s", line):
            run.append(line)
            continue
        block += reversed(run)
        run = []
        block.append(line)
    reordered += block
write("equal.lef", before + reordered + after)
print(f"footprint cases in {folder}: PIN {name} moved and removed, SIZE width {width} changed, {len(pins)} pins reversed")
