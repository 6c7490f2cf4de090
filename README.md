# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_routed.png" alt="jbe_chip after routing" width="420">

The picture shows the routed design (run `r8`): the pixel input on the west side, the byte
output on the east side, the two state macros back to back in the centre spine, the eight row
buffers on the north and south core edges, and the traffic between the lanes through the channels
above and below the spine.

## Status

The design is **not signed off**, and the RTL is not frozen. RTL, bench, constraints and the flow
through placement are complete and in CI. The first layout through the clock tree, global and
detailed routing is run `r8` (commit `27d41fc` for its flow and RTL); its GDS and a whole
`signoff run` have not been completed. `signoff/pending` lists what is known to miss.

The table gives each target of the specification against the measured result and the run that
gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload` |
| Virus length | under 50,000 cycles | 48,948 | signoff bench, `test=workload` |
| Bench runs on the RTL | all pass | 10 of 10 | signoff `--only lock,design,bench` |
| Bench runs on gate netlists | all pass | 20 of 20 (synthesized and `r8` global-route netlists) | signoff `--only gatesim`, `r8pre2` |
| Line and branch coverage | 90% | 97.9% lines, 97.1% branches | signoff `--only coverage`, `mut2` |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | signoff `--only mutants`, `mut2` |
| Cells | about 31,000 planned, corrected to 24,500 | 26,490 logic cells synthesized (28,543 with buffers and ties) | signoff `--only size`, `r8pre` |
| Utilization of the free core area | 53% at the start | 53.9% floorplan, 57.4% placed | CI rehearsal, `make fpcheck` |
| Setup, slow corner, 137 MHz, 5% OCV | WNS >= 0 | +0.057 ns (flow, both corners, global-route parasitics) | `r8` global route |
| Hold, fast corner | >= 0 | +0.051 ns (flow; byte-clock holds left to sign-off) | `r8` global route |
| Clock insertion from the pad | at most 3.5 ns | 3.056 ns | checks/clock_skew.tcl, `r8` global route |
| Clock skew | at most 0.6 ns | 0.324 ns | checks/clock_skew.tcl, `r8` global route |
| Detailed-route violations | 0 | 0 | `r8` detailed route |
| Antenna violations | 0 | 11 nets after one repair round (open) | `r8` detailed route |
| Static IR drop at 1.25 x virus power | at most 24 mV per rail | 3.76 mV VDD, 2.54 mV VSS (estimate, placed database) | checks/ir_drop.tcl |
| Virus power highest of all runs | workload highest | 32.6 mW, next 26.7 mW (estimate, placed database) | checks/power_runs.sh |
| Scan shift through eight chains | all chains shift | 8 passed | checks/scan_shift.sh, `r8` global route |
| BIST on a gate netlist | all macros pass | pass | checks/bist_sim.sh, `r8` global route |
| No unknown control output after reset | none | 9 passed | checks/four_state.sh, RTL and `r8` netlist |
| Clock-domain crossings | every crossing listed | 11 of 11 | signoff `--only crossings`, `r8pre3` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | model/check_jbig2dec.py |

Figures named "flow" are the flow's own, with both corners loaded in one session; sign-off times one
corner at a time with extracted parasitics, which has not been run on `r8`. The IR and power figures
come from the placed database of an earlier netlist and are estimates.

## Open items

- The whole `signoff run` on a routed database and GDS (timing in every mode and corner, layout,
  power and drop, DRC and LVS) has not been completed.
- The mutation check misses by one mutant. The five survivors change nothing that the specification
  defines, and no test can reach them.
- Clock gates are left out of the byte FIFOs and the byte output, where they made the gate-level
  bench fail; the finer cause is not isolated (`runs/gate_simulation.rst`).
- Timing after the tree moves between runs; the PERF counter and lane 1's context former were the
  worst paths (`runs/repair_after_tree.rst`).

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
| `make route`, `make final`, `make gds` | clock tree, routing, final report and the GDS with seal ring and fill |
| `make signoff` | everything to GDS, the whole `signoff run` and the project's checks in `checks/` |
| `tb/run_bench.sh` | the ten bench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review and
the integration notes are in `doc/`. The runs table and the record of each run are in `runs/`.
