#!/usr/bin/env bash
# ==============================================================================
# depth_throughput.sh           sustained throughput at other window depths
# ==============================================================================
# The bench instantiates the block with no parameter override, so each depth is
# built from a copy of the top RTL file whose WINDOW_DEPTH default is changed.
# Each depth is held to the sign-off bar on bench_sustained_tasks_per_cycle.
# Usage: scripts/depth_throughput.sh [DEPTH ...]   (default 24 48)
set -euo pipefail
cd "$(dirname "$0")/.."

depths=${*:-"24 48"}
threads=${THREADS:-4}
limits=signoff/fayalite_cp.limits.toml
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top_file=$(python3 -c 'import json; d = json.load(open("design.json")); print([f for f in d["files"] if f.endswith("/" + d["top"] + ".sv")][0])')
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
models=$(ls models/*.v models/*.sv 2>/dev/null || true)

# Bar of the sign-off goal
bar=$(python3 - "$limits" <<'PY'
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
bars = [g["min"] for g in goals if g.get("figure") == "bench_sustained_tasks_per_cycle" and "min" in g]
if len(bars) != 1:
    sys.exit("no single minimum for bench_sustained_tasks_per_cycle in " + sys.argv[1])
print(bars[0])
PY
)

status=0
for depth in $depths; do
    dir=build/depth/$depth
    rm -rf "$dir"
    mkdir -p "$dir"

    # Top file with the new default
    sed -E "s/(parameter[^;=]*WINDOW_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$depth/" \
        "$top_file" > "$dir/$(basename "$top_file")"
    found=$(grep -cE "parameter[^;=]*WINDOW_DEPTH[[:space:]]*=[[:space:]]*$depth([^0-9]|\$)" \
        "$dir/$(basename "$top_file")" || true)
    if [ "$found" -ne 1 ]; then
        echo "depth $depth: no single WINDOW_DEPTH default found in $top_file"
        exit 1
    fi
    files=${rtl_files/$top_file/$dir/$(basename "$top_file")}

    # Build without C++ optimization, which the short run does not need
    if ! { verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
               --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
               --top-module "$bench_top" --prefix Vbench -o bench -Mdir "$dir/obj" \
               $models $files $bench_files \
           && make -s -C "$dir/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0; } \
         > "$dir/build.log" 2>&1; then
        echo "WINDOW_DEPTH $depth: build failed, see $dir/build.log"
        exit 1
    fi
    "$dir/obj/bench" +test=sustained +period_ns="$period_ns" > "$dir/sustained.log" 2>&1 || true

    figure=$(awk '/^FIGURE sustained_tasks_per_cycle/ {print $3}' "$dir/sustained.log")
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/sustained.log" | tail -n 1 || true)
    if [ -z "$figure" ] || [ "$verdict" != "BENCH PASS" ]; then
        echo "WINDOW_DEPTH $depth: run failed (${verdict:-no verdict}), see $dir/sustained.log"
        status=1
        continue
    fi
    if awk -v figure="$figure" -v bar="$bar" 'BEGIN { exit !(figure + 0 < bar + 0) }'; then
        printf "WINDOW_DEPTH %-3s sustained_tasks_per_cycle %s below %s\n" "$depth" "$figure" "$bar"
        status=1
        continue
    fi
    printf "WINDOW_DEPTH %-3s sustained_tasks_per_cycle %s, bar %s\n" "$depth" "$figure" "$bar"
done
exit $status
