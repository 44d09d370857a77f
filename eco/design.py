#!/usr/bin/env python3
# Design description of the patched sources: every path under SOURCE, the specification in place
import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open(f"{source}/design.json"))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
