import re
import sys

netlist, libraries = sys.argv[1], sys.argv[2:]
cells = set()
for library in libraries:
    with open(library) as source:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", source.read(), re.M))

with open(netlist) as source:
    text = source.read()
modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
instances = re.findall(r"^\s*(\\?\S+)\s+(\\\S+|\w+)\s*\(", text, re.M)
unresolved = sorted({kind for kind, _ in instances if kind not in keywords and kind not in cells and kind not in modules})
if not instances:
    sys.exit(f"{netlist}: no instances")
if unresolved:
    sys.exit(f"{netlist}: unresolved cells: {' '.join(unresolved)}")
print(f"{netlist}: {len(instances)} instances, all resolved")
