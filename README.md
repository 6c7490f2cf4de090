# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_placed.png" alt="jbe_chip after placement" width="420">

The picture shows the placed design (run `place_6`): the pixel input on the west side, the byte
output on the east side, the two state macros back to back in the centre spine and the eight row
buffers on the north and south core edges.

## Status

The design is **not signed off**. RTL, bench, constraints and the flow through placement are done.
Clock tree, routing, GDS and the whole sign-off run are in progress. Figures below come from
commit `HEAD` of this file's commit unless a run says otherwise.

The table gives each target of the specification against the measured result and the run that
gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload` |
| Virus length | under 50,000 cycles | 48,948 | signoff bench, `test=workload` |
| Bench runs | all pass | 10 of 10 | signoff `--only lock,design,bench` |
| Line and branch coverage | 90% | 97.9% lines, 97.1% branches | signoff `--only coverage` (mut2) |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | signoff `--only mutants` (mut2) |
| Cells | about 31,000 planned | 24,634 at byte FIFO depth 96 | `place_6`, runs/trial_synthesis.rst |
| Utilization of the free core area | 53% at the start | 54.3% floorplan, 57.8% placed | `place_6` |
| Setup at the slow corner, 137 MHz, 5% OCV | WNS >= 0 | 0.000 ns placed, ideal clocks | `place_6` |
| Hold at the fast corner | >= 0 | not yet repaired (tree not built) | open |
| Clock insertion and skew | at most 3.5 ns and 0.6 ns | not yet measured | open |
| Static IR drop at 1.25 x virus power | at most 24 mV per rail | not yet measured | open |
| Scan shift through eight chains | all chains shift | 8 passed on the placed database | checks/scan_shift.sh |
| No unknown control output after reset | none | 9 passed (RTL and synthesized netlist) | checks/four_state.sh |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | model/check_jbig2dec.py |

## Open items

Every miss of the sign-off command stands in `signoff/pending` with its figure. The mutation
check misses by one mutant, and the five survivors change nothing that the specification defines.

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout and Python 3. Debian's `jbig2dec` is
used only by `model/check_jbig2dec.py`.

## Use

The test command is `.ci/run`. It runs `signoff run signoff/jbe_chip.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make place`), `make early` and
`make fpcheck`.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/jbe_chip/` |
| `make early` | `signoff run --early` on the placed database |
| `make fpcheck` | floorplan and scan targets held against the placed design |
| `tb/run_bench.sh` | the ten bench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review and
the integration notes are in `doc/`. The runs table and the record of each run are in `runs/`.
