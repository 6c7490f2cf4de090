#!/usr/bin/env bash
# ----------------------------------------------------------------
#  bench_sdf.sh    chip testbench runs on a netlist with SDF
# ----------------------------------------------------------------
#
# Usage: checks/bench_sdf.sh NETLIST SDF TESTBENCH_FOLDER BUILD RUN...
# RUN is a bench argument such as +test=page_taken. The exit status is 1
# unless every run ends with BENCH PASS within BENCH_SDF_TIMEOUT seconds.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: checks/bench_sdf.sh NETLIST SDF TESTBENCH_FOLDER BUILD RUN..."
source_netlist=${1:?$usage}
source_sdf=${2:?$usage}
bench=${3:?$usage}
build=${4:?$usage}
shift 4
[ $# -gt 0 ] || { echo "$usage"; exit 1; }
runs=("$@")
jobs=${BENCH_SDF_JOBS:-2}
time_limit=${BENCH_SDF_TIMEOUT:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
    echo "$1"
    echo "bench sdf: FAIL"
    exit 1
}

# ------------------------------------------------------------------
#  Testbench
# ------------------------------------------------------------------

# The design description beside the copy names the bench files in
# compile order, its top and its case folder
design_json=$bench/../../design.json
bench_list=$(python3 -c '
import json, os, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(bench["top"], bench["data"][0] if bench["data"] else "tests/cases")
for name in bench["files"]:
    print(os.path.basename(name))
' "$design_json" 2>/dev/null) || fail "no bench in $design_json"
read -r bench_top case_folder <<< "$(echo "$bench_list" | head -n 1)"
[ "$bench_top" = jbe_tb ] || fail "bench top $bench_top, checks/bench_sdf_delays.sv expects jbe_tb"
bench_files=()
for name in $(echo "$bench_list" | tail -n +2); do
    [ -f "$bench/$name" ] || fail "bench file $name not in $bench"
    bench_files+=("$bench/$name")
done

# A copy in the SystemVerilog that Icarus reads (checks/bench_sdf_icarus.py)
python3 checks/bench_sdf_icarus.py "$build/bench" "${bench_files[@]}" > "$build/bench_icarus.log" 2>&1 ||
    { cat "$build/bench_icarus.log"; fail "bench not rewritten for Icarus"; }
bench_files=("${bench_files[@]/#$bench\//$build/bench/}")

# ------------------------------------------------------------------
#  Netlist and SDF
# ------------------------------------------------------------------

# The slow corner takes the latest delay of each entry, the fast corner
# the earliest
voltage=$(grep -m 1 -o '(VOLTAGE [0-9.]*' "$source_sdf" 2>/dev/null | cut -d ' ' -f 2)
[ -n "$voltage" ] || fail "no SDF with a VOLTAGE line: $source_sdf"
if awk -v volts="$voltage" 'BEGIN { exit !(volts < 1.2) }'; then
    pick=max
else
    pick=min
fi

# Bond pads have no Verilog model, and only touch the pad pin
netlist=$build/netlist_source.v
grep -v -E '^ *bondpad_[0-9a-z_]+ ' "$source_netlist" > "$netlist" ||
    fail "netlist not readable: $source_netlist"
grep -q '^module jbe_chip *(' "$netlist" || fail "no module jbe_chip in $source_netlist"

python3 checks/scan_capture_prepare.py --netlist "$netlist" --out "$build" --macro-wires \
    --sdf "$source_sdf" "$build/routed.sdf" "$pick" \
    > "$build/prepare.log" 2>&1 || { cat "$build/prepare.log"; fail "inputs not prepared"; }
cat "$build/prepare.log"

# ------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------

# The kit's models in picoseconds, as in checks/scan_shift.sh. Icarus
# rounds an SDF value to the time unit of its cell, and refuses ifnone
# on an edge-sensitive path, which then counts as unconditional.
sed -E -e '/^[[:space:]]*ifnone[[:space:]]*$/d' -e 's#`timescale 1ns/10ps#`timescale 1ps/1ps#' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$build/cells_kit.v" ||
    fail "kit cell models not read"
sed -e 's#`timescale 1ns/10ps#`timescale 1ps/1ps#' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$build/udp_kit.v" || fail "kit primitives not read"
sed -e 's#`timescale 1ns/10ps#`timescale 1ps/1ps#' \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/io_kit.v" || fail "kit pad models not read"

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

# The macro models and the netlist carry no timescale and take the
# picoseconds of the pad models before them. The SRAMs are the kit's
# models, which take the read delays of the SDF, and not the bench's
# own, which exist for the fault runs.
iverilog -g2012 -gspecify -ginterconnect -o "$build/bench_timed" -s "$bench_top" -s bench_sdf_delays \
    "$build/cells_kit.v" "$build/udp_kit.v" "$build/io_kit.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$build/netlist.v" "${bench_files[@]}" checks/bench_sdf_delays.sv \
    > "$build/build.log" 2>&1 ||
    { grep -v "Timing checks are not supported" "$build/build.log" | head -n 20; fail "build failed, see $build/build.log"; }

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

run_name() {
    echo "$1" | sed -e 's/^+//' -e 's/[=+ ]/_/g'
}

run_one() {
    local name start end status
    name=$(run_name "$1")
    start=$(date +%s)
    timeout "$time_limit" vvp -n "$build/bench_timed" "$1" "+cases=$case_folder" \
        "+sdf=$build/routed.sdf" -sdf-warn > "$build/$name.log" 2>&1
    status=$?
    end=$(date +%s)
    echo "$status $((end - start))" > "$build/$name.status"
}

rm -f "$build"/*.status
for run in "${runs[@]}"; do
    while [ "$(jobs -r -p | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$run" &
done
wait

# ------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------

failed=0
for run in "${runs[@]}"; do
    name=$(run_name "$run")
    log=$build/$name.log
    read -r status seconds < "$build/$name.status" 2>/dev/null || { status=-1; seconds=0; }
    annotation=$(grep -c -E 'SDF (WARNING|ERROR)|VPI error|Error:' "$log")
    if [ "$status" -eq 124 ]; then
        result="FAIL  stopped after $time_limit s"
    elif [ "$status" -ne 0 ]; then
        result="FAIL  vvp exit status $status"
    elif [ "$annotation" -ne 0 ]; then
        result="FAIL  $annotation SDF messages"
    elif grep -q -E '^(BENCH FAIL|pin check: FAIL)' "$log"; then
        result="FAIL  $(grep -m 1 -E '^(BENCH FAIL|pin check: FAIL)' "$log")"
    elif ! grep -q '^BENCH PASS' "$log" || ! grep -q '^pin check: bo_clk follows' "$log"; then
        result="FAIL  no result line"
    else
        result=PASS
    fi
    [ "$result" = PASS ] || failed=1
    grep -E '^(pin check: bo_clk|run took)' "$log" | sed "s/^/$name  /"
    printf '%s  %s  %d s  %s\n' "$name" "$result" "$seconds" "$log"
done

if [ $failed -ne 0 ]; then
    echo "bench sdf: FAIL"
    exit 1
fi
echo "bench sdf: PASS"
