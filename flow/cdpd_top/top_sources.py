#!/usr/bin/env python3
"""Top sources without the hardened engine."""
import json
import re
import sys
from pathlib import Path

# List the files that cdpd_top reaches without entering the engine
# One module or package per file, named as the file, so a file is needed when another
# needed file names its stem. The engine comes in as its abstract, so neither cdpd_engine.sv
# nor anything below it is read.
root = Path(sys.argv[1])
files = json.loads((root / "design.json").read_text())["files"]
stems = {Path(name).stem: name for name in files}
texts = {name: re.sub(r"//.*", "", (root / name).read_text()) for name in files}
needed = ["rtl/cdpd_top.sv"]
for name in needed:
    for stem, other in stems.items():
        if other not in needed and stem != "cdpd_engine" and re.search(rf"\b{stem}\b", texts[name]):
            needed.append(other)
print(" ".join(str(root / name) for name in files if name in needed))
