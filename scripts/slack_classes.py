#!/usr/bin/env python3
# ==============================================================================
# slack_classes.py                    failing endpoints of a run by class
# ==============================================================================

import argparse
import os
import sys

# Start and end units of each class, tried in order. A port is a name
# without a pin.
CLASSES = (
    ("scoreboard read-modify-write", lambda s, e: s.startswith("u_scoreboard.") and e.startswith("u_scoreboard.")),
    ("select loop", lambda s, e: s.startswith(("u_window.", "u_select.")) and e.startswith(("u_window.", "u_select."))),
    ("wake comparators", lambda s, e: s.startswith("u_completion.") and e.startswith("u_window.")),
    ("payload read to dispatch", lambda s, e: s.startswith("u_dispatch.") and (e.startswith("u_dispatch.") or "_task_" in e)),
    ("ports", lambda s, e: "/" not in s or "/" not in e),
    ("completion link pick", lambda s, e: s.startswith("u_completion.") and e.startswith("u_completion.")),
    ("completion to scoreboard updates", lambda s, e: s.startswith("u_completion.") and e.startswith("u_scoreboard.")),
)


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints of a sign-off run, by class")
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--all", action="store_true", help="every endpoint by class, not only the failing ones")
    args = parser.parse_args()

    path = os.path.join(args.run, "timing", args.mode, args.corner, "sta.tsv")
    try:
        handle = open(path)
    except OSError as error:
        print(f"slack_classes: FAIL, {error}")
        return 2
    failing = {}
    worst = None
    endpoints = 0
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
                worst = float(fields[2])
            if fields[0] != "slack" or fields[1] != "max":
                continue
            if len(fields) != 7:
                print(f"slack_classes: FAIL, {path}:{number}: cannot read the line")
                return 2
            endpoints += 1
            slack = float(fields[4])
            if slack >= 0 and not args.all:
                continue
            end, start = fields[5], fields[6]
            name = next((title for title, test in CLASSES if test(start, end)), "others")
            count, least, total = failing.get(name, (0, 0.0, 0.0))
            failing[name] = (count + 1, min(least, slack) if count else slack, total + min(slack, 0.0))
    if worst is None or endpoints == 0:
        print(f"slack_classes: FAIL, {path} holds no endpoint or worst slack")
        return 2

    print(f"{args.mode}/{args.corner} of {args.run}: {endpoints} setup endpoints, worst {worst * 1000:.1f} ps, "
          f"{sum(c for c, _, _ in failing.values())} {'listed' if args.all else 'failing'}")
    print(f"{'class':48s} {'endpoints':>9s} {'worst ps':>9s} {'total ns':>9s}")
    for name, (count, least, total) in sorted(failing.items(), key=lambda item: item[1][1]):
        print(f"{name:48s} {count:9d} {least * 1000:9.1f} {total:9.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
