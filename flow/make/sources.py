#!/usr/bin/env python3
"""RTL file list of a block: packages first, then every module the top reaches."""

import re
import sys
from pathlib import Path


def main():
    top = sys.argv[1]
    rtl = Path(sys.argv[2] if len(sys.argv) > 2 else "rtl")
    files = {path.stem: path for path in sorted(rtl.glob("*.sv"))}
    if top not in files:
        sys.exit(f"sources.py: {rtl}/{top}.sv not found")

    texts = {name: re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)) for name, path in files.items()}
    packages = [name for name, text in texts.items() if re.search(r"^\s*package\s+\w+", text, re.M)]

    # Walk instantiations from the top
    reached, pending = [], [top]
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.append(name)
        for other in texts:
            if other not in reached and other not in packages:
                if re.search(rf"^\s*{other}\s*(#\s*\(|\w+\s*[\[(])", texts[name], re.M):
                    pending.append(other)

    used_packages = [name for name in packages if any(re.search(rf"\b{name}\b", texts[module]) for module in reached)]
    print(" ".join(str(files[name]) for name in used_packages + sorted(set(reached) - set(packages))))


if __name__ == "__main__":
    main()
