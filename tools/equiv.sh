#!/bin/bash
# usage: tools/equiv.sh LEVEL SOURCES.f NETLIST.v WORK_DIR [HINTS_DIR]
# EQUIV_BOXES, EQUIV_LIBS and EQUIV_CLOCKS add black boxes, their Liberty and clocks
set -euo pipefail
level=$1
sources=$(realpath "$2")
netlist=$(realpath "$3")
work=$(realpath -m "$4")
hints=${5:+$(realpath "$5")}
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# the checker refuses links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
libs=()
for vt in LVT RVT SLVT; do
    for group in AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120; do
        libs+=("$lib_dir/asap7sc7p5t_${group%_*}_${vt}_SS_nldm_${group#*_}.lib.gz")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_64x64.lib")
for lib in ${EQUIV_LIBS:-}; do libs+=("$(realpath "$lib")"); done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
box_args=(--blackbox fakeregfile_64x64)
for box in ${EQUIV_BOXES:-}; do box_args+=(--blackbox "$box"); done
clocks=(${EQUIV_CLOCKS:-core_clk})
clock_list=$(printf "'%s', " "${clocks[@]}")

# reference from the rtl, without the scan outputs that layout rewires
cd "$root"
gatesyn ref --top "$level" "${lib_args[@]}" "${box_args[@]}" \
    --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/ref.found" $(cat "$sources")

# netlist copy with the scan outputs as inner wires
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text)
head, rest = text.split(';', 1)
head = re.sub(r',\s*scan_out\b', '', head)
head = re.sub(r'\bscan_out\s*,\s*', '', head)
open(sys.argv[2], 'w').write(head + ';' + rest)
PY

lib_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [${clock_list%, }]"
    # the clocks are checked apart, so glitches and crossings between them are not
    if [ ${#clocks[@]} -gt 1 ]; then echo "control_rule: off"; fi
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "budget_wall_s: 1200"
    echo "threads: ${EQUIV_THREADS:-4}"
    if [ -n "$hints" ]; then echo "hints: ['in/hints']"; fi
} > "$work/job.yaml"
if [ -n "$hints" ]; then cp -r "$hints" "$work/in/hints"; fi

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "equivalence of $level: exit $status"
exit $status
