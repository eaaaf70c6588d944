#!/usr/bin/env python3
import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
path = root / "design.json"
design = json.loads(path.read_text())


def moved(name):
    if name.split("/")[0] in ("rtl", "tb", "tests"):
        return str(root / name)
    return name


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
path.write_text(json.dumps(design, indent=2) + "\n")
