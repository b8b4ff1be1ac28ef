#!/bin/bash
# ==============================================================================
# equiv.sh                                  netlist against RTL, by eqcheck
# ==============================================================================
#
# Usage: tools/equiv.sh NETLIST FOLDER
# The netlist is the functional-mode copy, without scan outputs.

set -euo pipefail

netlist=$1
folder=$2
top=${DESIGN_TOP:-fayalite_cp}
nldm=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$folder"
real=$(realpath "$folder")
rm -rf "$real/in"
mkdir -p "$real/in"
cp "$netlist" "$real/in/net.v"

# The synthesis stages guide the search; nothing in them is believed.
hints=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    cp -r "$EQUIV_HINTS" "$real/in/stages"
    hints="hints: ['in/stages']"
fi

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

libs=()
for vt in LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
        libs+=("$nldm/asap7sc7p5t_$group")
    done
done
# RVT for the port buffers alone
libs+=("$nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
for macro in $MACROS; do
    libs+=("$nldm/$macro.lib")
done

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

parameters=()
if [ -n "${WINDOW_DEPTH:-}" ]; then
    parameters+=(-G "WINDOW_DEPTH=$WINDOW_DEPTH")
fi
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${parameters[@]}" \
    --remove-port scan_out --findings "$real/in/findings.txt" \
    -o "$real/in/ref.v" $RTL_FILES > "$real/ref.log" 2>&1

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# Two clocks, so glitches and crossings are left to other checks. Scan is
# held off, as in functional mode.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: ${EQUIV_WALL_S:-1800}
threads: ${FLOW_THREADS:-8}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$real"
eqcheck --config job.yaml
