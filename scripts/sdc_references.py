#!/usr/bin/env python3
# ==============================================================================
# sdc_references.py               SDC views against sign-off's port references
# ==============================================================================
"""Usage: sdc_references.py VIEWS_DIR VIEW_PREFIX SIGNOFF_RUN [--tolerance PS]

Compares VIEWS_DIR/VIEW_PREFIX_MODE_CORNER.sdc with the constraints that the
sign-off run read at that mode and corner (timing/MODE/CORNER/effective.sdc),
port delay by port delay. Both must name the same clock, and the clock
latencies of their reference registers, as sign-off timed them at that
corner (the sink lines of sta.tsv), must agree within the tolerance
(default 0.1 ps). Many registers lie within a fraction of a picosecond of
the mean arrival, so the two may name different registers of equal latency.
Fails on a larger gap, a missing file, register or latency, or a file
without port delays.
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")

DELAY = re.compile(r"^set_(input|output)_delay\s")
CLOCK = re.compile(r"-clock\s+\[get_clocks\s+\{?([^}\]\s]+)\}?\]")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")
PORTS = re.compile(r"\[get_ports\s+\{([^}]+)\}\]\s*$")


def port_delays(path):
    """{(direction, min or max, port): (clock, reference pin or '')}"""
    delays = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        found = DELAY.match(line)
        if not found:
            continue
        clock = CLOCK.search(line)
        ports = PORTS.search(line)
        if not clock or not ports:
            raise ValueError(f"{path}: unparsed port delay: {line[:160]}")
        sides = [side for side in ("min", "max") if f" -{side} " in f" {line} "] or ["min", "max"]
        reference = REFERENCE.search(line)
        for port in ports.group(1).split():
            for side in sides:
                delays[(found.group(1), side, port)] = (clock.group(1), reference.group(1) if reference else "")
    if not delays:
        raise ValueError(f"{path}: no port delays")
    return delays


def sink_latencies(path):
    """{(clock, register clock pin): latency in ps}"""
    latencies = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 4:
            latencies[(fields[1], fields[2])] = float(fields[3]) * 1000.0
    if not latencies:
        raise ValueError(f"{path}: no sink latencies")
    return latencies


def main():
    arguments = sys.argv[1:]
    tolerance = 0.1
    if "--tolerance" in arguments:
        at = arguments.index("--tolerance")
        tolerance = float(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 3:
        sys.exit(__doc__)
    views, prefix, run = Path(arguments[0]), arguments[1], Path(arguments[2])
    failed = 0
    for mode in MODES:
        for corner in CORNERS:
            view_file = views / f"{prefix}_{mode}_{corner}.sdc"
            timing = run / "timing" / mode / corner
            try:
                view = port_delays(view_file)
                signoff = port_delays(timing / "effective.sdc")
                latency = sink_latencies(timing / "sta.tsv")
            except (OSError, ValueError) as error:
                print(f"FAIL {mode} {corner}: {error}")
                failed += 1
                continue

            problems = []
            worst = 0.0
            same = 0
            for key, (clock, reference) in sorted(signoff.items()):
                if key not in view:
                    problems.append(f"{' '.join(key)}: not in the view")
                    continue
                view_clock, view_reference = view[key]
                if view_clock != clock:
                    problems.append(f"{' '.join(key)}: clock {view_clock}, sign-off {clock}")
                    continue
                if view_reference == reference:
                    same += 1
                    continue
                ours = latency.get((clock, view_reference))
                theirs = latency.get((clock, reference))
                if ours is None or theirs is None:
                    problems.append(f"{' '.join(key)}: no sign-off latency of {view_reference or 'the clock'}"
                                    f" or {reference or 'the clock'}")
                    continue
                gap = abs(ours - theirs)
                worst = max(worst, gap)
                if gap > tolerance:
                    problems.append(f"{' '.join(key)}: {view_reference} at {ours:.3f} ps, "
                                    f"sign-off's {reference} at {theirs:.3f} ps")
            problems += [f"{' '.join(key)}: not in sign-off's constraints" for key in sorted(view) if key not in signoff]

            verdict = "FAIL" if problems else "pass"
            registers = sorted({reference for _, reference in view.values() if reference})
            print(f"{verdict} {mode} {corner}: {len(signoff)} port delays, {same} with sign-off's register, "
                  f"largest latency gap {worst:.3f} ps (tolerance {tolerance} ps); view references "
                  f"{' '.join(registers) or 'none'}")
            for problem in problems[:5]:
                print(f"     {problem}")
            if problems:
                print(f"     {len(problems)} port delays differ")
                failed += 1
    print(f"sdc_references {prefix}: {6 - failed} of 6 views agree with sign-off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
