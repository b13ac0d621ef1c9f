"""Prints a flow setting as the flow's make reads it from a design configuration.

A configuration may include another by a path that ends in a literal relative part, such as
'include $(dir $(lastword $(MAKEFILE_LIST)))../ihp/config.mk', which is read relative to the including file's folder.
Later assignments win, as in make. Only 'export NAME = VALUE' lines with literal values are read.

    python3 scripts/flow_settings.py CONFIG NAME
    python3 scripts/flow_settings.py CONFIG --all     every setting, one 'export NAME = VALUE' line each
"""
import re
import sys
from pathlib import Path


def settings(path, seen=()):
    path = Path(path).resolve()
    if path in seen:
        raise SystemExit(f"flow_settings: {path} includes itself")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^include\s+(?:.*\))?(\S+)$", line)
        if match and match.group(1).endswith("config.mk"):
            values.update(settings(path.parent / match.group(1), seen + (path,)))
            continue
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    values = settings(sys.argv[1])
    if sys.argv[2] == "--all":
        print("\n".join(f"export {name} = {value}" for name, value in values.items()))
        raise SystemExit(0)
    if sys.argv[2] not in values:
        raise SystemExit(f"flow_settings: {sys.argv[2]} is not set in {sys.argv[1]}")
    print(values[sys.argv[2]])
