#!/usr/bin/env bash
# ----------------------------------------------------------------
#  scan_shift.sh    scan shift and capture on the final netlist
# ----------------------------------------------------------------
#
# Usage: checks/scan_shift.sh NETLIST CHAIN_LIST SLOW_SDF FAST_SDF [BUILD]
# NETLIST is the final netlist, CHAIN_LIST the file that
# flow/scan_chains.tcl wrote, and the SDF files are those that
# checks/sdf_write.tcl wrote at the slow and the fast corner. The exit
# status is 1 unless every chain passes in every run.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: checks/scan_shift.sh NETLIST CHAIN_LIST SLOW_SDF FAST_SDF [BUILD]"
netlist=${1:?$usage}
chain_list=${2:?$usage}
slow_sdf=${3:?$usage}
fast_sdf=${4:?$usage}
build=${5:-build/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
    echo "$1"
    echo "scan shift: 0 passed, 1 failed"
    exit 1
}

# ------------------------------------------------------------------
#  Netlist, chain table and SDF
# ------------------------------------------------------------------

python3 checks/scan_capture_prepare.py --netlist "$netlist" --chains "$chain_list" --out "$build" \
    --sdf "$slow_sdf" "$build/slow.sdf" max \
    --sdf "$fast_sdf" "$build/fast.sdf" min \
    > "$build/prepare.log" 2>&1 || { cat "$build/prepare.log"; fail "inputs not prepared"; }
cat "$build/prepare.log"

# ------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------

# Without delays: models from Liberty update Q by nonblocking
# assignment, so a bit is not lost behind clock buffers as it is with
# the kit's primitives at zero delay
liberty_models=$build/cells_liberty.v
if [ ! -s "$liberty_models" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $liberty_models" \
        > "$build/models.log" 2>&1 || fail "cell models not written, see $build/models.log"
fi

# With delays: the kit's models in picoseconds, because Icarus rounds
# an SDF value to the time unit of its cell. Icarus refuses ifnone on
# an edge-sensitive path, which then counts as unconditional.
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

iverilog -g2012 -o "$build/scan_zero" -s scan_shift_tb -I "$build" \
    "$build/netlist.v" "$liberty_models" checks/scan_clock_gate.v \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" checks/scan_capture_macros.v checks/scan_shift_tb.sv \
    > "$build/build_zero.log" 2>&1 || { tail -n 20 "$build/build_zero.log"; fail "build without delays failed"; }

# The macro models and the netlist carry no timescale and take the
# picoseconds of the pad models before them
iverilog -g2012 -gspecify -ginterconnect -DROUTED_DELAYS -o "$build/scan_timed" -s scan_shift_tb -I "$build" \
    "$build/cells_kit.v" "$build/udp_kit.v" "$build/io_kit.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$build/netlist.v" checks/scan_shift_tb.sv \
    > "$build/build_timed.log" 2>&1 || { grep -v "Timing checks are not supported" "$build/build_timed.log" | tail -n 20; fail "build with delays failed"; }

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

# The capture is predicted by the same netlist without delays and with
# the macros as black boxes. It reads the state of every listed flop
# after the capture edges.
start=$(date +%s)
vvp -n "$build/scan_zero" +chains="$build/chains.txt" +predict="$build/capture_expected.txt" \
    > "$build/predict.log" 2>&1
grep -E '^(capture |scan capture:)' "$build/predict.log" | sed 's/^/predict  /'
grep -q '^scan capture: [0-9]* passed, 0 failed' "$build/predict.log" ||
    fail "capture not predicted, see $build/predict.log"

# One corner per run, both at once
for corner in slow fast; do
    vvp -n "$build/scan_timed" +chains="$build/chains.txt" +expected="$build/capture_expected.txt" \
        +sdf="$build/$corner.sdf" +captured="$build/${corner}_captured.txt" -sdf-warn \
        > "$build/$corner.log" 2>&1 &
done
wait
end=$(date +%s)

# ------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------

status=0
for corner in slow fast; do
    log=$build/$corner.log
    grep -E '^(chain |capture |scan shift:|scan capture:)' "$log" | sed "s/^/$corner  /"
    annotation=$(grep -c -E 'SDF (WARNING|ERROR)|VPI error|Error:' "$log")
    if [ "$annotation" -ne 0 ]; then
        echo "$corner  $annotation SDF messages, see $log"
        status=1
    fi
    grep -q '^scan shift: [0-9]* passed, 0 failed' "$log" || status=1
    grep -q '^scan capture: [0-9]* passed, 0 failed' "$log" || status=1
done
echo "simulated in $((end - start)) s, logs in $build"
if [ "$status" -ne 0 ]; then
    echo "scan shift: FAIL"
    exit 1
fi
echo "scan shift: PASS"
