#!/usr/bin/env python3
# Design descriptions of the patched sources

import json
import os
import sys

source = sys.argv[1]
for path in sys.argv[2:]:
    with open(path) as handle:
        design = json.load(handle)

    # Point every RTL file, in the design and its bench, at the patched copy
    def patched(files):
        return [os.path.join(source, name) if name.startswith("rtl/") else name for name in files]

    design["files"] = patched(design["files"])
    design["bench"]["files"] = patched(design["bench"]["files"])
    out = os.path.join(source, os.path.basename(path))
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    moved = sum(name.startswith(source) for name in design["files"] + design["bench"]["files"])
    print(f"eco_design: {out} with {moved} files from {source}")
