#!/usr/bin/env python3
# ==============================================================================
# eco_design.py                   design description of a patched copy
# ==============================================================================
"""Print design.json with its RTL and bench files taken from a patched copy."""

import json
import os
import sys


def moved(path, copy):
    candidate = os.path.join(copy, path)
    if path.startswith(("rtl/", "tb/")) and os.path.exists(candidate):
        return candidate
    return path


def main():
    source, copy = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], copy)
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.exists(path)]
    if missing:
        sys.exit("eco_design: missing " + " ".join(missing))
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
