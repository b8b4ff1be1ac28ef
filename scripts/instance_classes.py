#!/usr/bin/env python3
# ==============================================================================
# instance_classes.py                       placed instances by class
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# Classes in the order they are tried: the layout names the cells it adds by
# a prefix, and synthesis names its own by number.
CLASSES = (
    ("fill, decap and taps", lambda cell, name: re.match(r"(FILLER|DECAP|TAPCELL)", cell)),
    ("SRAM macros", lambda cell, name: cell.startswith("fake")),
    ("flops", lambda cell, name: re.match(r"(SDFH|DFFHQN)", cell)),
    ("clock gates", lambda cell, name: cell.startswith("ICG")),
    ("clock buffers", lambda cell, name: re.match(r"(clkbuf_|core_clk_|sram_clock_|fab_clk_)", name)),
    ("hold buffers", lambda cell, name: name.startswith("hold")),
    ("port buffers", lambda cell, name: re.match(r"(input|output)\d", name)),
    ("scan enable tree", lambda cell, name: name.startswith("scan_en_tree")),
    ("repair buffers and inverters", lambda cell, name: re.match(r"(rebuffer|remap|load_slew|split|wire)\d", name)),
    ("tie cells", lambda cell, name: cell.startswith("TIE")),
    ("inverters of synthesis", lambda cell, name: cell.startswith("INV")),
    ("buffers of synthesis", lambda cell, name: cell.startswith("BUF")),
    ("logic of synthesis", lambda cell, name: True),
)


def classify(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M) or not re.search(r"^\s*endmodule", text, re.M):
        raise ValueError(f"{path}: no module")
    counts = {name: 0 for name, _ in CLASSES}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        for label, test in CLASSES:
            if test(cell, name):
                counts[label] += 1
                break
    if counts["flops"] == 0:
        raise ValueError(f"{path}: no flops")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Placed instances of a gate netlist by class.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        counts = classify(args.netlist)
    except (OSError, ValueError) as error:
        print(f"instance_classes: ERROR {error}")
        return 2
    placed = sum(count for label, count in counts.items() if label not in ("fill, decap and taps", "SRAM macros"))
    for label, _ in CLASSES:
        print(f"instance_classes: {label:30s} {counts[label]:7d}")
    print(f"instance_classes: {'placed cells':30s} {placed:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
