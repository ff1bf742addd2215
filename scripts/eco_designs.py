#!/usr/bin/env python3
"""Write a design description of a patched copy: every RTL, model and bench path that the copy holds points
into it, the rest stays as it is.

  eco_designs.py DESIGN.json COPY OUT.json
"""

import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    source, copy, out = sys.argv[1:4]
    with open(source) as stream:
        design = json.load(stream)
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["inc"] = [moved(path, copy) for path in design["inc"]]
    design["model"] = moved(design["model"], copy)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, copy) for path in bench[key]]
    inside = [path for path in design["files"] + bench["files"] if path.startswith(copy)]
    if not inside:
        print(f"eco_designs: no file of {source} is in {copy}")
        return 1
    with open(out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"eco_designs: {out}, {len(inside)} files from {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
