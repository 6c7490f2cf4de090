# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_v2_routed.png" alt="jbe_chip release 2.0 after routing" width="420">

The picture shows the routed design of run `rel14`, release 2.0, with its 42 spare clusters marked
in red (`make v2-picture`): the pixel input on the west side, the byte output on the east side, the
two state macros back to back in the centre spine, the eight row buffers on the north and south
core edges, and the channels above and below the spine, where every third row is kept free of
cells. `runs/jbe_chip_routed.png` is release 1.1's (run `rel10`).

## Status

Release 2.0 is a full-layer revision: release 1.2's function built from its RTL by the whole flow,
in release 1.1's package and floorplan, with 42 clusters of spare cells so that a later fix can be
made in metal only. Its release run is `rel14`: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`
in a clean clone of `a56bd18`. It rebuilt release 1.1 equal to `rel10` (`make rebuild-check` OK),
built 2.0, and `signoff run signoff/jbe_chip_v2.toml --record` ended **`SIGNOFF PASS`** (29 checks
passed); `signoff run --release` on the same build ended `SIGNOFF PASS` (30 checks passed, the record check among them). Of the project's own checks,
one target is missed: the worst 40 um bin at global routing is 89.4% against the bound of 85% (2
bins over), and the largest move there 30.1 um against 30 um. The margin comparison of
`a56bd18` also ended `FAIL`, because it counted the falls it should list; its correction
(`59bf739`) passes on `rel14`'s tables. So `make signoff` exited 2, and release 2.0 is **not
signed off** by the specification's definition. The miss is listed in
`signoff/pending` with the three attempts made on it ([Closed and open](#closed-and-open)).

### Releases

| Release | Layout commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `36c19a4` | `rel6` | not signed off: `SIGNOFF PASS`, two own checks failed |
| 1.1 | `e04549c` | `rel10` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 1.2 | ECO on `e04549c`'s layout, scripts of `07134c0` | `rel13` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.0 | `a56bd18` | `rel14` | not signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, the density at global routing missed (89.4%, bound 85%) |

This repository holds no tag. A tag, where one is set, marks a release's layout commit once and
never moves; `v1.1` was set and moved three times before, which is why none is kept.

## Release 2.0

- Source: the locked `rtl/`, `tb/` and `tests/cases/` with `eco/rtl.patch` and `eco/tb.patch` on a
  copy in `build/jbe_chip_v2/src` (`make v2-src`). A bench patch of 2.0 (`v2/tb.patch`, applied
  after 1.2's) would go there too; there is none, since neither survivor of the control draw can
  be seen by sign-off's bench (`runs/mutants.rst`, section 4). The copy's synthesis is
  `files.synth`.
- Package: release 1.1's die and core, taken from its recorded outline (`flow/outline_rel10.mk`)
  and not sized again from 2.0's netlist (design review V1). `signoff/jbe_chip_v2.toml` includes
  the locked `signoff/jbe_chip_v2.limits.toml` and the common file, and its `[frozen]` table keeps
  ports, pins, pin order and outline against release 1.1's final database.
- Flow: `make v2-*` runs release 1.1's flow in a sub-make on 2.0's build folder, with `rel10`'s
  scripts and options and four settings that only 2.0's targets give: `OUTLINE_FIXED`,
  `SPARE_CELLS=1`, `BALANCE_TAP_TARGET=taps` and `SPREAD_ALL_CELLS=1`. The last two are flow
  changes found in the trials (design review F4 to F6, `runs/release.rst`, section 14). The repair
  stage keeps its full reroute in each round.
- Spare cells (`flow/spares.tcl`, before global placement): 42 clusters of 21 cells (two
  `sdfrbp_1`, two each of `nand2_1`, `nor2_1` and `inv_1`, one each of `a21oi_1`, `o21ai_1`,
  `a21o_1`, `mux2_1`, `xor2_1` and `buf_4`, two `antennanp`, four `tielo` and one `tiehi`), 882
  cells and 12,726 um2, placed and fixed on corners of the 40 um bins so that the placer counts
  them, clear of macro halos, the channel blockages and the bands where the state macros' pin
  cells and kept rows stand. The corners are chosen so that every row point lies within 140 um of
  a cluster's outline, sampled every 10 um. Inputs are tied (at most eight pins a tie cell, the
  Liberty fanout limit), outputs are open, supplies are connected before the gates are set
  don't-touch, and the flip-flops hang on `core_clk`'s ungated net before the tree is built and
  join no chain. The mix has 21 cells where the plan counted 16 to 18, because the fanout limit
  needs five tie cells; 42 clusters serve where the plan estimated about 45.
- Checks: `make v2-checks` runs release 1.1's own checks on 2.0's final database (density at
  placement, after the tree and at global routing, with the BIST compare), the spare check
  (`checks/spares.py`, `runs/spare_check.rst`), the spares' and the clock tree's workload power
  (`checks/spare_power.py`) and the margins against 1.2's (`make v2-margins`, `--compare 50`
  against `runs/margins_rel13.csv`).
- `make signoff` builds release 1.1's final database (the frozen start) and runs `make
  rebuild-check`, then builds 2.0, runs `signoff run signoff/jbe_chip_v2.toml` and `make
  v2-checks`. Releases 1.1 and 1.2 keep their own targets, `make signoff-base` and `make
  signoff-eco`. `make handoff` writes 2.0's hand-off package, with the spare list.

### Runs

- `rel14` is the release run: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone
  of `a56bd18` with an empty build folder, started at 01:25:04 and run to its end without a stop
  or a change; it exited with status 2 at 03:27:54 (2 h 03 min). Release 1.1 took 43 minutes to its SDF
  files (beside the trial runs below, at low priority), 2.0 from synthesis to its SDF files 36
  (02:08:56 to 02:45:11), `signoff run --record` about 16 and `make v2-checks` 27.
  `signoff run --release` on its build, in a folder of its own, ended `SIGNOFF PASS` (30 checks passed, the record check among them).
  `runs/signoff.csv` is its `--record`, with the rows of 1.1 and 1.2 kept. `make handoff
  HANDOFF_RUN=rel14 LAYOUT_COMMIT=a56bd18` wrote the package (`runs/handoff/`).
- Its margin comparison ran with the script of `a56bd18`, which counted a fall over 50 ps as a
  miss and ended `MARGIN CHECK FAIL`. Commit `59bf739` lists falls without failing, and `make
  v2-margins` with it on `rel14`'s build gave `MARGIN CHECK PASS` with 12 falls listed,
  each traced in `runs/margins.rst`, section 11. Its density miss is traced to cells in
  `runs/release.rst`, section 15.
- Trials `v2a` to `v2g` built the flow (`runs/release.rst`, section 14). They give no figure below.

### Release 1.2 against 2.0

Figures of 2.0 are `rel14`'s: sign-off (`report.json` of its `signoff run --record`), `make
v2-checks`, and `checks/cell_census.py` on its final database. Those of 1.2 are `rel13`'s
(release 1.1's layout with the ECO), from the same sources.

| Figure | 1.2 (`rel13`) | 2.0 (`rel14`) |
|---|---|---|
| Cells: logic, spare, clock tree, hold, antenna diode (`checks/cell_census.py`) | 30,768, 0, 1,897, 714, 79 | 30,787, 882, 1,958, 860, 68 |
| Standard-cell area without fill | 567,869 um2 | 584,460 um2 (spares 12,726 um2, 2.2%) |
| Utilization of the free core area: floorplan, final | 54.2%, 64.7% | 54.2%, 66.6% |
| Setup, slow corner: func and bist, shift | +0.202, +0.909 ns | +0.196, +0.899 ns |
| Hold, fast corner: func and bist, shift | +0.067, +0.085 ns | +0.052, +0.083 ns |
| Setup, slow, func, per group: `core_clk`, `byte_clk`, `bo_clk`, `pix_clk`, `spi_sclk`, asynchronous | +0.454, +1.248, +4.645, +0.202, +14.558, +2.070 ns | +0.430, +1.902, +4.696, +0.196, +14.560, +1.858 ns |
| Hold, fast, func, per group, same order | +0.067, +0.108, +0.114, +0.128, +0.098, +0.249 ns | +0.052, +0.105, +0.149, +0.133, +0.122, +0.137 ns |
| Power at the virus workload (sign-off): total, clock network | 54.88, 11.20 mW | 56.25, 12.03 mW |
| Core power, `test=workload`: all, clock tree, spare flip-flops, spare gates (`checks/spare_power.py`) | 44.130, 10.895, --, -- mW | 45.527, 11.748, 0.503, 0.000 mW; next run `boundary` 38.817 mW |
| Static IR drop at 1.25 x virus power, VDD, VSS (own check) | 3.89, 2.63 mV | 4.27, 2.73 mV (maps `runs/ir_vdd_rel14.png`, `runs/ir_vss_rel14.png`) |
| Static IR drop at the virus power (sign-off) | 0.25% (3.03 mV) | 0.28% (3.33 mV) |
| Worst 40 um bin: placement, tree, global routing (bound 85%) | 78.2%, 84.1%, 84.4% (release 1.1's stages) | 81.0%, 84.1%, **89.4%** (2 bins over) |
| Largest move: placement, tree, global routing (bound 30 um) | 19.6, 21.6, 22.3 um | 17.8, 29.6, **30.1** um |
| Worst bins of the final database over 85% | 89.9%, 86.9%, 85.1% (3 bins) | 89.6%, 89.4%, 87.7%, 85.3%, 85.1% (5 bins, `runs/release.rst`, section 15) |
| `core_clk` sinks, insertion, skew, slow corner (`checks/clock_skew.tcl`) | 4,338 pins, 2.687, 0.335 ns | 4,424 pins, 2.812, 0.452 ns |
| `byte_clk` sinks, insertion, skew, slow corner | 47 pins, 2.985, 0.245 ns | 49 pins, 3.108, 0.540 ns |
| `core_clk` and `byte_clk` insertion and skew, fast corner (`checks/clock_report.tcl`) | 1.156, 0.137; 1.339, 0.117 ns | 1.186, 0.170; 1.371, 0.259 ns |
| Clock-pin slew (sign-off), port skew | 67.5 ps, 0.149 ns | 93.0 ps, 0.168 ns |
| Wire length, vias | 1,662,397 um, 240,585 | 1,666,453 um, 244,828 |
| Repair rounds | one (release 1.1's) | one, clean (setup +0.196, hold +0.052 ns) |
| Run time of `make signoff` on fourteen threads | 1 h 28 min (`rel13`) | 2 h 03 min (`rel14`; 2.0 alone 36 min to its SDF files) |

The per-group rows are `func`'s; all 108 rows of the nine views are in `runs/margins.rst`, section
11.

### Closed and open

Closed on `rel14`: the source (1.2's patched RTL and bench, the eleven bench runs on the copy, gate
simulation on 2.0's netlist, mutants of the patched RTL at 26 of 30 and 18 of 20); the control
draw's two survivors examined (`runs/mutants.rst`, section 4); release 1.1 rebuilt equal to
`rel10`; `[frozen]` ports, pins, pin order and outline against release 1.1; the spare clusters and
the spare check (`SPARE CHECK PASS` on the final database: 42 clusters, 882 cells, every logic cell within 142.0 um of a cluster's outline, 157.5 to 169.2 um of the nearest spare of each kind, no spare in a chain); the repair stage's full reroute (one round, clean); `SIGNOFF PASS`;
the density at placement (81.0%) and after the tree (84.1%); the final database's bins over 85%
measured and traced; every other own check of `make v2-checks`; the ECO's chain list names its
writer (`eco/page_taken.tcl`, release 1.2's open item); the hand-off package with the spare list
and the hand-off note's metal-only procedure (section 8).

Open:
- The density at global routing: worst bin 89.4% (bound 85%, 2 bins over) and largest move 30.1
  um (bound 30 um), listed in `signoff/pending` as `jbe_chip_v2:density`. The bin at x 520, y
  1,280 um holds lane 0's context former, 202 um2 of hold cells that the global-route repair
  added, and a quarter of cluster `spare_13_32` (87 um2); it stood at 82.7% after the tree. The
  second, x 1,040, y 1,600 um, is a bin that the core's north edge cuts to 25 um, with the SPI
  slave's address registers drawn toward the SPI pads beside the two clusters in the channel
  between the north row buffers. The move is a hold cell of the tree stage moved 28 um by the
  spread and 2.1 um by legalization. Three attempts were made (the cluster rules of design review
  F2 and F3, the clock balance of F4 and F5, the spread of any cell of F6), the best at global
  routing being trial `v2e`'s 87.3% with 48 clusters. A fourth would have to keep clusters out of
  bins that the global-route repair fills, which the placement does not yet know.
- `byte_clk`'s skew rose from 0.245 to 0.540 ns (bound 0.6 ns). Its earliest pin is now the gate
  of the lockup latch `scan_lockup_2_1` at 2.568 ns, where `rel13`'s was a register at 2.740 ns,
  and its latest a byte FIFO read index at 3.108 ns; the cause is not traced further.
  `core_clk`'s skew rose from 0.335 to 0.452 ns, with 86 more sinks (84 of them spare
  flip-flops).
- The asynchronous group's margins fell against 1.2's by up to 242 ps (`runs/margins.rst`,
  section 11); every other group stayed within 50 ps.
- Release 1.2's open items that 2.0 does not touch stand as they were: the held-wire router's one
  Metal2 spacing against a held net in 1.2's ECO, and `checks/margins.tcl` sharing eight lines
  with `checks/routed_timing.tcl`. `flow/spares.tcl` likewise repeats the six lines of
  `flow/macro_fence.tcl` that find a state macro's pin edge.

## Earlier releases

Each release's full account, as the README gave it, is kept in `runs/release.rst`.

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
findings of the design review or in `runs/`, with its cause. The items of release 2.0 are listed
in its section above; those below are older and stand in 2.0 too, where the figures of release
1.1 (`rel10`) and 1.2 (`rel13`) are given.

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
lock,design,bench,mutants,coverage`, the lock, design and bench checks of releases 1.2 and 2.0 on
their patched copies, release 1.1's flow through placement (`make place`), `make early` and `make
fpcheck`, and then release 2.0's placement with its spare clusters (`make v2-place`) and its
density and floorplan check (`make v2-fpcheck`). A rehearsal of `.ci/run` in a fresh clone of
`59bf739`, with an empty HOME and a minimal environment on eight threads, exited 0 in 1,119 s
(19 minutes); later commits change documents only.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement of release 1.1 into `build/jbe_chip/` (`MACRO_PIN_CELLS=1`, the default, places the cells on the state macros' pins beside the pins for global placement, `runs/macro_fence.rst`) |
| `make early`, `make fpcheck` | `signoff run --early` on the placed database; floorplan and scan targets, worst bin and largest move at placement |
| `make route`, `make eco`, `make final`, `make gds` | release 1.1's tree and routing, repair stage (`ECO_ROUNDS=3`, `HOLD_EXTRACTED=1`), final report and GDS with seal ring and fill |
| `make timing`, `make bist-compare` | the flow's own routed timing per mode and corner; each lane's BIST compare beside its state macro |
| `make signoff` | release 2.0: release 1.1 to its final database and `make rebuild-check`, 2.0 to GDS, `signoff run signoff/jbe_chip_v2.toml` and `make v2-checks` |
| `make v2-src`, `make v2-place`, `make v2-final`, `make v2-outputs` | release 2.0's patched copy and design description; any stage of release 1.1's flow on 2.0's build folder (`make v2-STAGE`), with the recorded outline and the spare clusters |
| `make v2-checks`, `make v2-spares`, `make v2-margins` | every own check on 2.0's final database; the spare check; the margins against `rel13`'s |
| `make v2-signoff`, `make handoff`, `make v2-picture` | 2.0's sign-off; its hand-off package with the spare list; its layout picture with the clusters marked |
| `make signoff-eco`, `make eco-checks`, `make eco-handoff`, `make eco-xor`, `make eco-picture` | release 1.2: its sign-off and checks, hand-off, layout XOR against 1.1 and pictures |
| `make signoff-base`, `make base-handoff`, `make rebuild-check` | release 1.1's own sign-off and checks; its hand-off; its rebuilt netlist and DEF against `rel10`'s |
| `tb/run_bench.sh` | the eleven bench runs in Verilator (`bist_faults` with the bench's SRAM models) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

One `make signoff` rebuilds every result from committed files: 2 h 03 min on fourteen threads in
`rel14` (release 1.1 in 43 minutes beside trial runs, 2.0 to its SDF files in 36, 16 minutes of
`signoff run` and 27 of own checks). Release 1.2's `make signoff-eco` took 1 h 28 min
in `rel13`.

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
