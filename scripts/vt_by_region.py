#!/usr/bin/env python3
# ==============================================================================
# vt_by_region.py                           threshold flavours by region
# ==============================================================================

import argparse
import re
import sys

FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
NOT_COUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP|fake)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="SLVT, LVT and RVT cells of a placed DEF by floorplan region")
    parser.add_argument("def_file")
    parser.add_argument("--region", action="append", required=True, metavar="NAME:X0:X1",
                        help="a region by its x range in um, west to east")
    args = parser.parse_args()

    regions = []
    for text in args.region:
        try:
            name, low, high = text.split(":")
            regions.append((name, float(low), float(high)))
        except ValueError:
            print(f"vt_by_region: FAIL, cannot read region {text}")
            return 2
    try:
        lines = open(args.def_file).read().splitlines()
    except OSError as error:
        print(f"vt_by_region: FAIL, {error}")
        return 2

    units = None
    counts = {name: {vt: 0 for vt, _ in FLAVOURS} for name, _, _ in regions}
    outside = 0
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = COMPONENT.match(line)
        if not match:
            continue
        name, master, x, _ = match.groups()
        if NOT_COUNTED.match(master):
            continue
        flavour = next((vt for vt, suffix in FLAVOURS if master.endswith(suffix)), None)
        if flavour is None or units is None:
            print(f"vt_by_region: FAIL, cannot place {name} ({master})")
            return 2
        x_um = int(x) / units
        region = next((r for r, low, high in regions if low <= x_um < high), None)
        if region is None:
            outside += 1
            continue
        counts[region][flavour] += 1
    total = sum(sum(row.values()) for row in counts.values())
    if total == 0:
        print(f"vt_by_region: FAIL, no placed standard cell in {args.def_file}")
        return 2

    slvt = sum(row["SLVT"] for row in counts.values())
    print(f"{'region':12s} {'cells':>7s} {'SLVT':>6s} {'SLVT %':>7s} {'of all SLVT %':>14s}")
    for name, _, _ in regions:
        row = counts[name]
        cells = sum(row.values())
        print(f"{name:12s} {cells:7d} {row['SLVT']:6d} {100.0 * row['SLVT'] / max(cells, 1):7.2f} "
              f"{100.0 * row['SLVT'] / max(slvt, 1):14.1f}")
    print(f"{'all':12s} {total:7d} {slvt:6d} {100.0 * slvt / total:7.2f} {100.0:14.1f}")
    if outside:
        print(f"vt_by_region: FAIL, {outside} cells outside every region")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
