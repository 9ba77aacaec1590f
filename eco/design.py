#!/usr/bin/env python3
"""Design description of the patched copy"""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.design) as source:
    design = json.load(source)

# point the RTL and the bench at the patched copy
def moved(path):
    if path == "tb" or path.startswith(("rtl/", "tb/")):
        return f"{args.copy}/{path}"
    return path

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

print(json.dumps(design, indent=2))
