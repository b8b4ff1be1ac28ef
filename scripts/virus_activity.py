#!/usr/bin/env python3
# ==============================================================================
# virus_activity.py                   macro enables, unit toggles and virus duty
# ==============================================================================

import argparse
import json
import os
import re
import sys

SET_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TRAILER = "foreach {objects setter}"

# Macro instances by use, and the enable pins that the models sample. Every
# enable is active high.
MACROS = (
    ("ring", "fakeram_256x128", "u_ring.g_bank[{}].u_bank.u_ram", 2,
     ("clk",), (("access", "ce_in", 1), ("write", "we_in", 1))),
    ("payload", "fakeregfile_64x64", "u_dispatch.g_payload[{}].u_bank.u_regfile", 2,
     ("rclk", "wclk"), (("read", "ren_in", 1), ("write", "wen_in", 1))),
    ("scoreboard", "fakeregfile_128x64", "u_scoreboard.g_bank[{}].u_pipe.u_bank.u_regfile", 8,
     ("rclk", "wclk"), (("read", "ren_in", 1), ("write", "wen_in", 1))),
)

CORE_CLOCK = "core_clk"
FABRIC_CLOCK = "fab_clk"

# Registers by the names that synthesis gives them. The flops of the kit hold
# the value on Q or on the inverted QN.
LANE_VALID = "u_completion.lane_valid[{}]$_DFF_P_"
WINDOW_VALID = "u_window.valid[{}]$_DFF_P_"
WINDOW_DEPTH = 24
FABRIC_STAGES = (
    ("input", "u_fabric_pipe.g_slice[{}].input_slice[{}]$_DFF_P_"),
    ("output", "u_fabric_pipe.g_slice[{}].output_slice[{}]$_DFF_P_"),
)
FABRIC_SLICES = 8
FABRIC_SLICE_WIDTH = 64

# Probabilities in the activity file carry about six digits
TOLERANCE = 1e-4

# Cells outside the units, by the prefix that the flow gives their names
GROUPS = (
    ("clock tree", re.compile(r"^(clkbuf_|core_clk_|sram_clock_)")),
    ("hold, repair and port buffers",
     re.compile(r"^(hold\d|rebuffer\d|remap\d|input\d|output\d|load_slew\d|scan_en_tree_)")),
    ("logic named by synthesis", re.compile(r"^_\d+_$")),
)

FIGURES = (
    ("virus_tasks_per_cycle", "tasks dispatched a cycle"),
    ("virus_completions_per_cycle", "completions a cycle"),
    ("virus_two_completion_cycles_pct", "cycles with two completions (%)"),
    ("virus_banks_per_cycle", "banks named by tasks taken or completed a cycle"),
    ("virus_busy_banks_per_cycle", "banks named or holding a parked lookup a cycle"),
    ("virus_held_window_tasks", "tasks held in the window a cycle, at least"),
)

WINDOW = (
    ("virus_start_ns", "virus window start (ns)"),
    ("virus_end_ns", "virus window end (ns)"),
)


class InputError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(path):
    activity = {}
    with open(need_file(path)) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    depth = None
    for number, line in enumerate(lines, start=1):
        if depth is not None:
            depth += line.count("{") - line.count("}")
            continue
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith(TRAILER):
            depth = line.count("{") - line.count("}")
            continue
        match = SET_LINE.match(line)
        if not match:
            raise InputError(f"{path}:{number}: cannot parse '{line[:120]}'")
        name = tcl_unescape(match.group(1))
        try:
            toggles, high = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read the numbers of {name}") from None
        if toggles < 0 or not 0.0 <= high <= 1.0:
            raise InputError(f"{path}:{number}: {name} has {toggles} toggles/s, probability {high}")
        if name in activity:
            raise InputError(f"{path}:{number}: {name} given twice")
        activity[name] = (toggles, high)
    if depth is None or depth != 0:
        raise InputError(f"{path}: the closing block that applies the activity is missing or unbalanced")
    if not activity:
        raise InputError(f"{path}: no activity lines")
    return activity


def read_figures(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    figures = {}
    if path.endswith(".json"):
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}") from None
        for name, value in report.get("figures", {}).items():
            if name.startswith("bench_") and not name.startswith(("bench_min_", "bench_max_")):
                figures[name[len("bench_"):]] = value
            elif name == "workload_ns":
                figures[name] = value
    else:
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                try:
                    figures[fields[1]] = float(fields[2])
                except ValueError:
                    raise InputError(f"{path}: cannot read figure line '{line}'") from None
    missing = [name for name, _ in FIGURES + WINDOW if name not in figures]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    return figures


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

def pin(activity, name):
    if name not in activity:
        raise InputError(f"no activity for pin {name}")
    return activity[name]


def register(activity, name):
    for output, inverted in (("Q", False), ("QN", True)):
        key = f"{name}.{output}"
        if key in activity:
            toggles, high = activity[key]
            return key, toggles, 1.0 - high if inverted else high
    raise InputError(f"no activity for register {name} (pin Q or QN)")


def hertz_of(activity, clock):
    toggles = pin(activity, clock)[0]
    if toggles <= 0:
        raise InputError(f"{clock} never toggles")
    return toggles / 2.0


def macro_duty(activity):
    rows = []
    for use, cell, pattern, count, clocks, enables in MACROS:
        for index in range(count):
            instance = pattern.format(index)
            for clock in clocks:
                if pin(activity, f"{instance}.{clock}")[0] <= 0:
                    raise InputError(f"clock pin {instance}.{clock} never toggles")
            duty = {}
            for role, name, level in enables:
                high = pin(activity, f"{instance}.{name}")[1]
                duty[role] = high if level else 1.0 - high
            rows.append((use, index, cell, instance, duty))
    return rows


def unit_of(name):
    if "." not in name:
        return "ports"
    first = name.split(".", 1)[0]
    if first.startswith("u_"):
        return first
    for group, pattern in GROUPS:
        if pattern.match(first):
            return group
    return "other top-level cells"


def unit_toggles(activity):
    units = {}
    for name, (toggles, _) in activity.items():
        pins, total = units.get(unit_of(name), (0, 0.0))
        units[unit_of(name)] = (pins + 1, total + toggles)
    return sorted(units.items(), key=lambda item: -item[1][1])


def core_hz(activity):
    return hertz_of(activity, CORE_CLOCK)


# ------------------------------------------------------------------------------
# Virus conditions
# ------------------------------------------------------------------------------

# The pick takes a second completion only together with a first, and in legal
# traffic every picked completion loads its lane, so lane 1's duty is the share
# of cycles with two completions. A completion that fails its engine check
# leaves its lane empty, and a lane 1 duty above lane 0's is refused.
def lane_shares(activity):
    lanes = [register(activity, LANE_VALID.format(lane)) for lane in range(2)]
    (first_pin, _, first), (second_pin, _, second) = lanes
    if second > first + TOLERANCE:
        raise InputError(f"{second_pin} gives lane 1 valid for {100 * second:.2f}% of the window, more than "
                         f"lane 0 ({first_pin}, {100 * first:.2f}%), so two completions cannot be counted")
    return {"pins": [first_pin, second_pin], "lane0": first, "lane1": second,
            "one": first - second, "two": second}


def window_duty(activity):
    return [register(activity, WINDOW_VALID.format(entry)) for entry in range(WINDOW_DEPTH)]


# A ring bank writes only while its chip enable is high, so the read duty is
# the chip enable duty less the write duty.
def ring_duty(activity, duty):
    rows = []
    for use, index, _, instance, share in duty:
        if use != "ring":
            continue
        access, write = share["access"], share["write"]
        if write > access + TOLERANCE:
            raise InputError(f"{instance}.we_in high for {100 * write:.2f}% of the window, longer than "
                             f"{instance}.ce_in ({100 * access:.2f}%)")
        rows.append((index, instance, max(access - write, 0.0), write))
    return rows


def fabric_rates(activity):
    hertz = hertz_of(activity, FABRIC_CLOCK)
    stages = []
    for stage, pattern in FABRIC_STAGES:
        rates = []
        for slice_index in range(FABRIC_SLICES):
            for bit in range(FABRIC_SLICE_WIDTH):
                _, toggles, _ = register(activity, pattern.format(slice_index, bit))
                rates.append(toggles / hertz)
        stages.append((stage, pattern.format("S", "B"), len(rates), sum(rates) / len(rates), min(rates)))
    return hertz, stages


# The pass-through stages come last because they hold most of the pins
def conditions(activity):
    duty = macro_duty(activity)
    found = {"lanes": lane_shares(activity), "ring": ring_duty(activity, duty),
             "window": window_duty(activity)}
    found["fabric_hz"], found["fabric"] = fabric_rates(activity)
    return found


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bank_rows(duty):
    rows = []
    for use, index, _, _, share in duty:
        if use == "scoreboard":
            rows.append((str(index), f"{100 * share['read']:.1f}", f"{100 * share['write']:.1f}"))
    return rows


def duty_rows(duty):
    rows = []
    for use, index, cell, _, share in duty:
        roles = " ".join(f"{role} {100 * value:.1f}" for role, value in share.items())
        rows.append((f"{use} {index}", cell, roles))
    return rows


def unit_rows(units, hertz):
    rows = []
    for unit, (pins, total) in units:
        rows.append((unit, str(pins), f"{total / 1e9:.2f}", f"{total / pins / hertz:.3f}"))
    return rows


def bank_totals(duty):
    reads = sum(share["read"] for use, _, _, _, share in duty if use == "scoreboard")
    writes = sum(share["write"] for use, _, _, _, share in duty if use == "scoreboard")
    return reads, writes


def lane_rows(lanes):
    return [
        ("lane 0 loaded", f"{100 * lanes['lane0']:.1f}", lanes["pins"][0]),
        ("lane 1 loaded, so both lanes", f"{100 * lanes['two']:.1f}", lanes["pins"][1]),
        ("one lane alone", f"{100 * lanes['one']:.1f}", "both"),
    ]


def window_rows(window):
    return [(str(entry), f"{100 * high:.1f}", name) for entry, (name, _, high) in enumerate(window)]


def ring_rows(ring):
    return [(str(index), f"{100 * read:.1f}", f"{100 * write:.1f}", f"{instance}.ce_in, .we_in")
            for index, instance, read, write in ring]


def fabric_rows(fabric):
    return [(stage, str(count), f"{mean:.3f}", f"{least:.3f}", f"{name}.Q or .QN")
            for stage, name, count, mean, least in fabric]


def print_conditions(found):
    window = found["window"]
    print()
    print("Completion lanes, share of the window (%)")
    for line in table(("lanes", "share", "pin"), lane_rows(found["lanes"])):
        print(line)
    print()
    print("Window entries, share of the window with the valid bit set (%)")
    for line in table(("entry", "valid", "pin"), window_rows(window)):
        print(line)
    print(f"least {100 * min(high for _, _, high in window):.1f}, "
          f"entries valid a cycle {sum(high for _, _, high in window):.2f} of {WINDOW_DEPTH}")
    print()
    print("Ring banks, share of the window reading and writing (%)")
    for line in table(("bank", "read", "write", "pins"), ring_rows(found["ring"])):
        print(line)
    print()
    print(f"Pass-through registers, toggles per fabric cycle at {found['fabric_hz'] / 1e6:.1f} MHz")
    for line in table(("stage", "registers", "mean", "least", "pins"), fabric_rows(found["fabric"])):
        print(line)


def print_report(path, activity):
    hertz = core_hz(activity)
    duty = macro_duty(activity)
    units = unit_toggles(activity)
    reads, writes = bank_totals(duty)
    print(f"{path}: {len(activity)} pins, core clock {hertz / 1e6:.1f} MHz")
    print()
    print("Scoreboard banks, share of the window with the port enabled (%)")
    for line in table(("bank", "read", "write"), bank_rows(duty)):
        print(line)
    print(f"banks reading a cycle {reads:.2f}, writing a cycle {writes:.2f}")
    print()
    print("Macro enable duty (%)")
    for line in table(("macro", "cell", "duty"), duty_rows(duty)):
        print(line)
    print()
    print("Toggle rate by unit")
    for line in table(("unit", "pins", "Gtoggles/s", "toggles/pin/cycle"), unit_rows(units, hertz)):
        print(line)
    print_conditions(conditions(activity))


def write_summary(out, activity_path, activity, figures_path, figures):
    hertz = core_hz(activity)
    duty = macro_duty(activity)
    units = unit_toggles(activity)
    reads, writes = bank_totals(duty)
    start, end = float(figures["virus_start_ns"]), float(figures["virus_end_ns"])
    if "workload_ns" in figures:
        span = (f"The activity covers {float(figures['workload_ns']):.0f} ns of the run, of which the virus "
                f"window takes {end - start:.0f} ns ({start:.0f} to {end:.0f} ns).")
    else:
        span = f"The virus window runs from {start:.0f} to {end:.0f} ns."
    lines = [
        "=" * 22,
        "Power-virus activity",
        "=" * 22,
        "",
        "The ``virus`` bench run drives the final netlist for the power and IR",
        "checks. Shares below are of the activity window, and toggle rates are",
        f"per pin at a core clock of {hertz / 1e6:.1f} MHz. {span}",
        "",
        "The sources are listed below.",
        "",
    ]
    lines += table(("source", "file"), [("activity", activity_path), ("bench figures", figures_path)])
    lines += [
        "",
        "1 Bench figures",
        "===============",
        "",
        "The bench counts these over the virus window.",
        "",
    ]
    lines += table(("figure", "value"), [(text, f"{float(figures[name]):g}") for name, text in FIGURES])
    lines += [
        "",
        "2 Scoreboard banks",
        "==================",
        "",
        "Each bank's read and write port enables are high for the share of the",
        "window given below (%).",
        "",
    ]
    lines += table(("bank", "read", "write"), bank_rows(duty))
    lines += [
        "",
        f"That is {reads:.2f} banks reading and {writes:.2f} banks writing a cycle.",
        "",
        "3 Macro enable duty",
        "===================",
        "",
        "The enables of every macro are high for the share of the window given",
        "below (%). A ring write counts only while its chip enable is high.",
        "",
    ]
    lines += table(("macro", "cell", "duty"), duty_rows(duty))
    lines += [
        "",
        "4 Toggle rate by unit",
        "=====================",
        "",
        "Pins are grouped by the unit whose instance names them. Cells that",
        "synthesis or the layout named on their own are grouped by kind.",
        "",
    ]
    lines += table(("unit", "pins", "Gtoggles/s", "toggles/pin/cycle"), unit_rows(units, hertz))
    found = conditions(activity)
    window = found["window"]
    lines += [
        "",
        "5 Completion lanes",
        "==================",
        "",
        "The lanes' valid registers give the shares below (%). The pick takes",
        "a second completion only together with a first, so in legal traffic",
        "lane 1's share is that of cycles with two completions.",
        "",
    ]
    lines += table(("lanes", "share", "pin"), lane_rows(found["lanes"]))
    lines += [
        "",
        "6 Window entries",
        "================",
        "",
        "Each entry's valid register is set for the share of the window given",
        "below (%).",
        "",
    ]
    lines += table(("entry", "valid", "pin"), window_rows(window))
    lines += [
        "",
        f"The least share is {100 * min(high for _, _, high in window):.1f}%, and "
        f"{sum(high for _, _, high in window):.2f} of the {WINDOW_DEPTH} entries are valid a cycle.",
        "",
        "7 Ring banks",
        "============",
        "",
        "A ring bank reads while its chip enable is high and its write enable",
        "low. The shares of the window are given below (%).",
        "",
    ]
    lines += table(("bank", "read", "write", "pins"), ring_rows(found["ring"]))
    lines += [
        "",
        "8 Pass-through registers",
        "========================",
        "",
        "Toggles of each data register per fabric cycle, at a fabric clock of",
        f"{found['fabric_hz'] / 1e6:.1f} MHz, are given below. Random data gives 0.5.",
        "",
    ]
    lines += table(("stage", "registers", "mean", "least", "pins"), fabric_rows(found["fabric"]))
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Macro enables, unit toggles and virus conditions of a sign-off activity file.")
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off run")
    parser.add_argument("--summary", metavar="OUT", help="write the hand-off summary to OUT")
    parser.add_argument("--figures", metavar="FILE",
                        help="report.json of the sign-off run or the virus bench log; "
                             "default: report.json of the run that holds the activity")
    args = parser.parse_args()
    try:
        activity = read_activity(args.activity)
        print_report(args.activity, activity)
        if args.summary:
            figures_path = args.figures or os.path.join(
                os.path.dirname(os.path.dirname(os.path.abspath(args.activity))), "report.json")
            figures = read_figures(figures_path)
            write_summary(args.summary, args.activity, activity, figures_path, figures)
            print(f"\nsummary written to {args.summary}")
    except (InputError, OSError) as error:
        print(f"virus_activity: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
