#!/usr/bin/env bash
# ----------------------------------------------------------------
#  four_state.sh    four-state reset check in Icarus Verilog
# ----------------------------------------------------------------
#
# Usage: checks/four_state.sh [NETLIST.v [CELL_MODEL.v ...]]
# Without arguments the chip is built from rtl/*.sv. A netlist is simulated
# with the given cell models, or with the kit's standard-cell models when
# none are given. Pad and SRAM models are always added. FOUR_STATE_RTL
# names another RTL folder. The exit status is 1 on any failure, including
# a build that fails or a run that never prints its result.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

# ------------------------------------------------------------------
#  Sources
# ------------------------------------------------------------------

libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$libs/sg13g2_sram/verilog
stdcell=(
    "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

if [ $# -eq 0 ]; then
    design=("${FOUR_STATE_RTL:-rtl}"/*.sv)
    label=rtl
else
    design=("$1")
    shift
    if [ $# -gt 0 ]; then
        stdcell=("$@")
    fi
    label=netlist
fi

for file in "${design[@]}" "${stdcell[@]}"; do
    if [ ! -f "$file" ]; then
        echo "four-state: missing source $file"
        exit 1
    fi
done

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

# The testbench goes first so that its timescale covers the RTL, which has
# none. The kit models trigger many "sorry" notes on specify paths, which
# Icarus ignores.
iverilog -g2012 -DFUNCTIONAL -s four_state_tb \
    -o "$build/$label.vvp" \
    checks/four_state_tb.sv \
    "${design[@]}" \
    "$libs/sg13g2_io/verilog/sg13g2_io.v" \
    "${stdcell[@]}" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$build/$label.build.log" 2>&1
if [ $? -ne 0 ]; then
    grep -v -e 'sorry:' -e 'cannot be synthesized' "$build/$label.build.log" | tail -n 30
    echo "four-state: build failed, see $build/$label.build.log"
    exit 1
fi

# ------------------------------------------------------------------
#  Run
# ------------------------------------------------------------------

vvp -n "$build/$label.vvp" > "$build/$label.log" 2>&1
status=$?
grep -e '^four-state' -e '^  ' "$build/$label.log"

summary=$(grep '^four-state: [0-9]* passed, [0-9]* failed' "$build/$label.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    echo "four-state: FAIL ($label), see $build/$label.log"
    exit 1
fi
echo "four-state: PASS ($label)"
