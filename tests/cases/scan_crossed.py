import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
import scan_chains

# A copy of the netlist in which chains 3 and 4 trade their tails at their 501st flop
source, target = sys.argv[1], sys.argv[2]
instances, aliases = scan_chains.read_netlist(source, "incheon_qtr")
chains = scan_chains.trace(instances, aliases)
first, second = chains[3][0][500], chains[4][0][500]
nets = {first: instances[first][1]["SCD"], second: instances[second][1]["SCD"]}
text = pathlib.Path(source).read_text()
for flop, other in ((first, second), (second, first)):
    name = re.escape("\\" + flop if not re.fullmatch(r"\w+", flop) else flop)
    pattern = re.compile(rf"({name}\s*\((?:(?!\);).)*?\.SCD\()([^()]*?)(\s*\))", re.S)
    text, count = pattern.subn(lambda match: match[1] + ("\\" + nets[other] + " " if not re.fullmatch(r"[\w\[\]]+", nets[other]) else nets[other]) + match[3], text, count=1)
    if count != 1:
        sys.exit(f"no SCD pin found on {flop}")
pathlib.Path(target).write_text(text)
print(f"chains 3 and 4 cross at {first} and {second}")
