#!/usr/bin/env python3
# ============================================================================
# top_files.py  --  Top RTL files, hardened blocks left out
# ============================================================================
# Usage: top_files.py PROJECT_DIR TOP BLOCK...
# The blocks are read from their Liberty views, so the walk stops at them.

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
IMPORT = re.compile(r"\b(\w+)::")


def main():
    root = Path(sys.argv[1]).resolve()
    top, blocks = sys.argv[2], set(sys.argv[3:])
    defined = {}
    for path in sorted((root / "rtl").glob("*.sv")):
        for _, name in MODULE.findall(path.read_text()):
            defined[name] = path
    if top not in defined:
        sys.exit(f"top_files: no module {top} in {root / 'rtl'}")

    packages, modules, pending = [], [], [top]
    while pending:
        name = pending.pop()
        path = defined[name]
        if path in modules:
            continue
        text = re.sub(r"//.*", "", path.read_text())
        modules.append(path)
        for package in IMPORT.findall(text):
            if package in defined and defined[package] not in packages:
                packages.append(defined[package])
        for other in defined:
            if other != name and other not in blocks and re.search(rf"^\s*{other}\s*(#|\w)", text, re.M):
                pending.append(other)
    print(" ".join(str(path) for path in packages + sorted(set(modules) - set(packages))))


if __name__ == "__main__":
    main()
