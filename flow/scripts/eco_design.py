"""Writes the design description of the patched copy: every source, bench and case path
points into the copy, and the specification stays the project's own."""

import json
import sys

copy_root, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(f"{copy_root}/design.json"))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
