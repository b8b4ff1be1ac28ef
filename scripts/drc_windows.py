#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py                      DRC windows checked over sign-off runs
# ==============================================================================

import argparse
import csv
import glob
import json
import os
import re
import sys

import klayout.db as db

COLUMNS = 25
ROWS = 13

# Via layers V1 to V8 of the kit's GDS map. Vias are small and lie on the
# grid's straps and the cells' pins everywhere, so their extent in a window's
# GDS is the window and its halo, while wires and cells that cross its edge
# are kept whole.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Windows of one run
# ------------------------------------------------------------------------------

# A window's GDS holds the die's shapes near the window, and the window is
# found from the centre of its vias.
def window_of(path, die):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extent = db.DBox()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in VIA_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extent += region.bbox().to_dtype(layout.dbu)
    if extent.empty():
        raise InputError(f"{path}: no via")
    width, height = die
    column = int(extent.center().x // (width / COLUMNS))
    row = int(extent.center().y // (height / ROWS))
    if not (0 <= column < COLUMNS and 0 <= row < ROWS):
        raise InputError(f"{path}: window centre outside the die")
    return column, row


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise InputError(f"missing file {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise InputError(f"{report_path} holds no drc check")
    figures = check.get("figures", {})
    if "drc_violations" not in figures:
        raise InputError(f"{report_path} gives no drc_violations")
    violations = figures["drc_violations"]["value"]
    sampled = None
    for note in check.get("notes", []):
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if match:
            sampled = (int(match.group(1)), int(match.group(2)))
    if sampled is None:
        raise InputError(f"{report_path}: no note of the windows sampled")
    if sampled[1] != COLUMNS * ROWS:
        raise InputError(f"{report_path}: {sampled[1]} windows, {COLUMNS * ROWS} expected")
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
    if len(paths) != sampled[0]:
        raise InputError(f"{folder}: {len(paths)} window files, the report says {sampled[0]}")
    return check["status"], violations, paths


def die_size(path):
    layout = db.Layout()
    layout.read(path)
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="windows of the DRC deck checked over several sign-off runs")
    parser.add_argument("runs", nargs="+", help="sign-off run folders that ran the drc check")
    parser.add_argument("--out", help="write the summary here as well")
    parser.add_argument("--cells", help="CSV of cells (cell, x_um, y_um) whose windows must all be checked")
    args = parser.parse_args()

    lines = []
    checked = {}
    failed = False
    try:
        for folder in args.runs:
            status, violations, paths = read_run(folder)
            die = die_size(paths[0])
            windows = {window_of(path, die) for path in paths}
            if len(windows) != len(paths):
                raise InputError(f"{folder}: {len(paths)} window files fall in {len(windows)} windows")
            new = windows - set(checked)
            for window in windows:
                checked.setdefault(window, []).append(os.path.basename(folder.rstrip("/")))
            lines.append(f"{folder}: drc {status}, {violations} violations, {len(windows)} windows, "
                         f"{len(new)} not checked before, {len(checked)} checked so far")
            if status != "pass" or violations != 0:
                failed = True
    except InputError as error:
        print(f"drc_windows: FAIL, {error}")
        return 2

    lines.append("")
    lines.append(f"windows of {COLUMNS} x {ROWS}, x at the left, y = 0 at the bottom row; "
                 "'#' checked at least once, '.' never checked")
    for row in reversed(range(ROWS)):
        marks = "".join("#" if (column, row) in checked else "." for column in range(COLUMNS))
        lines.append(f"  row {row:2d}  {marks}")
    unchecked = [(column, row) for row in range(ROWS) for column in range(COLUMNS)
                 if (column, row) not in checked]
    lines.append("")
    lines.append(f"checked {len(checked)} of {COLUMNS * ROWS} windows, {len(unchecked)} never checked")
    if unchecked:
        lines.append("never checked (column, row): " + " ".join(f"{c},{r}" for c, r in unchecked))

    # Windows that hold a listed cell, such as an ECO's new cells
    missed_cells = []
    if args.cells:
        try:
            with open(args.cells) as handle:
                rows = list(csv.DictReader(handle))
        except OSError as error:
            print(f"drc_windows: FAIL, {error}")
            return 2
        if not rows:
            print(f"drc_windows: FAIL, {args.cells} lists no cell")
            return 2
        width, height = die
        held = {}
        for row in rows:
            try:
                window = (int(float(row["x_um"]) // (width / COLUMNS)), int(float(row["y_um"]) // (height / ROWS)))
            except (KeyError, ValueError):
                print(f"drc_windows: FAIL, {args.cells}: cannot read {row}")
                return 2
            held.setdefault(window, []).append(row["cell"])
        missed_cells = sorted(window for window in held if window not in checked)
        lines.append(f"{len(rows)} listed cells in {len(held)} windows, {len(held) - len(missed_cells)} of them checked")
        if missed_cells:
            lines.append("windows with listed cells never checked (column, row): "
                         + " ".join(f"{c},{r}" for c, r in missed_cells))

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("generated by scripts/drc_windows.py\n\n" + text)
    if failed:
        print("drc_windows: FAIL, a run found violations or did not pass")
        return 1
    if missed_cells:
        print(f"drc_windows: FAIL, {len(missed_cells)} windows with listed cells were never checked")
        return 1
    print("drc_windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
