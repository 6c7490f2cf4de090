# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_routed.png" alt="jbe_chip after routing" width="420">

The picture shows the routed design of run `rel6`: the pixel input on the west side, the byte
output on the east side, the two state macros back to back in the centre spine, the eight row
buffers on the north and south core edges, and the channels above and below the spine, where
every third row is kept free of cells.

## Status

Release 1.0 is **not signed off** by the specification's definition, which asks for `SIGNOFF PASS`
from one `make signoff` and every one of the project's own checks passing. The sign-off command's
verdict on run `rel6` is `SIGNOFF PASS`, but two own checks fail on it: the byte clock's skew
(0.674 ns against 0.6 ns) and the placement density after the tree and at global routing (97.2%
and 97.8% against 85%, a move of 37.3 um against 30 um). Both stand in `signoff/pending` with their
figures. The rework of the clock tree that addresses them is release 1.1, in progress.

Run `rel6` is `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` from a
clean checkout of commit `36c19a4` with an empty build folder, started at 03:46: 2 hours 10 minutes
to the GDS and SDF files (with a second layout run beside it), then `signoff run --record`, which
ended `SIGNOFF PASS` with 28 checks passed after 39 minutes, then the project's own checks
(`make checks`). `signoff run --release` on the same build ends `SIGNOFF PASS` with 29 (the record
check among them). Setup and hold are met in every mode and corner, slew, capacitance and fanout
are within the limits, DRC, LVS and antennas are clean, and nothing stands in `signoff/pending`.
The margins are small: setup +0.005 ns in `func` and `bist` at the slow corner and hold +0.009 ns
at the fast corner. `runs/signoff.csv` holds `rel6`'s figures, written by `--record`. Two of the
project's own checks fail on `rel6`, the byte clock skew and the placement density (open items
below), so the command itself exited with status 2 after 3 hours 38 minutes.

`rel6`'s final database and netlist are equal byte for byte to those of `rel5p`, the first layout
to end `SIGNOFF PASS`, which was made of the clean run `rel5` (commit `c3e4d3e`) and a rerun of its final
stages at `fca2f1d`; `rel6` makes it in one command (`runs/release.rst`). Commits after `36c19a4`
change documents and records, and the project's exception check, which now runs on one thread;
the layout flow is that of `36c19a4`.

The RTL changed after the freeze at `d6efd34` once more, at `63355aa`, with design review finding
I14 as its reason: the SRAM enables are gated with `test_mode` in both macro wrappers. The outline
that 53% of the free core area gives is recorded in the specification's floorplan section and in
`runs/rtl_freeze.rst`: die 2,080 x 2,080 um (4,326,400 um2), core 1,166.40 x 1,168.02 um. The
closure work from run `c3f` (setup -14.703 ns) to `rel6` is in `runs/closure.rst`.

The table gives each target of the specification against the measured result and the run that
gave it. Sign-off figures are those of `rel6`'s `signoff run`, and own checks are those of `make
checks` that `rel6`'s `make signoff` ran.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload`, `rel6` |
| Virus length | under 50,000 cycles | 48,955 | signoff bench, `test=workload`, `rel6` |
| Bench runs, RTL and gate netlists | all pass | 10 of 10 RTL, 20 of 20 gate | signoff, `rel6` |
| BIST against faulty SRAM models | each fault reported | 10 of 10 cases | `checks/bist_sim.sh`, `rel6` |
| Line and branch coverage | 90% | 97.96% lines, 97.16% branches | signoff, `rel6` (also in CI) |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 (`runs/mutants.rst`) | signoff, `rel6` |
| Equivalence, netlist to RTL | proved | pass (equiv, rtl) | signoff, `rel6` |
| Cells | about 31,000 planned, corrected to 24,500 | 24,835 logic cells synthesized | signoff, `rel6` |
| Die area | at most 4,326,400 um2 | 4,326,400 um2 | signoff goals, `rel6` |
| Utilization of the free core area | 53% at the start | 54.2% at the floorplan, 66.3% routed | `flow/check_floorplan.tcl`, `rel6` |
| Setup, slow corner, 137 MHz, 5% OCV, every mode | WNS >= 0 | +0.005 ns in func and bist, +0.583 ns in shift | signoff, `rel6` |
| Hold, every corner and mode | >= 0 | +0.009 ns (fast corner) | signoff, `rel6` |
| Flow's routed slack against sign-off's | within 0.1 ns | equal to 1 ps in every mode and corner (`make timing`) | `rel6` |
| Slew, capacitance and fanout | Liberty's limits | 0, 0, 0 pins over | signoff, `rel6` |
| Clock insertion from the pad | at most 3.5 ns | 2.994 ns `core_clk`, 3.244 ns `byte_clk` | `checks/clock_skew.tcl`, `rel6` |
| Clock skew | at most 0.6 ns | 0.352 ns `core_clk`; 0.674 ns `byte_clk` (open); the command's 2.49 ns measures the divider against a lockup latch (`runs/clock_skew.rst`) | `rel6` |
| Port skew | 0.5 ns (3% of the period with macros) | 0.294 ns (`byte_clk`); the nine pixel port registers are timed at the pins | signoff, `rel6` |
| Clock-pin slew | at most 150 ps at typical | 87.5 ps | signoff, `rel6` |
| Static IR drop at 1.25 x virus power, twelve core supply pads | at most 24 mV per rail | 4.07 mV VDD, 2.68 mV VSS (`r4e`: 3.80, 2.67) | `checks/ir_drop.tcl`, `rel6` |
| Static IR drop at virus power | at most 1.6% | 0.27% (3.18 mV) | signoff, `rel6` |
| Power at the virus workload | -- | 60.13 mW (clock 15.64, pads 12.18, macros 14.19) | signoff, `rel6` |
| Virus power highest of all runs | workload highest | 49.16 mW core, next 42.19 mW (`test=boundary`) | `checks/power_runs.sh`, `rel6` |
| Router violations, antennas | 0 | 0, 0 | signoff, `rel6` |
| DRC, LVS | clean | clean, 26 of 26 | signoff, `rel6` |
| Top layer of signal routing | Metal5 | passed (ports on the pad cells' Metal5) | signoff, `rel6` |
| Scan shift and capture through eight chains, routed delays | all chains shift and capture | 8 of 8 at both corners | `checks/scan_shift.sh`, `rel6` |
| Scan enable, worst arrival at the slow corner | -- | 2.5 ns (21.4 ns in `r4e`) | `runs/scan_test.rst`, `rel5` |
| BIST on the final netlist | all macros pass | pass | `checks/bist_sim.sh`, `rel6` |
| No unknown control output after reset | none | 9 passed | `checks/four_state.sh`, `rel6` |
| Worst 40 um bin, largest legalization move | 85%, 30 um | placement 79.5%, 15.9 um; tree 97.2%, 37.3 um; global route 97.8%, 23.9 um (open) | `flow/check_density.py`, `rel6` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | `model/check_jbig2dec.py` |

## Release 1.0

Release 1.0 is the hand-off of run `rel6`. The sign-off command ends `SIGNOFF PASS` on it, and
`signoff run --release` on the same build also `SIGNOFF PASS`, but two of the project's own checks
fail (clock skew and density, above), so the release is not signed off. `make handoff` writes the
GDS that sign-off judged, the netlists with and without supply pins, the LEF abstract, the SPEF of the slow, typical
and fast corners, the SDC of each mode, Liberty timing models, the pin list, the IR maps, the scan
and BIST logs and a manifest with each file's checksum. The pin list and the manifest of `rel6`
are in `runs/handoff/`, and `doc/handoff.rst` is the hand-off note. The release run and its
figures, line by line against this README, are in `runs/release.rst`. The tag `v1.0` marks this
release. It was first set on commit `2e67040` (run `r4e`, not signed off), then on `36c19a4`
(`rel5p`, `SIGNOFF PASS` but not made by one command), and was moved here.

## Open items

Each item below is a miss of the project's own checks or a design weakness, recorded in the
implementation findings of the design review or in `runs/`, with its cause. No item of the
sign-off command is open. The two own checks that fail are listed in `signoff/pending`.

- The project's clock check reads 0.674 ns of skew on `byte_clk` (bound 0.6 ns): the byte FIFOs'
  gated read side arrives at 3.24 ns and the ungated byte taps at 2.57 ns, since the balance pads
  towards `core_clk`'s latest register only. Sign-off times every byte path with this skew and
  meets it. Padding the ungated byte leaves (`BALANCE_BYTE_LEAVES=1`, off by default) took the
  byte skew to 0.232 ns after routing in trial `r6b`, but that run's repair stage left a setup
  miss of -0.290 ns on a net that its reroute made long, so the option stays off
  (`runs/closure.rst`, section 8).
- The repair stage after routing runs one round by default and passes its database on even when
  its last reroute leaves a miss (`r6b`: one BIST compare net at 0.221 pF, 2.87 ns slew, -0.290 ns
  setup). `rel6`'s round ended with setup +0.005 ns and hold +0.009 ns.
- The project's exception check does not give the same verdict on eight threads every time. On
  `rel5p`'s database it failed three times out of three in `shift` at one clock gate enable,
  `_36588_/GATE`: the timer's eight-thread path search returned there a path 27 fs short of the
  worst with the exceptions taken out, and the true worst with them in place. Both are `core_clk`
  paths that no exception names. In `rel6`'s `make checks` (at `36c19a4`, eight threads) it passed
  in all three modes on the same database. The Makefile now runs the check on one thread, where it
  passes in all three modes (`constraints/exceptions.rst`, section 4).
- After the tree and at global routing the worst 40 um bins reach 97.2% and 97.8% at the mouth of
  the north spine channel (bound 85%), and the tree stage moves one cell 37.3 um (bound 30 um).
- The clock balance puts 1,181 delay buffers in front of the clock gates, whose own subtrees differ
  in depth (design review I1). Delay cells took 698 cells for the same balance at the tree stage
  (`BALANCE_DELAY_CELLS`, not taken through routing).
- Setup and hold close with 5 ps and 9 ps to spare. The setup path is `pix_ready`'s output, whose
  pad takes 3.67 ns into the 5 pF board load (`runs/worst_paths_rel6.rst`).
- Four drawn mutants survive, and a fifth (the inverted state-macro BIST write clock) would
  survive if drawn (`runs/mutants.rst`). The figure reached 26 of 30 when the SRAM enable change
  moved the draw, not by a new test.
- The single-corner hold stage for the paths that the flow leaves to sign-off is not built
  (design review I6).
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

One `make signoff` rebuilds every result from committed files: about two hours to the GDS and SDF
files on eight threads, 40 minutes of `signoff run` and about an hour of own checks (`rel6`).

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
