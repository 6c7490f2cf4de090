#!/usr/bin/env bash
# ----------------------------------------------------------------
#  scan_shift.sh    scan shift simulation on the layout netlist
# ----------------------------------------------------------------
#
# Usage: checks/scan_shift.sh DATABASE CHAIN_LIST [BUILD]
# DATABASE is an OpenROAD database (.odb) or a netlist written from one
# (.v), CHAIN_LIST the file that flow/scan_chains.tcl wrote. The exit
# status is 1 unless every chain passes.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

database=${1:?usage: checks/scan_shift.sh DATABASE CHAIN_LIST [BUILD]}
chain_list=${2:?usage: checks/scan_shift.sh DATABASE CHAIN_LIST [BUILD]}
build=${3:-build/scan_shift}
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

fail() {
    echo "$1"
    echo "scan shift: 0 passed, 1 failed"
    exit 1
}

# ------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------

case "$database" in
    *.odb)
        layout_netlist=$build/netlist_layout.v
        cat > "$build/write_netlist.tcl" <<EOF
read_db $database
write_verilog $layout_netlist
EOF
        openroad -no_init -no_splash -exit "$build/write_netlist.tcl" > "$build/netlist.log" 2>&1 ||
            fail "netlist not written, see $build/netlist.log"
        ;;
    *.v)
        layout_netlist=$database
        ;;
    *)
        fail "unknown database type: $database"
        ;;
esac

# Bond pads have no Verilog model, and only touch the pad pin
netlist=$build/netlist.v
grep -v -E '^ *bondpad_[0-9a-z_]+ ' "$layout_netlist" > "$netlist" ||
    fail "netlist not readable: $layout_netlist"

# ------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------

# Models from Liberty update Q by nonblocking assignment, so a bit is not
# lost behind clock buffers as it is with the kit's primitives.
models=$build/cells_liberty.v
if [ ! -s "$models" ]; then
    yosys -q -p "read_liberty -ignore_miss_func $stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $models" \
        > "$build/models.log" 2>&1 || fail "cell models not written, see $build/models.log"
fi

# ------------------------------------------------------------------
#  Chain table
# ------------------------------------------------------------------

# One row a chain: input index, output index, flops, port names
awk '
    BEGIN {
        split("pix_data[0] pix_data[1] pix_data[2] pix_data[3] pix_valid pix_row_start pix_page_start spi_mosi", names, " ")
        for (i = 1; i <= 8; i++) input_index[names[i]] = i - 1
    }
    $1 == "chain" {
        output = $4
        sub(/^bo_data\[/, "", output)
        sub(/\]$/, "", output)
        if (!($3 in input_index) || output !~ /^[0-7]$/) {
            print "bad chain line: " $0 > "/dev/stderr"
            exit 1
        }
        print input_index[$3], output, $5, $3, $4
    }
' "$chain_list" > "$build/chains.txt" || fail "chain list not understood: $chain_list"

# ------------------------------------------------------------------
#  Build and run
# ------------------------------------------------------------------

iverilog -g2012 -o "$build/scan_shift" -s scan_shift_tb \
    "$netlist" \
    "$models" \
    checks/scan_clock_gate.v \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    checks/scan_shift_tb.sv \
    > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; fail "build failed, see $build/build.log"; }

start=$(date +%s)
vvp -n "$build/scan_shift" +chains="$build/chains.txt" > "$build/run.log" 2>&1
end=$(date +%s)

grep -E '^(chain |scan shift:)' "$build/run.log"
echo "simulated in $((end - start)) s, log in $build/run.log"
summary=$(grep '^scan shift:' "$build/run.log" | tail -n 1)
case "$summary" in
    "scan shift: "*" passed, 0 failed") exit 0 ;;
    "") fail "no result, see $build/run.log" ;;
    *) exit 1 ;;
esac
