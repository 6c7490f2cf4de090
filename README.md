# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_v21_change.png" alt="jbe_chip release 2.1, the metal-only change" width="420">

The picture shows release 2.1's change on release 2.0.1's layout (`make v21-picture` on run
`rel17`'s build, the same file as on `r21a`'s): the 26 used spare cells in red and, in blue, the
wiring of the 96 nets in the change's routed list (sign-off counts 94 nets rerouted), over the north half
of the die with the register file, the two lanes' coders beside the spine and the north row
buffers. `runs/jbe_chip_v2_routed.png` is release 2.0.1's routed die with its 39 spare clusters,
and `runs/jbe_chip_routed.png` release 1.1's.

## Status

Release 2.1 adds the coder stall event (`STALL` at 0x0C, `STALL_EN` at 0x0D) and buffers the reset
bypass net of release 2.0.1 as a metal-only change on 2.0.1's final database: 26 spare cells are
reconnected, no cell is added, removed, moved or resized, and every layer below Metal1 is 2.0.1's.
Its release run `rel17` is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone of
`0151b1d` with an empty build folder, run to its end without a stop or a change: it rebuilt 2.0.1,
whose netlist and DEF equal `rel15`'s checksums, made the change, ran `signoff run
signoff/jbe_chip_v21.toml --record`, which ended **`SIGNOFF PASS`** (30 checks passed), and every own
check of `make v21-checks`, and exited with status 0. `signoff run --release` on the same build
ended **`SIGNOFF PASS`** (31 checks passed). Release 2.1 is therefore **signed off**, and release 2.0.1 (run `rel15`) stays the signed-off release of the base layers that 2.1 keeps. What is closed and open is in [Closed and open
in 2.1](#closed-and-open-in-21).

### Releases

| Release | Layout commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `36c19a4` | `rel6` | not signed off: `SIGNOFF PASS`, two own checks failed |
| 1.1 | `e04549c` | `rel10` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 1.2 | ECO on `e04549c`'s layout, scripts of `07134c0` | `rel13` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.0 | `a56bd18` | `rel14` | not signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, the density at global routing missed (89.4%, bound 85%) |
| 2.0.1 | `eeac52a` | `rel15` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.1 | metal-only change on `eeac52a`'s layout, scripts of `0151b1d` | `rel17` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |

This repository holds no tag. A tag, where one is set, marks a release's layout commit once and
never moves; `v1.1` was set and moved three times before, which is why none is kept.

## Release 2.1

Release 2.1 is a metal-only change of release 2.0.1. A lane's coder stops taking decisions when its
byte FIFO has no room, so a host could not tell whether a slow page came from its own `bo_stall`.
`CODER_STALL` (`STALL[0]`, write 1 to clear) is set by a cycle in which a lane is coding, a decision
waits in its decision FIFO and its byte FIFO has no room, while `STALL_EN[0]` arms it and enables it
onto `irq` (interface specification, sections 6.13, 6.14 and 7; integration notes, section 7).
Both addresses read 0 while `STALL_EN` stays at its reset value, so a host written for release 1.2
or 2.0.1 sees what it did. The plan's five faults (X1 to X5) and the five found in the work (Y1 to
Y5) are in the design review, section 8.

- RTL and bench: `eco/stall_rtl.patch` and `eco/stall_tb.patch` on top of release 1.2's patches,
  applied to a copy in `build/jbe_chip_v21/` (`make v21-src`). `test=coder_stall` is the twelfth
  run; 1.2's eleven pass unchanged.
- The change (`eco/stall_eco.py`): 26 spares are chosen on `rel15`'s database by distance, by each
  pin's reach under `rel15`'s held wiring (no spare under a clock net) and by each tapped driver's
  fanout, load and slew at the slow corner, then reconnected with dont_touch cleared and set again.
  The map `eco/stall_spares.csv` names each used spare's signal and connections and must equal the
  build's. The two flip-flops join chain 6, which holds `PAGE_TAKEN`, and their reset and scan
  enable come from nets of the same buffer trees with room.
- Routing holds every other wire (`eco/route_held.py` and `eco/splice.py` with `ECO_KEEP_PLACES=1`):
  no cell moves, the 26 held nets over used pins are routed again, antennas take layer jumps only
  (none was needed), and the fill cells stay. 2.1's GDS keeps 2.0.1's Activ and GatPoly fill.
- The reset bypass net: a spare `buf_4` beside `_43206_` takes its seven loads.

### Runs of 2.1

- `rel17` is the release run: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone of
  `0151b1d` (`/work/rel17`, its build folder a link to an empty folder under `/var/cache`), started
  at 20:23:54 and run to its end without a stop or a change; it exited with status 0 at 23:06:37 (2 h 43 min). 2.0.1 took
  55 minutes to its SDF files (21:19:09), the change with 2.1's synthesis 11, `signoff run
  --record` 24 (to 21:54:19), and `make v21-checks` the rest: 42 minutes to the routed gate
  simulation, which started at 22:36:45 and ended at 23:06:37 (30 minutes; `test=coder_stall` took 1,792 s at the slow corner).
  `signoff run --release` on its build, in a folder of its own (`-j 4`, beside `make v21-checks`),
  ended `SIGNOFF PASS` at 22:29:05. `make v21-picture` and `make v21-drivers` on its build gave
  the committed picture and driver table unchanged.
- `rel16`, the same command in a clean clone of `f059ca7`, ran from 18:26:44 to 20:20:06 and
  exited with status 2: `signoff run --record` ended `SIGNOFF PASS` and every own check passed but
  the routed gate simulation, which stopped while Icarus built the bench (design review Y6 and
  Y7). Run `g16` then passed both gate simulation runs at both corners on `rel16`'s netlist and SDF
  files with the scripts of `0151b1d` (`runs/eco_bench.rst`, section 6.8).
- `r21a` (the working build, `runs/release.rst`, section 22) came before both; `rel17` repeats its
  figures.

### Release 2.0.1 against 2.1

The table compares `rel15` with `rel17`. Timing figures are sign-off's unless named; the driver
figures come from `eco/driver_table.tcl` at the slow corner (`runs/drivers_v21.csv`, `make
v21-drivers` on `r21a`'s build and again on `rel17`'s, with the same figures for all 28 drivers; the two used spare buffers are read with a list of their own). `rel17`'s sign-off record equals
`r21a`'s to the recorded digits (`runs/signoff.csv` unchanged), and so do the own checks' figures in the table (margins, clock skew, power runs, IR and spare reach).

| Figure | 2.0.1 (`rel15`) | 2.1 (`rel17`) |
|---|---|---|
| Cells: logic, spare, clock, hold, diode | 30,842, 819, 2,115, 729, 81 | the same cells and places |
| Spares used: nand2, nor2, buf_4, mux2, o21ai, a21o, flip-flop | none | 9, 6, 3, 2, 2, 2, 2 (26 in 8 clusters) |
| Cells added, removed, moved, resized | | 0, 0, 0, 0 |
| Nets rerouted (sign-off) | | 94, of which 26 held nets over used pins |
| Masks changed | | Metal1 to Metal5, Via1 to Via4 (`make v21-xor`; nothing below Metal1 and no Cont) |
| Setup, worst (slow) | +0.193 ns | +0.193 ns |
| Hold, worst (fast) | +0.079 ns | +0.079 ns |
| Recovery of lane 1's row store (slow) | +0.958 ns | +1.959 ns (`rel14` +1.858) |
| `shift` reset path (slow) | +0.630 ns | +0.843 ns (`rel14` +0.899) |
| Other path groups, every mode and corner | | none more than 4 ps lower |
| Paths through the used spares | | worst +0.354 ns (hold, slow), above `rel15`'s worst |
| Reset bypass net slew (slow) | 1.349 ns on `_43206_` | 0.148 ns on `spare_20_32_buf0` |
| Clock skew `core_clk`, `byte_clk` (slow) | 0.294, 0.058 ns | 0.294, 0.058 ns (`checks/clock_skew.tcl`) |
| Power (sign-off), workload power | 56.79 mW, 46.059 mW | 56.80 mW, 46.066 mW |
| IR drop, own (VDD, VSS) | 3.98, 3.59 mV | 3.98, 3.59 mV |
| Wire length | 1.66145e6 um | 1.66984e6 um (sign-off record) |
| Unused spares' reach to the outline | 143.7 um | 143.7 um (every cluster keeps unused cells); by kind 160.4 to 257.6 um (nand2), against 159.1 to 168.1 um with all spares |

### Closed and open in 2.1

Closed on `rel17`:
- The release run: a clean clone with an empty build folder, one `make signoff` (section Runs
  below), `SIGNOFF PASS` with `--record` and with `--release`, and every own check passed.
- The specification, the interface specification and the integration notes describe the event;
  the RTL patch and `test=coder_stall` follow them. Sign-off's bench (17 of 17), coverage (3 of 3),
  mutants (2 of 2), rtl, equiv (against the synthesized 2.1 RTL) and gatesim (24 of 24, zero-delay,
  on the synthesized and the final netlist) passed on the final `eco/stall_tb.patch`.
- `[frozen]` 7 of 7 against 2.0.1's final database: ports, pins, pin order, outline, placement,
  clock tree and base layers, with cells added, removed, moved and resized at 0 and 94 nets
  rerouted (goal at most 200). LVS, DRC, antennas, electrical (28 of 28) and IR passed.
- The start: 2.0.1 rebuilt by `make` at fourteen threads, its netlist and DEF equal to `rel15`'s
  checksums (`runs/rel15.sha256`, `build/jbe_chip_v21/start_check.txt`).
- The reset bypass aim: the net's slew 0.148 ns (aim under 0.5 ns), recovery +1.959 ns (aim within
  100 ps of `rel14`'s +1.858 ns), `shift`'s reset path +0.843 ns (toward `rel14`'s +0.899 ns).
- Each tapped driver's fanout stays at 8 or below; the largest load is 0.143 pF (limit 0.3 pF)
  and the largest slew 0.962 ns (`_35927_`, lane 1's byte FIFO room, from 0.615 ns), listed in
  `runs/drivers_v21.csv`.
- `make v21-checks` on `rel17`'s final database: every own check of 2.0.1 passed again
  (four-state, floorplan, density and moves of 2.0.1's stages, routing layers, scan shift and
  capture of the eight chains at both corners with chain 6 at 568 flip-flops, BIST, the BIST
  compare, clock skew, exceptions, timing, power runs, IR), `SPARE SITES PASS`, `SPARE CHECK PASS`
  with the map (the check failed once on a copy of `rel15`'s database with a used spare left out of
  it), `SPARE POWER PASS`, `MARGIN CHECK PASS` against `rel15`'s record (no group more than 4 ps
  lower but the two that rose), `LAYOUT XOR PASS` against 2.0.1's GDS rebuilt in the same run
  (Metal1 to Metal5 and Via1 to Via4 differ, no other layer) and the routed gate simulation: `test=coder_stall` and `test=page_taken` passed at both corners (1,792 and 637 s at the slow corner, 1,725 and 613 s at the fast; `bo_clk` 6.043 and 2.541 ns after a `core_clk` edge, so the delays were applied; `runs/eco_bench.rst`, section 6.8).
- The hand-off package of 2.1: `make handoff HANDOFF_RUN=rel17 LAYOUT_COMMIT=0151b1d` wrote 29 of 29 files from `rel17`'s build (`runs/handoff/`: the manifest, the pin list and the spare list, whose `used_for` column names the 26 used spares' signals).
- CI: rehearsals of `.ci/run` on fresh clones of `0151b1d` (empty HOME, minimal environment,
  eight threads, at low priority beside `rel17`) and of `1999298` exited 0 in 1,428 and 1,091 s.

Open:
- The routed gate simulation runs in Icarus on a rewritten copy of the bench (design review Y7),
  with the bench's own pin monitors held off and the pins checked at their sample points instead
  (Y8); Icarus runs no timing check of the cell models, and only two of the twelve runs are
  simulated with delays (`runs/eco_bench.rst`, section 6.8).
- The lanes' stall terms reach the register file over 400 to 600 um through a spare `buf_4` each,
  and the register file's decode spreads over five clusters (`spare_27_38`, `32_29`, `32_32`,
  `32_35`, `34_36`), since the two clusters beside it stand in bins over 85% (design review G5)
  and some of their pins lie under clock wiring; every path through them keeps at least +0.354 ns.
- `checks/bench_sdf.sh` repeats the twelve lines of `checks/scan_shift.sh` that write the kit's
  models in picoseconds; they were left as they are, so that the scripts stay those of `rel17`.
- One hand-made mutant survives `test=coder_stall`: a set that lags the stall by one cycle, which
  no pin can show (`runs/eco_bench.rst`, section 6.6).
- 2.0.1's open items stand, but for the reset bypass gate, which 2.1 closes.

## Release 2.0.1

Release 2.0.1 is release 2.0's design built again, with the causes of 2.0's density miss and of
its clock tree's fall removed. The source, `signoff/jbe_chip_v2.toml`, the locked limits, the build
folder `build/jbe_chip_v2/`, the outline, the `[frozen]` table and the floorplan are release 2.0's,
and no bound is eased; release 2.0.1 is a new layout commit (`eeac52a`) and a new release run of
that configuration. The plan's five faults (W1 to W5) and the six found in the trials (G1 to G6)
are in the design review, section 7.

- Clock tree (`BALANCE_GATES=rehang`, in place of 2.0's `BALANCE_TAP_TARGET=taps`): the clock
  gates that hang apart are hung again after the taps are padded, so that a gate inside a padded
  tap meets the taps' target (2.0's perf counter gate rode on five delay cells and set the latest
  pin); the taps' target is held from the first round; the leaves pad a gate within the taps'
  tolerance of 0.08 ns. Each lane's byte gates get a buffer of their own beside them on the test
  clock mux's output, since the byte root buffer stands at the mux, up to 861 um from lane 0's
  gate, and 2.0's hang preferred a leaf net 0.5 ns late. The tree's cells leave crowded bins
  before the balance instead of after it, and clock cells stay out of every later spread
  (`SPREAD_BEFORE_BALANCE=1`); the tree stage logs both clocks' skew before and after that move,
  after the balance and at its end.
- Spare sites: the corners were chosen once from each 40 um bin's fill at global routing of trial
  `t1`, release 2.0.1's flow without spares (`runs/spare_fill.csv`). A corner whose bins would
  pass 85% with the parts of every chosen cluster is left out, corners at or under 80%, 82.5% and
  85% serve in turn, and the rows north of the spine between the north row buffers, which only
  corners over the bound reach, take the two such corners whose bins stay least full (design
  review G5). The list, `flow/spare_sites.txt`, is committed with its generator
  (`flow/spare_sites.tcl`, `make v2-spare-sites`) and the trial named in its header, and
  `flow/spares.tcl` reads it (`SPARE_SITES`), so that CI's build at eight threads, the release's at
  fourteen and a later ECO's have the same 39 clusters and names (`checks/spare_sites.py`, `make
  v2-sites`). No cluster is split.
- Moves: the global-route spread of the repair's cells reaches 25 um (`SPREAD_REACH=25`), which
  leaves room for legalization inside the 30 um bound (2.0's 30.1 um was 28 um of spread and 2.1
  um of legalization).
- Every v2 setting (`OUTLINE_FIXED`, `SPARE_CELLS=1`, `SPARE_SITES`, `BALANCE_GATES=rehang`,
  `SPREAD_ALL_CELLS=1`, `SPREAD_REACH=25`, `SPREAD_BEFORE_BALANCE=1`) is given only by the v2
  targets, so releases 1.1 and 1.2 build as before (design review W3).
- Checks: `make v2-checks` runs every check of release 2.0 (release 1.1's own checks on the final
  database, the spare check, the spares' power and the margins), compares the margins with both
  `rel13`'s and `rel14`'s (`runs/margins_rel13.csv`, `runs/margins_rel14.csv`, `--compare 50`) and
  checks the clusters against the list. The two small repeats are gone: the state macros' pin edge
  is found in `flow/macro_edge.tcl`, and the routed database is loaded in `checks/load_routed.tcl`.

- `make signoff` builds release 1.1's final database (the frozen start) and runs `make
  rebuild-check`, then builds 2.0.1, runs `signoff run signoff/jbe_chip_v2.toml` and `make
  v2-checks`. Releases 1.1 and 1.2 keep their own targets, `make signoff-base` and `make
  signoff-eco`. `make handoff` writes 2.0.1's hand-off package, with the spare list. The corner
  list is remade only by hand: `make v2-spare-trial` (the spare-free trial to global routing in a
  folder of its own), then `make v2-spare-sites SPARE_NOTE="..."`.

### Runs

- `rel15` is the release run: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone
  of `eeac52a` with an empty build folder, started at 06:14:07 and run to its end without a stop
  or a change; it exited with status 0 at 08:07:02 (1 h 53 min). Release 1.1 took 38 minutes to
  its final database and `make rebuild-check` (06:51:43), 2.0.1 37 minutes from synthesis to its SDF
  files (07:28:43), `signoff run --record` 15 and `make v2-checks` 23. `signoff run --release` on its build, in a folder of its
  own (`-j 6`, beside `make v2-checks`), ended `SIGNOFF PASS` at 07:59:24. `runs/signoff.csv` is its
  `--record`, with the rows of 1.1 and 1.2 kept. `make handoff HANDOFF_RUN=rel15
  LAYOUT_COMMIT=eeac52a` wrote the package (`runs/handoff/`, 29 of 29 files).
- Before it, release 1.1 was rebuilt alone from `0442f83` (`make rebuild-check NUM_CORES=14`,
  placement onward): `OK` for the netlist and the DEF (design review W3).
- Trials `w1`, `t1` and `t2` built the flow (`runs/release.rst`, section 19); `t1` chose the spare
  corners. `t2` ran 2.0.1's flow at 14 threads to its final database before the release run, with
  the same figures as `rel15` where both were measured. They give no figure below.
- The fast corner's clock figures come from `checks/clock_report.tcl` (`CORNER=fast`, one corner a
  session) on `rel15`'s final database after the run, as for `rel13` and `rel14`.

### Release 2.0 against 2.0.1

Figures are `rel14`'s and `rel15`'s: sign-off (`report.json` of each `signoff run --record`), `make
v2-checks`, `checks/cell_census.py`, `checks/clock_report.tcl` and `flow/check_density.py` on each
final database, and the tree stage's log. The aims are the plan's (architecture, section 12.2):
each clock's skew within 50 ps of release 1.2's.

| Figure | 2.0 (`rel14`) | 2.0.1 (`rel15`) |
|---|---|---|
| Cells: logic, spare, clock tree, hold, antenna diode (`checks/cell_census.py`) | 30,787, 882, 1,958, 860, 68 | 30,842, 819, 2,115, 729, 81 |
| Standard-cell area without fill | 584,460 um2 (spares 12,726 um2, 2.2%) | 583,834 um2 (spares 11,817 um2, 2.0%) |
| Utilization of the free core area: floorplan, final | 54.2%, 66.6% | 54.2%, 66.5% |
| Setup, slow corner: func and bist, shift | +0.196, +0.899 ns | +0.193, +0.630 ns |
| Hold, fast corner: func and bist, shift | +0.052, +0.083 ns | +0.079, +0.097 ns |
| Setup, slow, func, per group: `core_clk`, `byte_clk`, `bo_clk`, `pix_clk`, `spi_sclk`, asynchronous | +0.430, +1.902, +4.696, +0.196, +14.560, +1.858 ns | +0.429, +1.999, +5.147, +0.193, +14.519, +0.958 ns |
| Hold, fast, func, per group, same order | +0.052, +0.105, +0.149, +0.133, +0.122, +0.137 ns | +0.079, +0.125, +0.081, +0.122, +0.094, +0.188 ns |
| Power at the virus workload (sign-off): total, clock network | 56.25, 12.03 mW | 56.79, 12.66 mW |
| Core power, `test=workload`: all, clock tree, spare flip-flops, spare gates (`checks/spare_power.py`) | 45.527, 11.748, 0.503, 0.000 mW; next run `boundary` 38.817 mW | 46.059, 12.357, 0.467, 0.000 mW; next run `boundary` 39.375 mW |
| Static IR drop at 1.25 x virus power, VDD, VSS (own check) | 4.27, 2.73 mV | 3.98, 3.59 mV (maps `runs/ir_vdd_rel15.png`, `runs/ir_vss_rel15.png`) |
| Static IR drop at the virus power (sign-off) | 0.28% (3.33 mV) | 0.26% (3.11 mV) |
| Worst 40 um bin: placement, tree, global routing (bound 85%) | 81.0%, 84.1%, **89.4%** (2 bins over) | 78.3%, 83.7%, 84.6% |
| Largest move: placement, tree, global routing (bound 30 um) | 17.8, 29.6, **30.1** um | 21.6, 25.7, 19.4 um |
| SPI slave's bin at x 1,040, y 1,600 um, global routing (release 1.1, `rel10`: 75.7%) | 87.7% | 83.6% |
| Worst bins of the final database over 85% | 89.6%, 89.4%, 87.7%, 85.3%, 85.1% (5 bins) | 88.4%, 88.0%, 86.4%, 86.4%, 85.5%, 85.4%, 85.3%, 85.0% (8 bins, `runs/release.rst`, section 20) |
| `core_clk` sinks, insertion, skew, slow corner (`checks/clock_skew.tcl`; aim 0.385 ns) | 4,424 pins, 2.812, 0.452 ns | 4,417 pins, 2.408, **0.294** ns |
| `byte_clk` sinks, insertion, skew, slow corner (aim 0.295 ns) | 49 pins, 3.108, 0.540 ns | 48 pins, 3.141, **0.058** ns |
| `core_clk` insertion and skew, fast corner (`checks/clock_report.tcl`; aim 0.187 ns) | 1.186, 0.170 ns | 1.030, **0.114** ns |
| `byte_clk` insertion and skew, fast corner (aim 0.167 ns) | 1.371, 0.259 ns | 1.317, **0.026** ns |
| `core_clk` padding cells (`checks/clock_report.tcl`; release 1.1's target 100) | 72 | **209** |
| `byte_clk`'s largest tree slew, slow corner | 401 ps (`clk_byte_root_buf/A`) | **1,079 ps** (`clk_byte_gates_east_buf/A`) |
| Hold cells: tree stage, its fast-corner pass, global routing (release 1.2: 309, 18, 269) | 431, 15, 263 | 304, 53, 206 |
| Clock-pin slew (sign-off), port skew | 93.0 ps, 0.168 ns | 89.2 ps, 0.160 ns |
| Spare clusters, cells; reach of every logic cell to a cluster's outline (bound 150 um) | 42, 882; 142.0 um | 39, 819; 143.7 um |
| Reach to the nearest spare of each kind, centre to centre | 157.5 (`dff`) to 169.2 um (`oai`, `mux`) | 159.1 (`dff`) to 168.1 um (`tiehi`) |
| Wire length, vias | 1,666,453 um, 244,828 | 1,661,446 um, 244,544 |
| Repair rounds | one, clean (setup +0.196, hold +0.052 ns) | one, clean (setup +0.193, hold +0.079 ns) |
| Run time of `make signoff` on fourteen threads | 2 h 03 min | 1 h 53 min |

The per-group rows are `func`'s; all 108 rows of the nine views, and each fall of more than 50 ps
against `rel13` and `rel14` with its traced cause, are in `runs/margins.rst`, section 12.

### Closed and open

Closed on `rel15`:
- The source (1.2's patched RTL and bench, the bench runs on the copy, gate simulation on 2.0.1's
  netlist, mutants of the patched RTL at 26 of 30 and 18 of 20), release 1.1 rebuilt equal to
  `rel10`, and `[frozen]` ports, pins, pin order and outline against release 1.1: as in 2.0.
- The density at placement, after the tree and at global routing (78.3%, 83.7%, 84.6%) and the
  moves (21.6, 25.7, 19.4 um): 2.0's `v2_density` row is closed and gone from `signoff/pending`.
  The SPI slave's bin at the north pads is at 83.6% at global routing (87.7% in 2.0).
- The clock aims at both corners: `core_clk` 0.294 and 0.114 ns, `byte_clk` 0.058 and 0.026 ns,
  against 0.385, 0.187, 0.295 and 0.167 ns. `byte_clk`'s fall in 2.0 is traced to lane 0's FIFO
  read gate hung on a leaf net 0.5 ns late (design review G1) and removed; its earliest pin in
  2.0, the lockup latch `scan_lockup_2_1`, was an ordinary early pin of the east byte tap.
  `core_clk`'s is traced to the perf counter gate riding on its tap's padding (G2) and removed.
  The tree stage logs the skew before and after its spread, after the balance and at its end:
  0.255 ns at each step after the balance (placement estimates, both corners loaded).
- The tree stage's hold cells: 304 against release 1.2's 309 (431 in 2.0); hold margin +0.079 ns.
- The spare corners chosen once from `t1`'s fill at global routing and committed with their
  generator; `checks/spare_sites.py` passes on CI's eight-thread placement and on the release's
  final database with the same 39 clusters (`SPARE SITES PASS`), and fails on 2.0's placement.
  `SPARE CHECK PASS`: every logic cell within 143.7 um of a cluster's outline; the spare flip-flops
  on `core_clk`'s ungated branch, balanced as sinks, in no chain.
- Every own check of 2.0 passed again on `rel15`'s final database, the spare check and the spares'
  power (flip-flops 0.467 mW) among them; the margins compared with `rel13` and `rel14`, every
  fall over 50 ps traced (`runs/margins.rst`, section 12).
- The two repeats removed (`flow/macro_edge.tcl`, `checks/load_routed.tcl`, with `make
  rebuild-check` equal); `signoff run --release` `SIGNOFF PASS`; the hand-off package from
  `rel15`'s database with the spare list.

Open:
- `bo_clk`'s hold fell by 68 ps at the fast corner to +0.081 ns (187 ps at the slow corner), and
  `byte_clk`'s largest tree slew rose to 1,079 ps at the slow corner (401 ps in 2.0): the byte gate
  buffers hang on the test clock mux's output (`sg13g2_mux2_2`), which also drives the byte root
  buffer and the `bo_clk` pad, so its load rose from 0.107 to 0.289 pF and `bo_clk` leaves its pad
  0.32 ns later. `byte_clk`'s sink slews stay at 113.5 ps at most, and sign-off's electrical and clock checks pass.
  A trial that put both buffers at the mux cut that wire but raised `byte_clk`'s skew at placement
  estimates from 0.085 to 0.357 ns and was not taken (`runs/release.rst`, section 19). A buffer of
  the gates' own at the mux, in front of the two, is the next step, and is not tried.
- `core_clk`'s padding is 209 cells against release 1.1's target of 100 (72 in 2.0): the leaves
  now pad a gate within 0.08 ns of the taps' target, not 0.2 ns, which took 178 delay buffers at
  the leaves. The clock tree's workload power rose from 11.748 to 12.357 mW.
- The asynchronous group's recovery margin fell to +0.958 ns (1.858 ns in 2.0) and `shift`'s reset
  path to +0.630 ns (0.899 ns): the reset bypass gate `_43206_` (`o21ai_1`) drives seven loads with
  a 1.43 ns slew after the placement's buffering.
- The final database holds eight bins over 85%, up to 88.4%, all north of the spine (the kept-row
  band at y 1,400 um and the bins between the north row buffers): the register file, the SPI slave
  and the repair round's hold cells (`runs/release.rst`, section 20). The bound is judged at
  placement, after the tree and at global routing (design review V3).
- Two of the 39 corners stand where fill and reach conflict: the rows north of the spine between
  the north row buffers are reached only from corners whose bins pass 85% on the spare-free fill
  with their cluster added (86.0% and 87.9% predicted, 77.6% to 83.8% measured at global routing;
  design review G5).
- Release 1.2's open item that 2.0.1 does not touch stands: the held-wire router's one Metal2
  spacing against a held net in 1.2's ECO.

## Earlier releases

Each release's full account, as the README gave it, is kept in `runs/release.rst`.

- Release 2.0 (run `rel14`, not signed off) is the first full-layer revision with spare cells; its
  density at global routing missed (89.4%) and its clock tree fell from 1.2's
  (`runs/release.rst`, sections 14, 15 and 21).
- Release 1.2 (run `rel13`, signed off) adds the page-start event (`EVENT` at 0x0A, `EVENT_EN` at
  0x0B) as an ECO on release 1.1's final layout: 16 cells added, none removed or moved, 41 nets
  rerouted with every other wire held (`runs/release.rst`, sections 12, 13 and 16).
- Release 1.1 (run `rel10`, signed off) rebuilds the clock tree through the gates, places the
  state macros' pin cells beside their pins and repairs hold on the routed extraction
  (`runs/release.rst`, sections 6 to 11 and 17, with its targets table).
- Release 1.0 (run `rel6`) ended `SIGNOFF PASS` with two own checks failing, and is not signed
  off (`runs/release.rst`, sections 1 to 5 and 18).

## Open items

Each item below is a design weakness or a figure that fell, recorded in the implementation
findings of the design review or in `runs/`, with its cause. The items of release 2.0.1 are
listed in its section above; those below are older and stand in 2.0.1 too, where the figures of
release 1.1 (`rel10`) and 1.2 (`rel13`) are given.

- The margins: setup +0.202 ns at the slow corner (`pix_ready`'s output, the 16 mA pad into the 5
  pF board load) and hold +0.063 ns at the fast corner (lane 1's BIST address into its state macro; +0.067 ns
  in release 1.2, `rel13`).
  Against `rel8`, `bo_clk`'s setup fell from 4.98 to 4.65 ns and the fast-corner hold of `bo_clk`,
  `pix_clk`, `spi_sclk` and the reset paths by 40, 3, 5 and 141 ps, each with at least 0.098 ns left;
  against release 1.0 (`rel6`), `byte_clk`'s and `bo_clk`'s setup fell by 0.44 and 0.08 ns and the
  fast-corner hold of `byte_clk`, `bo_clk` and `spi_sclk` by 30, 73 and 8.5 ps (`runs/margins.rst`,
  sections 6 and 9). The 30 mA pad on `pix_ready` was weighed and not taken: 0.14 ns slower into
  5 pF (`runs/margins.rst`, section 3).
- The global placer misreads the pin positions of a turned macro (design review I24). The flow
  places the cells on the state macros' pins itself before global placement and reserves rows
  beside the macros for the tree stage's hold cells (`MACRO_PIN_CELLS=1`), which the macros' 0.35 ns
  input hold time needs once the wires are short: 309 at the tree stage against 205 in `rel8`.
  The worst bins after the tree and at global routing are 84.1% and 84.4%, within 1 point of the
  85% bound (`runs/macro_fence.rst`). With it the tree builder built `core_clk` with 13 to 15
  levels instead of 11 to 14: its skew rose from 0.270 to 0.335 ns and its padding from 55 to 87
  cells, within the 0.6 ns and 100-cell targets (`runs/clock_power.rst`, section 4).
- The repair stage reroutes every net in each round (22.5 minutes on fourteen threads in `rel10`).
  The local repair stage (`ECO_MODE=local`) stops in detailed routing on SRAM and pad nets.
- Four drawn mutants survive, and a fifth (the inverted state-macro BIST write clock) would
  survive if drawn (`runs/mutants.rst`). The figure reached 26 of 30 when the SRAM enable change
  moved the draw, not by a new test.
- The project's exception check runs on one thread, since on eight the timer's path search once
  returned a path 27 fs short of the worst (`constraints/exceptions.rst`, section 4).

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` is signed off),
Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Verilator 5, Icarus Verilog, KLayout, ImageMagick's `convert` (for the IR
maps) and Python 3. Debian's `jbig2dec` is used only by `model/check_jbig2dec.py`.

## Use

The test command is `.ci/run`. It runs `signoff run signoff/jbe_chip.toml --only
lock,design,bench,mutants,coverage`, the lock, design and bench checks of releases 1.2, 2.0.1 and
2.1 on their patched copies (`make eco-src`, `make v2-src`, `make v21-src`), release 1.1's flow
through placement (`make place`), `make early` and `make fpcheck`, and then release 2.0.1's
placement with its spare clusters from the committed list (`make v2-place`), the clusters against
the list (`make v2-sites`) and its density and floorplan check (`make v2-fpcheck`). A rehearsal of
`.ci/run` in a fresh clone of `0151b1d`, with an empty HOME and a minimal environment on eight
threads, exited 0 in 1,428 s (24 minutes), at low priority beside the release run `rel17`, and one
in a fresh clone of `1999298` alone on the machine exited 0 in 1,091 s (18 minutes). Commits after
`0151b1d` change documents, run records, the hand-off records and one comment of
`checks/scan_capture_prepare.py`.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of release 1.1 into `build/jbe_chip/` (`MACRO_PIN_CELLS=1`, the default, places the cells on the state macros' pins beside the pins for global placement, `runs/macro_fence.rst`) |
| `make early`, `make fpcheck` | `signoff run --early` on the placed database; floorplan and scan targets, worst bin and largest move at placement |
| `make route`, `make eco`, `make final`, `make gds` | release 1.1's tree and routing, repair stage (`ECO_ROUNDS=3`, `HOLD_EXTRACTED=1`), final report and GDS with seal ring and fill |
| `make timing`, `make bist-compare` | the flow's own routed timing per mode and corner; each lane's BIST compare beside its state macro |
| `make signoff` | release 2.1: release 2.0.1 to its SDF files, the start check against `rel15`'s checksums, the metal-only change to 2.1's GDS and SDF files, `signoff run signoff/jbe_chip_v21.toml` and `make v21-checks` |
| `make v21-src`, `make v21-synth`, `make v21-patch`, `make v21-route`, `make v21-final`, `make v21-outputs` | release 2.1's patched copy and design description; its synthesized RTL (for equiv); the spare choice and reconnection; the held-wire route and splice; the final report and GDS; every output |
| `make v21-signoff`, `make v21-checks`, `make v21-gatesim` | 2.1's sign-off; every own check of 2.1 (2.0.1's set, spare sites, spares with the map, spare power, margins against `rel15`, layout XOR, routed gate simulation); the routed gate simulation alone |
| `make handoff`, `make v21-picture`, `make v21-drivers` | 2.1's hand-off package with the used spares marked; the change's picture; the touched drivers' table |
| `make v2-src`, `make v2-place`, `make v2-final`, `make v2-outputs` | release 2.0.1's patched copy and design description; any stage of release 1.1's flow on 2.0.1's build folder (`make v2-STAGE`), with the recorded outline, the v2 settings and the spare clusters of `flow/spare_sites.txt` |
| `make v2-checks`, `make v2-spares`, `make v2-sites`, `make v2-margins` | every own check on 2.0.1's final database; the spare check; the clusters against the committed list (`SITES_DB`, placement by default); the margins against `rel13`'s and `rel14`'s |
| `make v2-spare-trial`, `make v2-spare-sites` | the spare-free trial to global routing (`SPARE_TRIAL`); the corner choice from its bin fill into `flow/spare_sites.txt` and `runs/spare_fill.csv` (by hand only) |
| `make v2-signoff`, `make v2-checks`, `make v2-picture` | 2.0.1's sign-off; its own checks; its layout picture with the clusters marked |
| `make signoff-eco`, `make eco-checks`, `make eco-handoff`, `make eco-xor`, `make eco-picture` | release 1.2: its sign-off and checks, hand-off, layout XOR against 1.1 and pictures |
| `make signoff-base`, `make base-handoff`, `make rebuild-check` | release 1.1's own sign-off and checks; its hand-off; its rebuilt netlist and DEF against `rel10`'s |
| `tb/run_bench.sh` | the eleven bench runs in Verilator (`bist_faults` with the bench's SRAM models) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

One `make signoff` rebuilds every result from committed files: 2 h 43 min on fourteen threads in
`rel17` (2.0.1 to its SDF files in 55 minutes, the change in 11, 24 minutes of `signoff run` and
the rest in own checks); 2.0.1's took 1 h 53 min in `rel15` and release 1.2's `make signoff-eco`
1 h 28 min in `rel13`.

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
