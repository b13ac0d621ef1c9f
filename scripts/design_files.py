"""Prints the RTL files of a design description, or with --defines its defines as NAME=VALUE words."""
import json
import sys

with open(sys.argv[-1]) as design:
    design = json.load(design)
if sys.argv[1:2] == ["--defines"]:
    defines = design.get("defines") or {}
    print(" ".join(f"{name}={value}" for name, value in defines.items()) if isinstance(defines, dict) else " ".join(defines))
else:
    print(" ".join(design["files"]))
