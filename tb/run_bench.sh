#!/usr/bin/env bash
# ----------------------------------------------------------------
#  run_bench.sh    build and run the chip testbench in Verilator
# ----------------------------------------------------------------
#
# Each run prints one line with its result and wall time, and its log stays
# in build/bench/. The exit status is 1 when the build or any run fails.
# Arguments, if given, replace the list of runs (for example +test=spi).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/bench}
jobs=${BENCH_JOBS:-3}
period_ns=${BENCH_PERIOD_NS:-7.299}

runs=(
    "+test=workload"
    "+test=pages"
    "+test=hazards"
    "+test=carry"
    "+test=widths"
    "+test=boundary"
    "+test=stall"
    "+test=resets"
    "+test=bist"
    "+test=bist_faults"
    "+test=spi"
)
if [ $# -gt 0 ]; then
    runs=("$@")
fi

mkdir -p "$build"

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

# The kit pad models declare the pad pin inout, which Verilator reports on
# the chip's input ports; -Wno-ASSIGNIN accepts that. The SRAM models are
# the bench's own, which take the faults of test=bist_faults.
# shellcheck disable=SC2086
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-ASSIGNIN ${BENCH_VERILATOR_FLAGS:-} \
    +define+FUNCTIONAL \
    --top-module jbe_tb \
    --Mdir "$build/obj" -o jbe_tb \
    rtl/*.sv \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    tb/jbe_tb_sram_1p.sv \
    tb/jbe_tb_sram_2p.sv \
    tb/jbe_tb_faults.sv \
    tb/jbe_tb_spi_host.sv \
    tb/jbe_tb_pixel_source.sv \
    tb/jbe_tb_byte_sink.sv \
    tb/jbe_tb_mq_decoder.sv \
    tb/jbe_tb.sv \
    > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -n 30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
fi

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$build/$(echo "$name" | tr '=,' '__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/jbe_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    # Verilator's own closing lines start with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        result=PASS
    else
        result=FAIL
        failed=1
    fi
    printf '%-16s %-4s %6.2f s  %s\n' "$name" "$result" "$seconds" \
        "$(grep -E '^(FIGURE|BENCH FAIL)' "$log" | head -n 5 | tr '\n' ' ')"
done
total_end=$(date +%s.%N)
printf 'all runs %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $failed
