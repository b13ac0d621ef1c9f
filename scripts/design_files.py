import json
import sys

with open(sys.argv[1]) as design:
    print(" ".join(json.load(design)["files"]))
