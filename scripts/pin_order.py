#!/usr/bin/env python3
# ==============================================================================
# pin_order.py                              pin order of each edge from DEF
# ==============================================================================
#
# python3 scripts/pin_order.py FINAL.def OUT_FOLDER
#
# Writes pin_order_north.csv, _south, _east and _west. North and south are in
# order from west to east, east and west from north to south.

import os
import sys

EDGES = ("north", "south", "east", "west")
COLUMNS = "port,direction,edge,order,x_um,y_um,layer,width_um"


def fail(text):
    print(f"pin_order: FAIL, {text}")
    sys.exit(2)


# ------------------------------------------------------------------------------
# DEF header and PINS section
# ------------------------------------------------------------------------------

def read_def(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    design = None
    units = None
    die = None
    statements = []
    expected = None
    inside = False
    pending = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(points) != 4:
                        fail(f"line {number}: the die is not one rectangle")
                    die = points
                elif words[0] == "PINS":
                    expected = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            pending.extend(words)
            if pending[-1] == ";":
                statements.append((number, pending[:-1]))
                pending = []
    if expected is None:
        fail(f"{path} has no PINS section")
    if pending:
        fail(f"unterminated pin statement before END PINS: {' '.join(pending)}")
    if design is None or units is None or die is None:
        fail(f"{path} lacks DESIGN, UNITS or DIEAREA ahead of PINS")
    if len(statements) != expected:
        fail(f"PINS announces {expected} pins, {len(statements)} found")
    return design, units, die, statements


def point(words, at, number):
    if words[at] != "(" or words[at + 3] != ")":
        fail(f"line {number}: expected ( X Y ) at '{' '.join(words[at:at + 4])}'")
    return int(words[at + 1]), int(words[at + 2])


def parse_pin(number, words):
    if words[0] != "-":
        fail(f"line {number}: unparsed pin statement '{' '.join(words[:4])}'")
    pin = {"port": words[1], "direction": None, "use": "SIGNAL", "layer": None,
           "box": None, "place": None, "ports": 0}
    at = 2
    while at < len(words):
        if words[at] != "+":
            fail(f"line {number}: unparsed word '{words[at]}' in pin {pin['port']}")
        key = words[at + 1]
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at + 2]
            at += 3
        elif key == "SPECIAL":
            at += 2
        elif key == "PORT":
            pin["ports"] += 1
            at += 2
        elif key == "LAYER":
            if pin["layer"] is not None:
                fail(f"line {number}: pin {pin['port']} has more than one shape")
            pin["layer"] = words[at + 2]
            low = point(words, at + 3, number)
            high = point(words, at + 7, number)
            pin["box"] = low + high
            at += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            pin["place"] = point(words, at + 2, number)
            orient = words[at + 6]
            if orient != "N":
                fail(f"line {number}: pin {pin['port']} has orientation {orient}, only N is read")
            at += 7
        else:
            fail(f"line {number}: unparsed key '+ {key}' in pin {pin['port']}")
    if pin["ports"] > 1:
        fail(f"line {number}: pin {pin['port']} has {pin['ports']} ports")
    if pin["use"] not in ("POWER", "GROUND") and (pin["box"] is None or pin["place"] is None):
        fail(f"line {number}: pin {pin['port']} has no shape or no place")
    return pin


# ------------------------------------------------------------------------------
# Edge, order and coordinates
# ------------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py FINAL.def OUT_FOLDER")
    def_path, out = sys.argv[1], sys.argv[2]
    design, units, die, statements = read_def(def_path)
    die_lx, die_ly, die_ux, die_uy = die

    rows = {edge: [] for edge in EDGES}
    skipped = 0
    for number, words in statements:
        pin = parse_pin(number, words)
        if pin["use"] in ("POWER", "GROUND"):
            skipped += 1
            continue
        x, y = pin["place"]
        lx, ly, ux, uy = pin["box"]
        lx, ly, ux, uy = x + lx, y + ly, x + ux, y + uy
        touching = [edge for edge, hit in (("north", uy == die_uy), ("south", ly == die_ly),
                                           ("east", ux == die_ux), ("west", lx == die_lx)) if hit]
        if len(touching) != 1:
            fail(f"pin {pin['port']} touches {len(touching)} edges of the die")
        edge = touching[0]
        width = ux - lx if edge in ("north", "south") else uy - ly
        rows[edge].append({"port": pin["port"], "direction": (pin["direction"] or "").lower(),
                           "x": (lx + ux) / 2 / units, "y": (ly + uy) / 2 / units,
                           "layer": pin["layer"], "width": width / units})

    os.makedirs(out, exist_ok=True)
    for edge in EDGES:
        if edge in ("north", "south"):
            rows[edge].sort(key=lambda row: (row["x"], row["port"]))
            along = "west to east"
        else:
            rows[edge].sort(key=lambda row: (-row["y"], row["port"]))
            along = "north to south"
        with open(os.path.join(out, f"pin_order_{edge}.csv"), "w") as handle:
            handle.write(f"# Generated by scripts/pin_order.py from the final DEF of {design}, "
                         f"{edge} edge, order {along}; do not edit\n")
            handle.write(COLUMNS + "\n")
            for order, row in enumerate(rows[edge], 1):
                handle.write(f"{row['port']},{row['direction']},{edge},{order},{row['x']:.3f},"
                             f"{row['y']:.3f},{row['layer']},{row['width']:.3f}\n")

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    print(f"pin_order: {counts} pins from {def_path}" + (f", {skipped} supply pins left out" if skipped else ""))


if __name__ == "__main__":
    main()
