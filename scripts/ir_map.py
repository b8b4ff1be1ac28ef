#!/usr/bin/env python3
# ==============================================================================
# ir_map.py                                 static IR drop map of both rails
# ==============================================================================

import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib

RAILS = ("VDD", "VSS")
MACROS = ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")

LIMIT_PCT = 2.4
AIM_PCT = 2.2

PIXELS_PER_UM = 3
BIN_UM = 1.0
MARGIN = 16
TEXT_SCALE = 2


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line}: cannot read '{text}' as a number") from None


def read_rail(path, rail, supply):
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path} is empty")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError(f"{path} has no column {', '.join(missing)}")
        at = {column: header.index(column) for column in COLUMNS}
        points = {}
        for line, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields where the header has {len(header)}")
            if row[at["Terminal"]] != rail:
                raise InputError(f"{path}:{line}: terminal {row[at['Terminal']]} on the {rail} rail")
            x = number(row[at["X location"]], path, line)
            y = number(row[at["Y location"]], path, line)
            volts = number(row[at["Voltage"]], path, line)
            drop_mv = 1000.0 * ((supply - volts) if rail == "VDD" else volts)
            name = row[at["Instance"]]
            if name not in points or drop_mv > points[name][2]:
                points[name] = (x, y, drop_mv)
    if not points:
        raise InputError(f"{path} holds no instances")
    return points


# Only the COMPONENTS section is read, which ends long before the nets.
def read_components(path):
    masters = {}
    placed = []
    units = None
    die = None
    with open(need_file(path)) as handle:
        statement = []
        inside = False
        for line_number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "UNITS":
                    units = number(words[3], path, line_number)
                elif words[0] == "DIEAREA":
                    die = [number(word, path, line_number) for word in words[1:] if word not in ("(", ")", ";")]
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 4:
                raise InputError(f"{path}:{line_number}: cannot read component {' '.join(statement)}")
            name, master = statement[1], statement[2]
            masters[name] = master
            if master in MACROS:
                for status in ("PLACED", "FIXED"):
                    if status in statement:
                        at = statement.index(status)
                        x = number(statement[at + 2], path, line_number)
                        y = number(statement[at + 3], path, line_number)
                        placed.append((name, master, x, y, statement[at + 5]))
                        break
                else:
                    raise InputError(f"{path}:{line_number}: macro {name} is not placed")
            statement = []
        else:
            raise InputError(f"{path} has no complete COMPONENTS section")
    if units is None or die is None or len(die) != 4:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    if not placed:
        raise InputError(f"{path} places none of {', '.join(MACROS)}")
    die = [value / units for value in die]
    macros = [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]
    return masters, macros, die


def read_macro_sizes(lef_folder):
    sizes = {}
    for master in MACROS:
        path = need_file(os.path.join(lef_folder, f"{master}.lef"))
        inside = False
        with open(path) as handle:
            for line_number, line in enumerate(handle, start=1):
                words = line.split()
                if words[:2] == ["MACRO", master]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{line_number}: cannot read SIZE")
                    sizes[master] = (number(words[1], path, line_number), number(words[3], path, line_number))
                    break
        if master not in sizes:
            raise InputError(f"{path} gives no SIZE for {master}")
    return sizes


def read_bumps(path):
    bumps = {rail: [] for rail in RAILS}
    with open(need_file(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["net", "x_um", "y_um", "pad_um"]:
            raise InputError(f"{path}: header {header}, not net,x_um,y_um,pad_um")
        for line, row in enumerate(reader, start=2):
            if len(row) != 4 or row[0] not in RAILS:
                raise InputError(f"{path}:{line}: cannot read {','.join(row)}")
            bumps[row[0]].append(tuple(number(value, path, line) for value in row[1:]))
    for rail in RAILS:
        if not bumps[rail]:
            raise InputError(f"{path} has no {rail} bump")
    return bumps


# The feed points are sources.VDD and sources.VSS, under [power] in a sign-off
# configuration or at the top of the grid script's own file.
def read_sources(path):
    with open(need_file(path), "rb") as handle:
        try:
            table = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise InputError(f"{path}: {error}") from None
    sources = table.get("power", table).get("sources")
    if not isinstance(sources, dict):
        raise InputError(f"{path} has no sources table")
    points = {}
    for rail in RAILS:
        entries = sources.get(rail)
        if not entries:
            raise InputError(f"{path} has no sources.{rail}")
        for entry in entries:
            if len(entry) != 3 or not all(isinstance(value, (int, float)) for value in entry[1:]):
                raise InputError(f"{path}: cannot read source {entry} of {rail}")
        points[rail] = [(float(x), float(y)) for _, x, y in entries]
    return points


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 leftmost, and an
# eighth row for the descenders
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "00000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "020006020202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E11111E1010",
    "q": "00000F11110F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "00001111110F010E", "z": "00001F0204081F",
    " ": "00000000000000", ".": "00000000000C0C", ",": "000000000C0408", "%": "18190204081303",
    "-": "0000001F000000", "+": "0004041F040400", "(": "02040808080402", ")": "08040202020408",
    ":": "000C0C000C0C00", "/": "00010204081000", "_": "0000000000001F", "=": "00001F001F0000",
    "[": "0E08080808080E", "]": "0E02020202020E", "$": "040F140E051E04", "?": "0E110102040004",
}


class Canvas:
    def __init__(self, width, height, background):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(background) * (width * height))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            at = 3 * (y * self.width + x)
            self.pixels[at:at + 3] = bytes(rgb)

    def fill(self, left, top, width, height, rgb):
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(left + width, self.width), min(top + height, self.height)
        if right <= left:
            return
        run = bytes(rgb) * (right - left)
        for y in range(top, bottom):
            at = 3 * (y * self.width + left)
            self.pixels[at:at + len(run)] = run

    def frame(self, left, top, width, height, rgb, thickness=1):
        self.fill(left, top, width, thickness, rgb)
        self.fill(left, top + height - thickness, width, thickness, rgb)
        self.fill(left, top, thickness, height, rgb)
        self.fill(left + width - thickness, top, thickness, height, rgb)

    def text(self, left, top, words, rgb, scale=TEXT_SCALE):
        for index, char in enumerate(words):
            pattern = GLYPHS.get(char, GLYPHS["?"])
            for row in range(len(pattern) // 2):
                bits = int(pattern[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(left + (6 * index + column) * scale, top + row * scale, scale, scale, rgb)
        return 6 * len(words) * scale

    def save(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                        for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def text_width(words, scale=TEXT_SCALE):
    return 6 * len(words) * scale


def cross(canvas, x, y):
    canvas.fill(x - 6, y - 1, 13, 3, (0, 0, 0))
    canvas.fill(x - 1, y - 6, 3, 13, (0, 0, 0))
    canvas.fill(x - 5, y, 11, 1, (255, 255, 255))
    canvas.fill(x, y - 5, 1, 11, (255, 255, 255))


# Blue through teal to yellow at the aim and orange at the limit. Over the
# limit the scale jumps to red and runs to magenta, so that a square over the
# limit never reads as one just under it.
def colour(drop_pct, top_pct):
    if drop_pct > LIMIT_PCT:
        stops = [(LIMIT_PCT, (200, 20, 20)), (max(top_pct, LIMIT_PCT + 0.01), (240, 90, 240))]
    else:
        stops = [(0.0, (15, 25, 110)), (0.4 * AIM_PCT, (20, 120, 180)), (0.75 * AIM_PCT, (40, 175, 110)),
                 (AIM_PCT, (235, 220, 50)), (LIMIT_PCT, (250, 150, 30))]
    level = min(max(drop_pct, stops[0][0]), stops[-1][0])
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# ------------------------------------------------------------------------------
# Worst instances
# ------------------------------------------------------------------------------

def worst_instances(points, masters, count):
    ranked = []
    for name, (x, y, drop_mv) in points.items():
        if name not in masters:
            raise InputError(f"instance {name} of the IR results is not in the DEF")
        if masters[name].startswith(PHYSICAL):
            continue
        ranked.append((drop_mv, name, x, y))
    ranked.sort(key=lambda item: (-item[0], item[1]))
    return ranked[:count]


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_worst(path, rails, masters, supply, label):
    lines = []
    for rail, points in rails.items():
        side = "highest supply drop" if rail == "VDD" else "highest ground bounce"
        lines.append(f"The ten instances with the {side} on {rail} in {label} are listed below, "
                     f"in % of {supply:g} V. Filler, tap and decap cells are left out, since they draw "
                     f"no current of their own.")
        lines.append("")
        rows = []
        for drop_mv, name, x, y in worst_instances(points, masters, 10):
            rows.append([f"``{name.replace(chr(92), '')}``", masters[name], f"{x:.3f}", f"{y:.3f}",
                         f"{drop_mv:.2f}", f"{drop_mv / 10.0 / supply:.3f}"])
        lines += rst_table(["instance", "master", "x (um)", "y (um)", "drop (mV)", "drop (%)"], rows)
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

def draw_map(path, rails, macros, sizes, bumps, sources, die, supply, top_mv, title):
    panel_width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    panel_height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
    line_height = 9 * TEXT_SCALE
    bar_width = 26
    bar_left = MARGIN + panel_width + 30 + text_width("00.0 mV ")
    width = bar_left + bar_width + 10 + text_width("2.40% limit") + MARGIN
    panel_tops = []
    top = MARGIN + line_height + 10
    for _ in RAILS:
        top += line_height + 4
        panel_tops.append(top)
        top += panel_height + line_height + 14
    legend_top = top
    height = legend_top + line_height + MARGIN
    canvas = Canvas(width, height, (255, 255, 255))
    ink = (20, 20, 20)
    top_pct = top_mv / 10.0 / supply

    canvas.text(MARGIN, MARGIN, title, ink)

    def to_pixel(left, top, x_um, y_um):
        return (left + int((x_um - die[0]) * PIXELS_PER_UM),
                top + panel_height - 1 - int((y_um - die[1]) * PIXELS_PER_UM))

    # Rails
    for rail, top in zip(RAILS, panel_tops):
        left = MARGIN
        canvas.fill(left, top, panel_width, panel_height, (60, 60, 60))
        bins = {}
        for x, y, drop_mv in rails[rail].values():
            key = (int(x // BIN_UM), int(y // BIN_UM))
            bins[key] = max(bins.get(key, -1e9), drop_mv)
        step = int(BIN_UM * PIXELS_PER_UM)
        for (column, row), drop_mv in bins.items():
            x_pixel, y_pixel = to_pixel(left, top, column * BIN_UM, (row + 1) * BIN_UM)
            canvas.fill(x_pixel, y_pixel + 1, step, step, colour(drop_mv / 10.0 / supply, top_pct))

        # The solver gives a macro one node, so its whole outline takes that drop.
        for name, master, x, y, orient in macros:
            if name not in rails[rail]:
                raise InputError(f"macro {name} is not in the {rail} results")
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            x_pixel, y_pixel = to_pixel(left, top, x, y + size_y)
            box = (x_pixel, y_pixel + 1, int(size_x * PIXELS_PER_UM), int(size_y * PIXELS_PER_UM))
            canvas.fill(*box, colour(rails[rail][name][2] / 10.0 / supply, top_pct))
            canvas.frame(*box, (215, 215, 215))

        for x, y, pad in bumps[rail]:
            x_pixel, y_pixel = to_pixel(left, top, x - pad / 2, y + pad / 2)
            canvas.frame(x_pixel, y_pixel + 1, int(pad * PIXELS_PER_UM), int(pad * PIXELS_PER_UM),
                         (255, 255, 255), 2)
        for x, y in sources[rail]:
            x_pixel, y_pixel = to_pixel(left, top, x, y)
            canvas.fill(x_pixel - 1, y_pixel - 1, 3, 3, (0, 0, 0))

        _, (x, y, worst_mv) = max(rails[rail].items(), key=lambda item: item[1][2])
        x_pixel, y_pixel = to_pixel(left, top, x, y)
        cross(canvas, x_pixel, y_pixel)
        canvas.frame(left - 1, top - 1, panel_width + 2, panel_height + 2, ink)

        canvas.text(left, top - line_height - 2, rail, ink)
        canvas.text(left, top + panel_height + 6,
                    f"worst {worst_mv:.1f} mV ({worst_mv / 10.0 / supply:.2f}%) at ({x:.1f}, {y:.1f}) um", ink)

    # Colour bar, one scale for both rails
    bar_top = panel_tops[0]
    bar_height = panel_tops[-1] + panel_height - bar_top
    for offset in range(bar_height):
        level = top_pct * (1.0 - offset / (bar_height - 1))
        canvas.fill(bar_left, bar_top + offset, bar_width, 1, colour(level, top_pct))
    canvas.frame(bar_left - 1, bar_top - 1, bar_width + 2, bar_height + 2, ink)

    def bar_y(pct):
        return bar_top + int(round((1.0 - pct / top_pct) * (bar_height - 1)))

    tick_pct = 0.5 if top_pct <= 4.0 else 1.0
    level = 0.0
    while level <= top_pct + 1e-9:
        y = bar_y(level)
        canvas.fill(bar_left - 6, y, 6, 1, ink)
        millivolts = f"{level * supply * 10.0:.1f} mV"
        canvas.text(bar_left - 8 - text_width(millivolts), y - 7, millivolts, ink)
        level += tick_pct
    for pct, name in ((LIMIT_PCT, "limit"), (AIM_PCT, "aim")):
        y = bar_y(pct)
        canvas.fill(bar_left - 4, y, bar_width + 10, 2, ink)
        canvas.text(bar_left + bar_width + 10, y - 7, f"{pct:.2f}% {name}", ink)
    level = 0.0
    while level <= top_pct + 1e-9:
        y = bar_y(level)
        if min(abs(level - LIMIT_PCT), abs(level - AIM_PCT)) > 0.12:
            canvas.fill(bar_left + bar_width, y, 6, 1, ink)
            canvas.text(bar_left + bar_width + 10, y - 7, f"{level:.1f}%", ink)
        level += tick_pct

    # Legend
    x = MARGIN
    y = legend_top
    canvas.fill(x, y, 16, 14, (60, 60, 60))
    canvas.frame(x, y, 16, 14, (255, 255, 255), 2)
    x += 22 + canvas.text(x + 22, y, "bump pad", ink) + 24
    canvas.fill(x, y, 16, 14, (60, 60, 60))
    canvas.fill(x + 7, y + 6, 3, 3, (0, 0, 0))
    x += 22 + canvas.text(x + 22, y, "feed point", ink) + 24
    canvas.fill(x, y, 16, 14, (60, 60, 60))
    cross(canvas, x + 8, y + 7)
    x += 22 + canvas.text(x + 22, y, "worst", ink) + 24
    canvas.fill(x, y, 16, 14, colour(0.6 * AIM_PCT, top_pct))
    canvas.frame(x, y, 16, 14, (215, 215, 215))
    x += 22 + canvas.text(x + 22, y, "SRAM macro", ink) + 24
    canvas.fill(x, y, 16, 14, (60, 60, 60))
    canvas.text(x + 22, y, "no instance", ink)

    canvas.save(path)
    return width, height


def main():
    parser = argparse.ArgumentParser(description="IR drop map and worst instances of a sign-off run")
    parser.add_argument("run", help="sign-off run folder, holding ir/ and layout/final.def")
    parser.add_argument("png", help="map to write")
    parser.add_argument("rst", help="table of the worst instances to write")
    parser.add_argument("--def", dest="def_file", help="layout of the run (default RUN/layout/final.def)")
    parser.add_argument("--bumps", default="build/flow/bumps.csv")
    parser.add_argument("--sources", default="signoff/fayalite_cp.database.toml",
                        help="TOML file with sources.VDD and sources.VSS")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--top-mv", type=float, default=28.0, help="top of the colour scale")
    parser.add_argument("--title", default="")
    options = parser.parse_args()

    try:
        rails = {rail: read_rail(os.path.join(options.run, "ir", f"{rail}.voltage.csv"), rail, options.supply)
                 for rail in RAILS}
        masters, macros, die = read_components(options.def_file or os.path.join(options.run, "layout/final.def"))
        sizes = read_macro_sizes(options.lef)
        bumps = read_bumps(options.bumps)
        sources = read_sources(options.sources)
        label = options.title or os.path.basename(os.path.normpath(options.run))
        write_worst(options.rst, rails, masters, options.supply, label)
        title = f"Static IR drop at virus power, {label}"
        width, height = draw_map(options.png, rails, macros, sizes, bumps, sources, die,
                                 options.supply, options.top_mv, title)
    except InputError as error:
        print(f"ir_map: FAIL, {error}")
        sys.exit(1)

    for rail, points in rails.items():
        name, (x, y, drop_mv) = max(points.items(), key=lambda item: item[1][2])
        over = sum(1 for _, _, value in points.values() if value / 10.0 / options.supply > LIMIT_PCT)
        print(f"{rail}: worst {drop_mv:.2f} mV ({drop_mv / 10.0 / options.supply:.3f}%) at "
              f"{name.replace(chr(92), '')} ({x:.3f}, {y:.3f}), {over} of {len(points)} instances over {LIMIT_PCT}%")
    print(f"ir_map: {options.png} ({width} x {height}), {options.rst}")


if __name__ == "__main__":
    main()
