#!/usr/bin/env python3
"""Print design.json with the RTL, bench and data paths moved into the patched copy."""

import json
import sys


def main(source, folder):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [folder + "/" + path for path in design["files"]]
    design["inc"] = [folder + "/" + path for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [folder + "/" + path for path in design["bench"][key]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
