#!/usr/bin/env bash
# ----------------------------------------------------------------
#  bist_sim.sh    BIST run of the chip testbench on a netlist
# ----------------------------------------------------------------
#
# Usage: checks/bist_sim.sh NETLIST [BUILD]
# NETLIST is a Verilog netlist whose top is jbe_chip. The testbench runs
# +test=bist on it in Verilator, and the exit status is 1 unless the run
# passes with both BIST runs finished.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: checks/bist_sim.sh NETLIST [BUILD]"
source_netlist=${1:?$usage}
build=${2:-build/bist_sim}
jobs=${BIST_SIM_JOBS:-2}
period_ns=${BIST_SIM_PERIOD_NS:-7.299}
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog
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
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/jbe_tb_spi_host.sv \
    tb/jbe_tb_pixel_source.sv \
    tb/jbe_tb_byte_sink.sv \
    tb/jbe_tb_mq_decoder.sv \
    tb/jbe_tb.sv \
    > "$build/build.log" 2>&1 ||
    { tail -n 20 "$build/build.log"; fail "build failed, see $build/build.log"; }
build_end=$(date +%s)

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

log=$build/test_bist.log
run_start=$(date +%s.%N)
"$build/obj/jbe_tb" +test=bist "+period_ns=$period_ns" > "$log" 2>&1
run_end=$(date +%s.%N)

grep -E 'BIST|STATUS|^BENCH|^run took' "$log"
printf 'built in %d s, simulated in %.1f s, log in %s\n' \
    "$((build_end - build_start))" "$(echo "$run_end - $run_start" | bc)" "$log"

# Verilator's own closing lines start with "- "
last=$(grep -v '^- ' "$log" | tail -n 1)
finished=$(grep -c -E '^BIST (under soft reset )?finished after' "$log")
if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log" && [ "$finished" -eq 2 ]; then
    echo "bist sim: PASS"
    exit 0
fi
echo "bist sim: FAIL"
exit 1
