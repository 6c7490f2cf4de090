#!/usr/bin/env bash
# ----------------------------------------------------------------
#  bist_sim.sh    BIST run of the chip testbench on a netlist
# ----------------------------------------------------------------
#
# Usage: checks/bist_sim.sh NETLIST [BUILD]
# NETLIST is a Verilog netlist whose top is jbe_chip. The testbench runs
# +test=bist and +test=bist_faults on it in Verilator, with the bench's own
# SRAM models, which take the faults. The exit status is 1 unless both runs
# pass, both BIST runs of test=bist finish, and every fault case of
# test=bist_faults is reported as specified.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: checks/bist_sim.sh NETLIST [BUILD]"
source_netlist=${1:?$usage}
build=${2:-build/bist_sim}
jobs=${BIST_SIM_JOBS:-2}
period_ns=${BIST_SIM_PERIOD_NS:-7.299}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

fail() {
    echo "$1"
    echo "bist sim: FAIL"
    exit 1
}

# ------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------

# Bond pads have no Verilog model, and only touch the pad pin
netlist=$build/netlist.v
grep -v -E '^ *bondpad_[0-9a-z_]+ ' "$source_netlist" > "$netlist" ||
    fail "netlist not readable: $source_netlist"
grep -q '^module jbe_chip *(' "$netlist" || fail "no module jbe_chip in $source_netlist"

# ------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------

# The kit's models take the flop clock through specify-block delayed
# signals, which Verilator leaves undriven, so cells come from Liberty.
# That model lacks the clock gate, which checks/scan_clock_gate.v supplies.
models=$build/cells_liberty.v
if [ ! -s "$models" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $models" \
        > "$build/models.log" 2>&1 || fail "cell models not written, see $build/models.log"
fi

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

build_start=$(date +%s)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-ASSIGNIN \
    +define+FUNCTIONAL \
    --top-module jbe_tb \
    --Mdir "$build/obj" -o jbe_tb \
    "$netlist" \
    "$models" \
    checks/scan_clock_gate.v \
    "$libs/sg13g2_io/verilog/sg13g2_io.v" \
    tb/jbe_tb_sram_1p.sv \
    tb/jbe_tb_sram_2p.sv \
    tb/jbe_tb_faults.sv \
    tb/jbe_tb_spi_host.sv \
    tb/jbe_tb_pixel_source.sv \
    tb/jbe_tb_byte_sink.sv \
    tb/jbe_tb_mq_decoder.sv \
    tb/jbe_tb.sv \
    > "$build/build.log" 2>&1 ||
    { tail -n 20 "$build/build.log"; fail "build failed, see $build/build.log"; }
build_end=$(date +%s)

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

fault_cases=10
failed=0

# Verilator's own closing lines start with "- "
run_test() {
    local test=$1 log=$build/test_$1.log start end
    start=$(date +%s.%N)
    "$build/obj/jbe_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
    end=$(date +%s.%N)
    grep -E '^(BIST|STATUS|BENCH)|^run took' "$log"
    printf 'test=%s simulated in %.1f s, log in %s\n' "$test" "$(echo "$end - $start" | bc)" "$log"
    [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"
}

echo "built in $((build_end - build_start)) s"

if ! run_test bist; then
    echo "test=bist did not pass"
    failed=1
fi
finished=$(grep -c -E '^BIST (under soft reset )?finished after' "$build/test_bist.log")
if [ "$finished" -ne 2 ]; then
    echo "test=bist finished $finished of 2 BIST runs"
    failed=1
fi

if ! run_test bist_faults; then
    echo "test=bist_faults did not pass"
    failed=1
fi
for number in $(seq 1 "$fault_cases"); do
    if ! grep -q -E "^BIST case $number reported as specified:" "$build/test_bist_faults.log"; then
        echo "fault case $number not reported as specified"
        failed=1
    fi
done

if [ $failed -eq 0 ]; then
    echo "bist sim: PASS"
    exit 0
fi
echo "bist sim: FAIL"
exit 1
