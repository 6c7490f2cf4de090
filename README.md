# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_routed.png" alt="jbe_chip after routing" width="420">

The picture shows the routed design (run `c3f`): the pixel input on the west side, the byte
output on the east side, the two state macros back to back in the centre spine, the eight row
buffers on the north and south core edges, and the traffic between the lanes through the channels
above and below the spine.

## Status

The design is **not signed off**. The RTL is **frozen** at commit `7e8c5f0`, the last commit that
changed `rtl/`; later RTL changes need a reason from a report, a review finding or a failing test.
The outline that 53% of the free core area gives is recorded in the specification's floorplan
section and in `runs/rtl_freeze.rst`: die 2,080 x 2,080 um (4,326,400 um2), core 1,173.60 x
1,175.58 um.

The latest layout to GDS is run `c3f`: the RTL above, synthesis, floorplan and placement of
commit `1d9d506` (run `s2`), clock tree and routing of commit `145d096` (run `c3`), and the GDS
finish of commit `0cc1d0a`, taken from the routed database to GDS without the repair stage.
This is the path that `make signoff` takes by default. Its whole `signoff run` ends
`SIGNOFF FAIL` with 22 checks passed, DRC, LVS, clocks and gate simulation among them. Timing,
slew and antennas stay open after routing; their cause is in `runs/post_route_repair.rst`.
Every miss stands in `signoff/pending`.

The repair stage on the routed database (`make eco ECO_ROUNDS=1`, `flow/eco.tcl`) ran once, as
run `c3e`: setup -5.962 ns against -14.703, no antenna net, but 9,726 routing and 33,267 DRC
minimum-area markers,
because the stage wrote its database after extraction had dropped the router's patches. The
script now writes it first; that change has not been run, so the stage stays off by default.
`runs/signoff.csv` holds the figures of `c3e`'s sign-off run (written by `--record`).

The table gives each target of the specification against the measured result and the run that
gave it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload`, `c3f` |
| Virus length | under 50,000 cycles | 48,948 | signoff bench, `test=workload`, `c3f` |
| Bench runs, RTL and gate netlists | all pass | 10 of 10 RTL, 20 of 20 gate | signoff, `c3f` |
| Line and branch coverage | 90% | 97.9% lines, 97.1% branches | signoff, `c3f` (also in CI) |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | signoff, `c3f` |
| Equivalence, netlist to RTL | proved | pass (equiv, rtl) | signoff, `c3f` |
| Cells | about 31,000 planned, corrected to 24,500 | 26,490 logic cells synthesized | signoff, `c3f` |
| Utilization of the free core area | 53% at the start | 54.0% at the floorplan, 64.8% routed | `flow/check_floorplan.tcl`, `c3f` |
| Setup, slow corner, 137 MHz, 5% OCV | WNS >= 0 | -14.703 ns (open) | signoff, `c3f` |
| Hold, every corner | >= 0 | -0.135 ns (open) | signoff, `c3f` |
| Clock insertion from the pad | at most 3.5 ns | 2.912 ns | `checks/clock_skew.tcl`, `c3f` |
| Clock skew | at most 0.6 ns | 0.346 ns own check; 2.517 ns as the command reports it | `c3f` |
| Clock-pin slew | at most 150 ps at typical | 64.6 ps | signoff, `c3f` |
| Static IR drop at 1.25 x virus power | at most 24 mV per rail | 6.89 mV VDD, 5.00 mV VSS | `checks/ir_drop.tcl`, `c3f` |
| Static IR drop at virus power | at most 1.6% | 0.45% (5.42 mV) | signoff, `c3f` |
| Power at the virus workload | -- | 74.40 mW (pads 12.19, macros 14.23) | signoff, `c3f` |
| Virus power highest of all runs | workload highest | 63.70 mW core, next 56.77 mW | `checks/power_runs.sh`, `c3f` |
| Router violations, antennas | 0 | 0, 15 antenna nets (open) | signoff, `c3f` |
| DRC, LVS | clean | clean, 26 of 26 | signoff, `c3f` |
| Scan shift through eight chains | all chains shift | 8 passed | `checks/scan_shift.sh`, `c3f` |
| BIST on a gate netlist | all macros pass | pass | `checks/bist_sim.sh`, `c3f` |
| No unknown control output after reset | none | 9 passed | `checks/four_state.sh`, `c3f` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | `model/check_jbig2dec.py` |

## Open items

- Timing after routing: setup -14.703 ns at the slow corner on the PERF counter, recovery
  -3.157 ns, hold -0.135 ns at a row buffer's address, slew and capacitance on long nets. The
  channel north of the spine is full, so legalizing a repaired cell moves it up to 330 um, which
  makes a new long net (`runs/post_route_repair.rst`). The repair stage (`flow/eco.tcl`) took
  setup to -5.962 ns in run `c3e` and cleared the antennas, but broke the minimum-area rule
  through a write after extraction, since corrected and not yet rerun.
  Joining the scan enables at the floorplan cut the largest move to 164 um in run `d5`, which
  then stopped at global routing (GRT-0183); that change is not in the flow yet.
- Fifteen antenna nets after the routing stage's single repair round.
- The mutation check misses by one mutant. The five survivors leave every pin trace of the bench
  unchanged, so no test at the pins can catch them.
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
| `make route` | clock tree and routing |
| `make eco ECO_ROUNDS=1` | the repair stage on the routed database (off by default) |
| `make final`, `make gds` | final report and the GDS with seal ring and fill |
| `make signoff` | everything to GDS, the whole `signoff run` and the project's checks in `checks/` |
| `tb/run_bench.sh` | the ten bench runs in Verilator |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review and
the integration notes are in `doc/`. The runs table and the record of each run are in `runs/`.
