#!/usr/bin/env python3
# Print the RTL files of a design JSON, one a line, for make.

import json
import pathlib
import sys

path = pathlib.Path(sys.argv[1])
if not path.is_file():
    sys.exit(f"{path}: no such design file")
design = json.loads(path.read_text())
files = design.get("files") or []
if not files:
    sys.exit(f"{path}: no RTL files")
print(" ".join(files))
