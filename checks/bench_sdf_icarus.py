#!/usr/bin/env python3
# ----------------------------------------------------------------
#  bench_sdf_icarus.py    the chip testbench in the SystemVerilog
#                         that Icarus Verilog 13 reads
# ----------------------------------------------------------------
#
# Usage: checks/bench_sdf_icarus.py OUT FILE...
#
# Icarus is the simulator here that applies an SDF file, and it reads
# less SystemVerilog than the bench is written in. Each rewrite below
# is a form that Icarus refuses, put in one that means the same; each
# must be found at least once, in the file that it names, or the copy
# is not written and the exit status is 1. Nothing else changes.
#   - 'inside' on a character: compares instead
#   - an unpacked localparam array: a variable set at time 0 (the
#     tables of the bench's MQ decoder, read only after reset)
#   - an unpacked array initialised with default in a package: no
#     initialiser; 'registered' is a bit array and starts at 0, and
#     'faults' is set by clear() before each fault run
#   - a package variable written or a package function called from
#     the bench: the two names imported into the bench module

import os
import re
import sys

REWRITES = {
    "jbe_tb_faults.sv": [
        ("literal", 'path[at + 6] inside {"0", "1"}', '(path[at + 6] == "0" || path[at + 6] == "1")'),
        ("literal", 'path[at + 9] inside {"0", "1", "2", "3"}', '(path[at + 9] >= "0" && path[at + 9] <= "3")'),
        ("literal", "fault_t faults [LANES][MACROS] = '{default: '{default: '0}};", "fault_t faults [LANES][MACROS];"),
        ("literal", "bit registered [LANES][MACROS] = '{default: '{default: 1'b0}};", "bit registered [LANES][MACROS];"),
    ],
    "jbe_tb_mq_decoder.sv": [
        ("pattern", r"localparam logic (\[[0-9:]+\]) (\w+) \[(\d+)\] = '\{",
         r"logic \1 \2 [\3];\n    initial \2 = '{"),
    ],
    "jbe_tb.sv": [
        ("literal", "jbe_tb_faults::faults[lane][macro] = fault;", "faults[lane][macro] = fault;"),
        ("literal", "jbe_tb_faults::clear();", "clear();"),
        ("literal", "module jbe_tb;", "module jbe_tb;\n    import jbe_tb_faults::faults, jbe_tb_faults::clear;"),
    ],
}


def main():
    if len(sys.argv) < 3:
        print("usage: checks/bench_sdf_icarus.py OUT FILE...")
        return 1
    out, files = sys.argv[1], sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    names = {os.path.basename(name) for name in files}
    missing = sorted(set(REWRITES) - names)
    if missing:
        print(f"bench icarus: FAIL, bench files not given: {', '.join(missing)}")
        return 1
    for name in files:
        base = os.path.basename(name)
        with open(name) as stream:
            text = stream.read()
        for kind, old, new in REWRITES.get(base, []):
            if kind == "literal":
                count = text.count(old)
                text = text.replace(old, new)
            else:
                text, count = re.subn(old, new, text)
            if count == 0:
                print(f"bench icarus: FAIL, {base}: not found: {old}")
                return 1
            print(f"bench icarus: {base}: {count} x {old.splitlines()[0][:60]}")
        with open(os.path.join(out, base), "w") as stream:
            stream.write(text)
    print(f"bench icarus: {len(files)} files written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
