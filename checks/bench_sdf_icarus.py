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
#   - a function with output arguments: a task (locate, which only the
#     bench's own SRAM models call, and they are not in this run)
#   - a field of a package array's element: a package function that
#     returns it (kind_of)
#   - a ternary between a string literal and a string: if and return
#   - a bit select after a variable queue index: a size cast or a shift
#   - a queue local to an automatic task (vvp stops at its size()): a
#     queue of the bench module, which check_pages and check_half_page,
#     the only users of the name, each called from the test's own
#     thread and never two at once, fill anew on each call
#   - a case statement on a string (vvp compares it as an empty
#     vector): the test name in a 24-character vector, which
#     $value$plusargs, case, == and the messages read as text
#   - a package array read or written, or a package function called,
#     from the bench: the two names imported into the bench module

import os
import re
import sys

REWRITES = {
    "jbe_tb_faults.sv": [
        ("literal", 'path[at + 6] inside {"0", "1"}', '(path[at + 6] == "0" || path[at + 6] == "1")'),
        ("literal", 'path[at + 9] inside {"0", "1", "2", "3"}', '(path[at + 9] >= "0" && path[at + 9] <= "3")'),
        ("literal", "fault_t faults [LANES][MACROS] = '{default: '{default: '0}};", "fault_t faults [LANES][MACROS];"),
        ("literal", "bit registered [LANES][MACROS] = '{default: '{default: 1'b0}};", "bit registered [LANES][MACROS];"),
        ("literal", "    // Stored word after a write, with a stuck cell held",
         "    function automatic kind_t kind_of(input int lane, input int macro);\n"
         "        fault_t entry;\n        entry = faults[lane][macro];\n        return entry.kind;\n"
         "    endfunction\n\n    // Stored word after a write, with a stuck cell held"),
        ("pattern", r"function automatic void locate\((.*?)\n    endfunction",
         r"task automatic locate(\1\n    endtask"),
    ],
    "jbe_tb_mq_decoder.sv": [
        ("pattern", r"localparam logic (\[[0-9:]+\]) (\w+) \[(\d+)\] = '\{",
         r"logic \1 \2 [\3];\n    initial \2 = '{"),
    ],
    "jbe_tb.sv": [
        ("literal", "jbe_tb_faults::faults[lane][macro].kind", "jbe_tb_faults::kind_of(lane, macro)"),
        ("literal", "jbe_tb_faults::faults[", "faults["),
        ("literal", "jbe_tb_faults::clear();", "clear();"),
        ("literal", 'return macro == jbe_tb_faults::STATE ? "state macro" : $sformatf("row buffer %0d", macro);',
         'if (macro == jbe_tb_faults::STATE) return "state macro"; return $sformatf("row buffer %0d", macro);'),
        ("literal", 'return text == "" ? "no fault" : text;', 'if (text == "") return "no fault"; return text;'),
        ("literal", "            logic [8:0] received [$];\n", ""),
        ("pattern", r"received\[([^\]]+)\]\[7:0\]", r"8'(received[\1])"),
        ("pattern", r"received\[([^\]]+)\]\[8\]", r"(received[\1] >> 8)"),
        ("literal", 'string test_name  = "workload";', 'logic [8 * 24 - 1:0] test_name = "workload";'),
        ("literal", "module jbe_tb;", "module jbe_tb;\n    import jbe_tb_faults::faults, jbe_tb_faults::clear;\n    logic [8:0] received [$];"),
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
                text, count = re.subn(old, new, text, flags=re.S)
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
