#!/usr/bin/env python3
# ==============================================================================
# macro_power.py                     SRAM power split of a sign-off power run
# ==============================================================================

import argparse
import csv
import json
import os
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class InputError(Exception):
    pass


def read_estimates(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    estimates = limits.get("power", {}).get("macro_mw")
    if not estimates:
        raise InputError(f"{path} gives no [power] macro_mw")
    return {name: float(value) for name, value in estimates.items()}


def read_instances(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    rows = {name: [] for name in masters}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or tuple(header[:len(COLUMNS)]) != COLUMNS:
            raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) < len(COLUMNS):
                raise InputError(f"{path} line {number}: {len(fields)} fields")
            if fields[1] not in rows:
                continue
            try:
                watts = [float(value) for value in fields[2:6]]
            except ValueError:
                raise InputError(f"{path} line {number}: no number in {fields[2:6]}")
            rows[fields[1]].append((fields[0], watts))
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The run's own macro figure must equal the Liberty part and the estimates
def report_macro_mw(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    if "macro_power_mw" not in figures:
        raise InputError(f"{path} gives no macro_power_mw")
    value = figures["macro_power_mw"]
    return float(value["value"] if isinstance(value, dict) else value)


def split(rows, estimates, expected):
    lines = []
    for master, count in expected.items():
        found = rows.get(master, [])
        if len(found) != count:
            raise InputError(f"{master}: {len(found)} instances in the report, {count} expected")
        liberty = sum(watts[3] for _, watts in found) * 1e3
        internal = sum(watts[0] for _, watts in found) * 1e3
        switching = sum(watts[1] for _, watts in found) * 1e3
        leakage = sum(watts[2] for _, watts in found) * 1e3
        estimate = estimates[master] * count
        lines.append((master, count, internal, switching, leakage, liberty, estimate))
    return lines


def print_table(lines, out):
    header = ("macro", "count", "internal mW", "switching mW", "leakage mW",
              "Liberty mW", "estimate mW", "total mW", "Liberty share")
    body = []
    for master, count, internal, switching, leakage, liberty, estimate in lines:
        body.append((master, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{liberty:.3f}", f"{estimate:.3f}", f"{liberty + estimate:.3f}",
                     f"{100 * liberty / (liberty + estimate):.1f}%"))
    totals = [sum(line[i] for line in lines) for i in range(2, 7)]
    body.append(("all", str(sum(line[1] for line in lines)),
                 *(f"{value:.3f}" for value in totals),
                 f"{totals[3] + totals[4]:.3f}",
                 f"{100 * totals[3] / (totals[3] + totals[4]):.1f}%"))
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out.write(rule + "\n")
    out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
    out.write(rule + "\n")
    for row in body:
        out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description="SRAM power of a sign-off power run, "
                                     "split into the Liberty part and the added estimate")
    parser.add_argument("run", help="sign-off run folder (holds power/instances.tsv)")
    parser.add_argument("--limits", default="signoff/fayalite_cp.limits.toml")
    parser.add_argument("--count", action="append", default=[], metavar="MACRO=N",
                        help="instances expected of a macro")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    try:
        estimates = read_estimates(args.limits)
        expected = {}
        for item in args.count:
            master, _, count = item.partition("=")
            if master not in estimates or not count.isdigit():
                raise InputError(f"--count {item}: no estimate for {master} or no count")
            expected[master] = int(count)
        if set(expected) != set(estimates):
            raise InputError(f"--count must name every macro with an estimate: {sorted(estimates)}")
        rows = read_instances(os.path.join(args.run, "power", "instances.tsv"), estimates)
        lines = split(rows, estimates, expected)
        counted = sum(line[5] + line[6] for line in lines)
        reported = report_macro_mw(args.run)
        if abs(counted - reported) > 0.01:
            raise InputError(f"Liberty part and estimates give {counted:.3f} mW, "
                             f"the run reports {reported:.3f} mW of macro power")
    except InputError as error:
        print(f"macro_power: FAIL, {error}")
        return 2

    print_table(lines, sys.stdout)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f".. generated by scripts/macro_power.py from {args.run}/power/instances.tsv\n\n")
            print_table(lines, handle)
    print(f"macro_power: PASS, {counted:.3f} mW as the run reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
