import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
with open(netlist) as source:
    text = source.read()

header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{netlist}: no module header")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{netlist}: no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;")
text, count = declaration.subn(lambda match: "wire" + (match.group(1) or "") + " " + port + ";", text, count=1)
if count != 1:
    sys.exit(f"{netlist}: no output declaration of {port}")
sys.stdout.write(text)
