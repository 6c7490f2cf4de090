#!/usr/bin/env bash
# ----------------------------------------------------------------
#  power_runs.sh    core power of every bench run
# ----------------------------------------------------------------
#
# Usage: checks/power_runs.sh NETLIST DATABASE [SPEF]
# NETLIST is a gate netlist, or a database whose netlist is written out.
# Without SPEF the wires of DATABASE are estimated from placement.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage="usage: checks/power_runs.sh NETLIST DATABASE [SPEF]"
netlist_in=${1:?$usage}
database=${2:?$usage}
spef=${3:-}
build=${POWER_BUILD:-build/power_runs}
jobs=${POWER_JOBS:-3}
workload=test=workload

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

fail() {
    echo "power runs: $1"
    echo "power runs: FAIL"
    exit 1
}

# ------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------

for file in "$netlist_in" "$database" ${spef:+"$spef"} design.json \
    constraints/jbe_chip.func.sdc tb/jbe_tb.sv checks/scan_clock_gate.v \
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    "$FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl"; do
    [ -f "$file" ] || fail "missing file $file"
done

rm -rf "$build/runs"
mkdir -p "$build/runs"

runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))') ||
    fail "bench runs not read from design.json"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') ||
    fail "clock period not read from design.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# ------------------------------------------------------------------
#  Netlist and cell models
# ------------------------------------------------------------------

case "$netlist_in" in
    *.odb)
        layout_netlist=$build/netlist_layout.v
        echo "read_db $netlist_in; write_verilog $layout_netlist" > "$build/write_netlist.tcl"
        openroad -no_init -no_splash -threads 1 -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
            fail "netlist not written, see $build/write_netlist.log"
        ;;
    *.v)
        layout_netlist=$netlist_in
        ;;
    *)
        fail "unknown netlist type: $netlist_in"
        ;;
esac

# Bond pads have no model and only touch the pad pin
netlist=$build/netlist.v
grep -v -E '^ *bondpad_[0-9a-z_]+ ' "$layout_netlist" > "$netlist.new" || fail "netlist not readable"
cmp -s "$netlist.new" "$netlist" || mv "$netlist.new" "$netlist"
rm -f "$netlist.new"

# Cells are modelled from Liberty, because the workload run on the kit's
# primitive-based models hung in Verilator until the bench's watchdog.
# Liberty leaves the clock gate out, so its own model is added.
models=$build/cells_liberty.v
if [ ! -s "$models" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $models" \
        > "$build/models.log" 2>&1 || fail "cell models not written, see $build/models.log"
fi

# ------------------------------------------------------------------
#  Build
# ------------------------------------------------------------------

# Tracing is limited to the chip instance. Verilator 5.046 stops with an
# internal error in V3Localize when the testbench's own variables are
# traced, and an instance inside an untraced region loses its trace.
dut_first=$(grep -n '^ *jbe_chip dut' tb/jbe_tb.sv | head -n 1 | cut -d: -f1)
dut_last=$(awk -v first="$dut_first" 'NR > first && /^ *\);/ { print NR; exit }' tb/jbe_tb.sv)
bench_line=$(grep -n '^ *jbe_tb bench' checks/power_tb.sv | cut -d: -f1)
[ -n "$dut_first" ] && [ -n "$dut_last" ] && [ -n "$bench_line" ] ||
    fail "chip instance not found in tb/jbe_tb.sv"
cat > "$build/trace.vlt.new" <<EOF
\`verilator_config
tracing_off -file "tb/jbe_tb_*"
tracing_off -file "tb/jbe_tb.sv" -lines 1-$((dut_first - 1))
tracing_off -file "tb/jbe_tb.sv" -lines $((dut_last + 1))-1000000
tracing_off -file "checks/power_tb.sv" -lines $((bench_line + 1))-1000000
EOF
cmp -s "$build/trace.vlt.new" "$build/trace.vlt" || mv "$build/trace.vlt.new" "$build/trace.vlt"
rm -f "$build/trace.vlt.new"

# A build newer than every source is kept
binary=$build/obj/power_tb
sources=("$netlist" "$models" "$build/trace.vlt" checks/power_tb.sv checks/scan_clock_gate.v $bench_files)
stale=1
if [ -x "$binary" ] && [ -z "$(find "${sources[@]}" -newer "$binary" 2>/dev/null)" ]; then
    stale=0
fi

start=$(date +%s)
if [ $stale -eq 1 ]; then
    # Cell instances are named _NNNN_, so --trace-underscore keeps them
    # shellcheck disable=SC2086
    verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-ASSIGNIN \
        --trace-saif --trace-underscore --timescale 1ns/1ps +define+FUNCTIONAL \
        --top-module power_tb --Mdir "$build/obj" -o power_tb \
        "$build/trace.vlt" \
        "$netlist" \
        "$models" \
        checks/scan_clock_gate.v \
        "$kit/sg13g2_io/verilog/sg13g2_io.v" \
        "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        $bench_files \
        checks/power_tb.sv \
        > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "build failed, see $build/build.log"; }
fi
echo "power runs: simulation built in $(($(date +%s) - start)) s"

# ------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------

# Verilator counts toggles and high time from $dumpvars on, but gives the
# duration and the low time from zero. Both are set to the window here.
fix_saif() {
    local raw=$1 fixed=$2 log=$3
    local window_ps
    window_ps=$(awk '
        $1 == "POWER" && $2 == "window_start_ns" { start = $3 }
        $1 == "POWER" && $2 == "window_end_ns" { stop = $3 }
        END { if (stop > start) printf "%d\n", (stop - start) * 1000 + 0.5 }
    ' "$log")
    [ -n "$window_ps" ] || return 1
    grep -q '^(TIMESCALE 1ps)' "$raw" || return 1
    awk -v window="$window_ps" '
        /^\(DURATION / { print "(DURATION " window ")"; next }
        match($0, /\(T1 [0-9]+\)/) {
            high = substr($0, RSTART + 4, RLENGTH - 5)
            sub(/\(T0 [0-9]+\)/, "(T0 " (window - high) ")")
        }
        { print }
    ' "$raw" > "$fixed"
}

# The window's closing POWER line follows the bench's verdict, and
# Verilator's own report lines start with "- ", so both are skipped.
bench_passed() {
    local last
    last=$(grep -v -E '^(- |POWER )' "$1" | tail -n 1)
    [ "$last" = "BENCH PASS" ] && bench_clean "$1"
}

bench_clean() {
    ! grep -q -E '^BENCH FAIL|^%Error' "$1"
}

# One bench run: simulation, activity, power. A run that fails the bench
# is still reported, with its verdict, and fails the check at the end.
power_run() {
    local plusargs=$1
    local name base log saif from to bench instances=
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    base=$build/runs/$(echo "$name" | tr '=,' '__')
    log=$base.sim.log
    saif=$base.raw.saif

    # The workload's window comes from its own figures, so it runs twice
    # shellcheck disable=SC2086
    if [ "$name" = "$workload" ]; then
        bench=pass
        "$build/obj/power_tb" $plusargs "+period_ns=$period_ns" +no_dump > "$base.window.log" 2>&1 || bench=FAIL
        bench_passed "$base.window.log" || bench=FAIL
        from=$(awk '$1 == "FIGURE" && $2 == "virus_start_ns" { print $3 }' "$base.window.log")
        to=$(awk '$1 == "FIGURE" && $2 == "virus_end_ns" { print $3 }' "$base.window.log")
        if [ -z "$from" ] || [ -z "$to" ]; then
            echo "verdict no_window" > "$base.status"
            return
        fi
        "$build/obj/power_tb" $plusargs "+period_ns=$period_ns" "+saif=$saif" \
            "+from_ns=$from" "+to_ns=$to" > "$log" 2>&1 || bench=FAIL
        bench_clean "$log" || bench=FAIL
        instances=$build/workload_instances.tsv
    else
        bench=pass
        "$build/obj/power_tb" $plusargs "+period_ns=$period_ns" "+saif=$saif" > "$log" 2>&1 || bench=FAIL
        bench_passed "$log" || bench=FAIL
    fi

    if ! fix_saif "$saif" "$base.saif" "$log"; then
        echo "verdict no_activity" > "$base.status"
        return
    fi
    rm -f "$saif"

    POWER_DB=$database POWER_SPEF=$spef POWER_SAIF=$base.saif POWER_RESULT=$base.power \
        POWER_INSTANCES=$instances \
        openroad -no_init -no_splash -threads 1 -exit checks/power_report.tcl > "$base.power.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$base.power" ]; then
        echo "verdict no_report" > "$base.status"
        return
    fi
    {
        awk '$1 == "POWER" { print $2, $3 }' "$log"
        echo "bench $bench"
        echo "verdict ok"
    } > "$base.status"
}

start=$(date +%s)
while read -r plusargs; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    power_run "$plusargs" &
done <<< "$runs"
wait
echo "power runs: simulated and reported in $(($(date +%s) - start)) s"

# ------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------

table=$build/power_table.txt
failed=0
{
    printf '%-16s %9s %9s %9s %9s %9s %9s %10s %6s\n' run window_us core_mw internal switching leakage macro_mw annotated bench
    while read -r plusargs; do
        name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
        base=$build/runs/$(echo "$name" | tr '=,' '__')
        verdict=$(awk '$1 == "verdict" { print $2 }' "$base.status" 2>/dev/null)
        if [ "$verdict" != "ok" ]; then
            printf '%-16s %s\n' "$name" "${verdict:-no_result}"
            continue
        fi
        awk -v name="$name" '
            { value[$1] = $2 }
            END {
                pins = value["annotated"] + value["unannotated"]
                printf "%-16s %9.1f %9.3f %9.3f %9.3f %9.4f %9.3f %9.1f%% %6s\n", name,
                    (value["window_end_ns"] - value["window_start_ns"]) / 1000,
                    value["core_mw"], value["internal_mw"], value["switching_mw"],
                    value["leakage_mw"], value["macro_mw"], 100 * value["annotated"] / pins,
                    value["bench"]
            }
        ' "$base.status" "$base.power"
    done <<< "$runs"
} > "$table"
cat "$table"

parasitics=$(awk '$1 == "parasitics" { $1 = ""; print substr($0, 2); exit }' "$build"/runs/*.power 2>/dev/null)
echo "core power at the typical corner: cells and SRAM macros, pads left out; parasitics: ${parasitics:-none}"

# ------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------

awk -v workload="$workload" '
    NR == 1 { next }
    NF != 9 || $3 == "0.000" || $8 == "0.0%" { bad = bad " " $1; next }
    $9 != "pass" { failing = failing " " $1 }
    $1 == workload { virus = $3; next }
    $3 > highest { highest = $3; highest_run = $1 }
    END {
        if (bad != "") {
            print "power runs: no result for" bad
            exit 1
        }
        if (failing != "") {
            print "power runs: the bench fails on this netlist in" failing
            status = 1
        }
        if (virus == "") {
            print "power runs: no result for " workload
            exit 1
        }
        if (virus + 0 <= highest + 0) {
            printf "power runs: %s %.3f mW is not above %s %.3f mW\n", workload, virus, highest_run, highest
            exit 1
        }
        printf "power runs: %s %.3f mW, next highest %s %.3f mW\n", workload, virus, highest_run, highest
        exit status
    }
' "$table" || failed=1

if [ $failed -ne 0 ]; then
    echo "power runs: FAIL"
    exit 1
fi
echo "power runs: PASS"
