# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_routed.png" alt="jbe_chip after routing" width="420">

The picture shows the routed design of run `r4e`: the pixel input on the west side, the byte
output on the east side, the two state macros back to back in the centre spine, the eight row
buffers on the north and south core edges, and the channels above and below the spine, where
every third row is kept free of cells.

## Status

The design is **not signed off**. Run `r4e` ends `SIGNOFF OPEN` with 25 checks passed: setup and
hold are met in every mode and corner, DRC, LVS and antennas are clean, and what stays open is
small: slew on 4 pins and capacitance on 1, the pixel clock's port skew 4 ps over its 0.5 ns
bound, one mutant short, and the command's top-layer item (a `tool:` row). `runs/signoff.csv`
holds `r4e`'s figures, written by `--record`. The closure work from run `c3f` (setup -14.703 ns)
to `r4e` is in `runs/closure.rst`.

Run `r4` is `make signoff NUM_CORES=8` from a clean checkout of commit `9c5906e` with an empty
build folder, with the repair stage off as it then was by default: `SIGNOFF FAIL`, setup met,
hold -0.0099 ns at two SRAM address inputs, and a stale antenna row in `signoff/pending` that alone
failed its item. Run `r4e` took `r4`'s routed database through the repair stage
(`make eco ECO_ROUNDS=1`, final report and GDS at commit `80c626d`), then the whole
`signoff run --record` at commit `63b0c81` and the project's checks (`make checks`) at commit
`4a5f647`; the density figures below were taken again with the bin rule of `6d3c757`. The repair
stage is on by default from then on, so one `make signoff` from a clean checkout now takes `r4e`'s
path; that one command has not been run end to end with the stage on.

The RTL is frozen at commit `d6efd34`. It changed once after the first freeze (`7e8c5f0`), with
a failing gate-level test as its reason: the byte FIFO's read side now registers the write pointer
on `byte_clk`, and the byte path is clock gated again (`runs/gate_simulation.rst`). The outline
that 53% of the free core area gives is recorded in the specification's floorplan section and in
`runs/rtl_freeze.rst`: die 2,080 x 2,080 um (4,326,400 um2), core 1,166.40 x 1,168.02 um.
Commits after `9c5906e` changed checks and documents, and turned the repair stage on by default
(`7e6f7a3`).

The table gives each target of the specification against the measured result and the run that
gave it. Sign-off figures are those of `r4e`'s `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload`, `r4e` |
| Virus length | under 50,000 cycles | 48,955 | signoff bench, `test=workload`, `r4e` |
| Bench runs, RTL and gate netlists | all pass | 10 of 10 RTL, 20 of 20 gate (byte path gated) | signoff, `r4e` |
| BIST against faulty SRAM models | each fault reported | 10 of 10 cases | `tb/run_bench.sh`, `checks/bist_sim.sh` on `c3f` and `r4e` |
| Line and branch coverage | 90% | 97.96% lines, 97.16% branches | signoff, `r4e` (also in CI) |
| Mutants caught | 26 of 30, 14 of 20 control | 25 of 30 (open), 18 of 20 | signoff, `r4e` |
| Equivalence, netlist to RTL | proved | pass (equiv, rtl) | signoff, `r4e` |
| Cells | about 31,000 planned, corrected to 24,500 | 24,787 logic cells synthesized | signoff, `r4e` |
| Die area | at most 4,326,400 um2 | 4,326,400 um2 | signoff goals, `r4e` |
| Utilization of the free core area | 53% at the start | 54.1% at the floorplan, 65.5% routed | `flow/check_floorplan.tcl`, `r4e` |
| Setup, slow corner, 137 MHz, 5% OCV, every mode | WNS >= 0 | +0.084 ns in func and bist, +0.531 ns in shift | signoff, `r4e` |
| Hold, every corner and mode | >= 0 | +0.019 ns (fast corner) | signoff, `r4e` |
| Flow's routed slack against sign-off's | within 0.1 ns | equal to 1 ps in every mode and corner (`make timing`) | `r4`, `r4e` |
| Slew and capacitance | Liberty's limits | 4 slew pins (2.785 ns against 2.507), 1 capacitance pin (open) | signoff, `r4e` |
| Clock insertion from the pad | at most 3.5 ns | 2.939 ns | `checks/clock_skew.tcl`, `r4e` |
| Clock skew | at most 0.6 ns | 0.286 ns `core_clk`, 0.395 ns `byte_clk` own check; the command's figure measures the divider against a lockup latch (`runs/clock_skew.rst`) | `r4e` |
| Port skew of `pix_clk` | at most 0.5 ns | 0.5041 ns (open) | signoff, `r4e` |
| Clock-pin slew | at most 150 ps at typical | 87.1 ps | signoff, `r4e` |
| Static IR drop at 1.25 x virus power, twelve core supply pads | at most 24 mV per rail | 3.80 mV VDD, 2.67 mV VSS (`c3f`: 6.87, 4.88) | `checks/ir_drop.tcl`, `r4e` |
| Static IR drop at virus power | at most 1.6% | 0.25% (2.98 mV) | signoff, `r4e` |
| Power at the virus workload | -- | 60.00 mW (clock 15.57, pads 12.19, macros 14.19); 74.40 mW in `c3f` | signoff, `r4e` |
| Virus power highest of all runs | workload highest | 49.02 mW core, next 42.09 mW | `checks/power_runs.sh`, `r4e` |
| Router violations, antennas | 0 | 0, 0 | signoff, `r4e` |
| DRC, LVS | clean | clean, 26 of 26 | signoff, `r4e` |
| Scan shift through eight chains, routed delays | all chains shift and capture | shift 8 of 8 at both corners; capture 8 of 8 fast, 0 of 8 slow (open) | `checks/scan_shift.sh`, `r4e` |
| BIST on the final netlist | all macros pass | pass | `checks/bist_sim.sh`, `r4e` |
| No unknown control output after reset | none | 9 passed | `checks/four_state.sh`, `r4e` |
| Worst 40 um bin, largest legalization move | 85%, 30 um | placement 75.7%, 17.5 um; tree 98.3%, 44.6 um; global route 98.3%, 25.6 um (open) | `flow/check_density.py`, `r4e` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | `model/check_jbig2dec.py` |

## Release 1.0

Release 1.0 (tag `v1.0`) is the hand-off of run `r4e` as it stands, **not signed off**:
`SIGNOFF OPEN` with the open items below, and `signoff run --release` on the same build
ends `SIGNOFF FAIL` with 26 checks passed, since the release bars allow no pending row (electrical,
clocks, mutants and the top-layer item). `make handoff` writes the GDS that sign-off judged, the netlists with and without
supply pins, the LEF abstract, the SPEF of the slow, typical and fast corners, the SDC of each mode,
Liberty timing models, the pin list, the IR maps, the scan and BIST logs and a manifest with each
file's checksum. The pin list and the manifest of `r4e` are in `runs/handoff/`, and
`doc/handoff.rst` is the hand-off note. The release run and its figures, line by line against this
README, are in `runs/release.rst`.

## Open items

Each item below stands in `signoff/pending` (sign-off items) or in the implementation findings
of the design review (own checks and design weaknesses), with its cause.

- Slew on 4 pins (worst 2.785 ns against 2.507) and capacitance on 1 pin (325.9 fF against 300)
  after routing in run `r4e`. Repair holds both 20% inside the limits before routing; a repair on
  extracted wires cannot buffer a routed net (RSZ-0075).
- Port skew of `pix_clk`, 0.5041 ns against 0.5: the pixel port registers take the first clock
  buffer at the pad, and the rest of the pixel tree arrives about 0.5 ns later on average.
- Scan capture at the slow corner fails in all eight chains of `r4e`, while shift passes at both
  corners and capture at the fast corner. The likely cause is the scan enable net, which placement
  buffered as chains of up to 54 buffers (design review I15); it passed on `c3f`, whose deepest
  chain was 13. Not isolated in the waveform.
- The SRAM enables are not held off in test mode, as the plan requires (design review I14). The
  wrappers must gate MEN and BIST_MEN with `test_mode`, an RTL change.
- The mutation check misses by one mutant (25 of 30). The five survivors leave every pin trace of
  the bench unchanged.
- The clock balance puts 1,118 delay buffers in front of 259 of the 265 clock gates, whose own
  subtrees are shallower than the lane taps (design review I1).
- After the tree and at global routing the worst 40 um bins reach 98.3% at the mouth of the north
  spine channel (bound 85%), and the tree stage moves one cell 44.6 um (bound 30 um).
- The command's top-layer item counts the bond pads' own pins (a `tool:` row);
  `checks/top_layer_shapes.py` lists every shape above Metal5 and finds no routed wire there.
- The local repair stage (`ECO_MODE=local`) stops in detailed routing on SRAM and pad nets, so
  repair after routing reroutes every net (`runs/closure.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout, ImageMagick's `convert` (for the IR
maps) and Python 3. Debian's `jbig2dec` is used only by `model/check_jbig2dec.py`.

## Use

The test command is `.ci/run`. It runs `signoff run signoff/jbe_chip.toml --only
lock,design,bench,mutants,coverage`, the flow through placement (`make place`), `make early` and
`make fpcheck`.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/jbe_chip/` |
| `make early` | `signoff run --early` on the placed database |
| `make fpcheck` | floorplan and scan targets, worst bin and largest legalization move at placement |
| `make route` | clock tree and routing |
| `make eco` | the repair stage on the routed database (one round by default; `ECO_ROUNDS=0` skips it, `ECO_MODE=local` for the local variant) |
| `make final`, `make gds` | final report and the GDS with seal ring and fill |
| `make timing` | the flow's own routed timing per mode and corner, one corner a session |
| `make signoff` | everything to GDS, the whole `signoff run` and the project's checks in `checks/` |
| `make handoff` | the hand-off views, pin list and manifest into `build/jbe_chip/handoff/` |
| `tb/run_bench.sh` | the eleven bench runs in Verilator (`bist_faults` with the bench's SRAM models) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

One `make signoff` rebuilds every result from committed files, in about three and a half hours on
eight threads (`r4` and `r4e` together).

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
