#!/usr/bin/env python3
# ============================================================================
# rtl_files.py  --  RTL file list of one level for synthesis
# ============================================================================
"""Print the RTL files of a level, packages first, found by following
module instances from the level's top through rtl/."""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
IMPORT = re.compile(r"\b(\w+)::")


def from_instances(root, top):
    defined = {}
    for path in sorted((root / "rtl").glob("*.sv")):
        for _, name in MODULE.findall(path.read_text()):
            defined[name] = path
    if top not in defined:
        sys.exit(f"rtl_files: no module {top} in {root / 'rtl'}")

    packages, modules, pending = [], [], [top]
    while pending:
        name = pending.pop()
        path = defined[name]
        if path in modules or path in packages:
            continue
        text = re.sub(r"//.*", "", path.read_text())
        modules.append(path)
        for package in IMPORT.findall(text):
            if package in defined and defined[package] not in packages:
                packages.append(defined[package])
        for other in defined:
            if other != name and re.search(rf"^\s*{other}\s*(#|\w)", text, re.M):
                pending.append(other)
    return [str(path) for path in packages + sorted(modules)]


def main():
    root = Path(sys.argv[1]).resolve()
    top = sys.argv[2]
    files = from_instances(root, top)
    print(" ".join(files))


if __name__ == "__main__":
    main()
