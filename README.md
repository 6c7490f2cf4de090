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
through placement are complete and in CI. The first layout to GDS is run `r8` (RTL and flow of
commit `27d41fc` through routing, finish stage of commit `8026a4e`): routed with no router violation, LVS clean, and a whole `signoff run` that ends
`SIGNOFF FAIL` with 22 checks passed (`runs/signoff_r8.rst`). Its misses stand in
`signoff/pending`.

The table gives each target of the specification against the measured result and the run that
gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload` |
| Virus length | under 50,000 cycles | 48,948 | signoff bench, `test=workload` |
| Bench runs, RTL and gate netlists | all pass | 10 of 10 RTL, 20 of 20 gate | signoff, `r8` |
| Line and branch coverage | 90% | 97.9% lines, 97.1% branches | signoff, `r8` |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | signoff, `r8` |
| Equivalence, netlist to RTL | proved | pass (equiv, rtl) | signoff, `r8` |
| Cells | about 31,000 planned, corrected to 24,500 | 26,490 logic cells synthesized | signoff, `r8` |
| Starting utilization of the free core area | 53% | 53.9% at the floorplan | `make fpcheck` |
| Setup, slow corner, 137 MHz, 5% OCV | WNS >= 0 | -8.743 ns (open) | signoff, `r8` |
| Hold, fast corner | >= 0 | -0.050 ns (open) | signoff, `r8` |
| Clock insertion from the pad | at most 3.5 ns | 2.906 ns | checks/clock_skew.tcl, `r8` |
| Clock skew | at most 0.6 ns | 0.374 ns own check; 2.503 ns as the command reports it | `r8` |
| Static IR drop at 1.25 x virus power | at most 24 mV per rail | 6.89 mV VDD, 4.83 mV VSS | checks/ir_drop.tcl, `r8` |
| Static IR drop at virus power | at most 1.6% | 0.45% (5.43 mV) | signoff, `r8` |
| Virus power highest of all runs | workload highest | 63.8 mW core, next 56.8 mW (check fails, see below) | checks/power_runs.sh, `r8` |
| Router violations, antennas | 0 | 0, 11 antenna nets (open) | signoff, `r8` |
| DRC, LVS | clean | 6 density markers (open), LVS clean | signoff, `r8` |
| Scan shift through eight chains | all chains shift | 8 passed | checks/scan_shift.sh, `r8` global route |
| BIST on a gate netlist | all macros pass | pass | checks/bist_sim.sh, `r8` global route |
| No unknown control output after reset | none | 9 passed | checks/four_state.sh, RTL and `r8` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | model/check_jbig2dec.py |

## Open items

- Timing after routing: setup -8.74 ns, recovery -4.07 ns and slew misses on nets that detailed
  routing lengthened behind minimum drivers; the flow has no repair after detailed routing yet.
  The flow's own figure at global routing was +0.057 ns setup and +0.051 ns hold.
- Eleven antenna nets at SRAM inputs, six DRC density markers (Activ fill not run), clock-pin slew
  on nine byte-path pins, two tree buffers over the fanout limit of 8.
- The mutation check misses by one mutant. The five survivors change nothing that the specification
  defines, and no test can reach them.
- `checks/power_runs.sh` finds the workload highest but fails, because its own gate simulation
  fails nine bench runs that the sign-off gate simulation passes; its cell models are suspect.
- Clock gates are left out of the byte FIFOs and the byte output, where they made the gate-level
  bench fail; the finer cause is not isolated (`runs/gate_simulation.rst`).
- The command's top-layer item counts the bond pads' own TopMetal2 pins (a `tool:` row);
  `checks/route_layers.py` finds no routed signal wire above Metal5.
- The locked limits plan 62,000 cells, twice the specification's 31,000 (listed in
  `signoff/pending`).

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
