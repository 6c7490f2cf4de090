# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_routed.png" alt="jbe_chip after routing" width="420">

The picture shows the routed design of run `rel10`, release 1.1: the pixel input on the west side,
the byte output on the east side, the two state macros back to back in the centre spine, the eight
row buffers on the north and south core edges, and the channels above and below the spine, where
every third row is kept free of cells.

## Status

Release 1.2 adds the page-start event (`EVENT` at 0x0A, `EVENT_EN` at 0x0B) as an ECO on release
1.1's final layout, and is **signed off** on run `rel13`: `make signoff` from a clean clone of
`07134c0` ended `SIGNOFF PASS` on `signoff/jbe_chip_eco.toml` with every own check passing and
exited 0, and `signoff run --release` on its build ended `SIGNOFF PASS`. See [Release
1.2](#release-12) for the figures, what is closed and what is open. Release 1.1, below, is the
layout that the ECO starts from.

### Releases

| Release | Layout commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `36c19a4` | `rel6` | not signed off: `SIGNOFF PASS`, two own checks failed |
| 1.1 | `e04549c` | `rel10` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 1.2 | ECO on `e04549c`'s layout, scripts of `07134c0` | `rel13` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |

This repository holds no tag. A tag, where one is set, marks a release's layout commit once and
never moves; earlier sessions set and moved `v1.1` three times, which is why none is kept.

Release 1.1 is run `rel10`. It ends `SIGNOFF PASS` with 28 checks passed, `signoff run --release`
on the same build ends `SIGNOFF PASS` with 29 checks passed (the record check among them), every
one of the project's own checks in `make checks` passes, so `make signoff` exits 0, and `make bist-compare` passes on its final database (lane 0's BIST
compare 58.6 um from its pin edge, lane 1's 47.4 um, bound 150 um, none on the far side). Release
1.1 is therefore **signed off** by the specification's definition, which asks for `SIGNOFF PASS`
and every own check passing, and `signoff/pending` is empty.

Run `rel10` is `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone of `e04549c` with
an empty build folder, one command from 02:34:21 to 05:01:27, when `make signoff` exited with status
0, without a stop or a change (`runs/release.rst`, section 11). `runs/signoff.csv` holds its
figures, written by `--record`. Its flow differs from that of `rel8`, the release run of 1.1 landed
before it (commit `db1d88d`, `runs/release.rst`, section 9), in two options, both on by default
from `e04549c`. Later commits change documents and `checks/bist_compare.tcl` (which now leaves out
antenna diodes, `runs/macro_fence.rst`, section 6), so `make signoff` at the last commit runs
`rel10`'s flow.

- `MACRO_PIN_CELLS=1` places the cells on the state macros' pins beside the pins and fixes them for
  global placement, with every third row beside the macros reserved for the tree stage's hold
  cells, which the tree stage spreads out of bins over 84%. The global placer misreads the pin
  positions of the turned state macros (design review I24, `runs/macro_fence.rst`): in `rel8` it
  put lane 0's read and write registers and BIST compare across the spine, 316 um from their pins,
  and lane 1's about 280 um from its pins.
- `HOLD_EXTRACTED=1` repairs the fast corner's hold in the repair stage on the routed extraction
  instead of placement estimates, which read the SRAM inputs' hold 0.05 to over 0.2 ns too high
  (design review I22).

Against `rel8`, setup at the slow corner rose from +0.124 to +0.202 ns and hold at the fast corner
from +0.010 to +0.063 ns, the wire length fell by 9% (1,824,724 to 1,657,775 um), the power at
the virus workload from 56.10 to 54.86 mW, and the repair stage ended clean after one round instead
of two.

The RTL is that of release 1.0 (freeze at `d6efd34`, SRAM enable change at `63355aa`, design
review I14), and the bench in `tb/` and `tests/cases/` is unchanged. The outline is recorded in
the specification's floorplan section and in `runs/rtl_freeze.rst`: die 2,080 x 2,080 um
(4,326,400 um2), core 1,166.40 x 1,168.02 um. The closure work is in `runs/closure.rst` and the
clock tree rework of release 1.1 in `runs/clock_rework.rst`.

The table gives each target of the specification against the measured result and the run that
gave it. Sign-off figures are those of `rel10`'s `signoff run --record`, and own checks are those
of `make checks` that `rel10`'s `make signoff` ran.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, virus page 8192 x 11, two lanes | at least 1,990 pixels per 1,000 cycles | 1,999 | signoff bench, `test=workload`, `rel10` |
| Virus length | under 50,000 cycles | 48,955 | signoff bench, `test=workload`, `rel10` |
| Bench runs, RTL and gate netlists | all pass | 10 of 10 RTL, 20 of 20 gate | signoff, `rel10` |
| BIST against faulty SRAM models | each fault reported | 10 of 10 cases | `checks/bist_sim.sh`, `rel10` |
| Line and branch coverage | 90% | 97.96% lines, 97.16% branches | signoff, `rel10` (also in CI) |
| Mutants caught | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 (`runs/mutants.rst`) | signoff, `rel10` |
| Equivalence, netlist to RTL | proved | pass (equiv, rtl) | signoff, `rel10` |
| Cells | about 31,000 planned, corrected to 24,500 | 24,835 logic cells synthesized | signoff, `rel10` |
| Die area | at most 4,326,400 um2 | 4,326,400 um2 | signoff goals, `rel10` |
| Utilization of the free core area | 53% at the start | 54.2% at the floorplan, 64.6% routed | `flow/check_floorplan.tcl`, `rel10` |
| Setup, slow corner, 137 MHz, 5% OCV, every mode | WNS >= 0 | +0.202 ns in func and bist, +0.909 ns in shift | signoff, `rel10` |
| Hold, every corner and mode | >= 0 | +0.063 ns (fast corner) | signoff, `rel10` |
| Flow's routed slack against sign-off's | within 0.1 ns | equal to 1 ps in every mode and corner | `make timing` in `make checks`, `rel10` |
| Slew, capacitance and fanout | Liberty's limits | 0, 0, 0 pins over (antenna diodes aside) | signoff, `rel10` |
| Clock insertion from the pad | at most 3.5 ns | 2.687 ns `core_clk`, 2.985 ns `byte_clk` | `checks/clock_skew.tcl`, `rel10` |
| Clock skew | at most 0.6 ns | 0.335 ns `core_clk`, 0.245 ns `byte_clk`; the command's 2.29 ns measures the divider against a lockup latch (`runs/clock_skew.rst`) | `rel10` |
| Port skew | 0.5 ns (3% of the period with macros) | 0.149 ns; the nine pixel port registers are timed at the pins | signoff, `rel10` |
| Clock-pin slew | at most 150 ps at typical | 67.5 ps | signoff, `rel10` |
| Static IR drop at 1.25 x virus power, twelve core supply pads | at most 24 mV per rail | 3.89 mV VDD, 2.63 mV VSS (maps `runs/ir_vdd_rel10.png`, `runs/ir_vss_rel10.png`) | `checks/ir_drop.tcl`, `rel10` |
| Static IR drop at virus power | at most 1.6% | 0.25% (3.0 mV) | signoff, `rel10` |
| Power at the virus workload | -- | 54.86 mW (clock 11.19, pads 12.19, macros 14.18) | signoff, `rel10` |
| Virus power highest of all runs | workload highest | 44.10 mW core, next 37.43 mW (`test=boundary`) | `checks/power_runs.sh`, `rel10` |
| Router violations, antennas | 0 | 0, 0 | signoff, `rel10` |
| DRC, LVS | clean | clean, 26 of 26 | signoff, `rel10` |
| Top layer of signal routing | Metal5 | passed (ports on the pad cells' Metal5) | signoff, `rel10` |
| Scan shift and capture through eight chains, routed delays | all chains shift and capture | 8 of 8 at both corners | `checks/scan_shift.sh`, `rel10` |
| BIST on the final netlist | all macros pass | pass | `checks/bist_sim.sh`, `rel10` |
| No unknown control output after reset | none | 9 passed | `checks/four_state.sh`, `rel10` |
| Worst 40 um bin, largest legalization move | 85%, 30 um | placement 78.2%, 19.6 um; tree 84.1%, 21.6 um; global route 84.4%, 22.3 um | `flow/check_density.py`, `rel10` |
| Each lane's BIST compare beside its state macro | within 150 um of the pin edge, none on the far side | lane 0 58.6 um, lane 1 47.4 um, none on the far side | `checks/bist_compare.tcl` (`make bist-compare`), `rel10` |
| Model against an independent decoder | all segments decode | 41 of 41 with jbig2dec | `model/check_jbig2dec.py` |

## Release 1.2

Release 1.2 adds a page-start event that the host reads and takes as an interrupt: `EVENT`
(0x0A) bit 0 `PAGE_TAKEN`, sticky and write 1 to clear, set in the cycle in which the lane feed
takes a page start for coding, and `EVENT_EN` (0x0B) bit 0, which enables it onto `irq`. No bit
of a release 1.1 register changes (interface specification, sections 6.11 and 6.12; design review,
section 5, Q1 to Q8). It is made as an ECO on release 1.1's final database:

- `make` rebuilds release 1.1 from the unchanged scripts; `make rebuild-check` compares its netlist
  and DEF with `rel10`'s by SHA-256 (`runs/rel10.sha256`, from `rel10`'s hand-off manifest). The
  GDS is not compared, since its records carry the time of writing.
- `eco/rtl.patch` and `eco/tb.patch` go onto a copy of `rtl/` and `tb/` in the build folder
  (`make eco-src`), whose synthesis (`make eco-synth`) is the reference for equivalence;
  `eco/synth_names.py` gives its unnamed registers release 1.1's names, since synthesis numbers
  them afresh and equivalence pairs registers by name (each pair must agree in cell type and named
  pins, or the script fails). The bench patch adds `test=page_taken` (`runs/eco_bench.rst`).
- `eco/page_taken.tcl` adds the event by addition only: 16 cells, two scan flip-flops on the
  existing ungated `core_clk` leaf `clknet_4_12__leaf_clk_tap_east_north_0` (6 to 8 loads) stitched
  into chain 6 after `bist_result[0]`, and one OR term (`a21o`) in front of `irq_reg/D` and of
  `spi_rd_data[0]_reg/D`. The taken page start is the lane feed's own `in_pop`, the inverted
  `next_bad` register and the inverted `new_page` NAND, so that it equals the synthesized RTL for
  every state code. Start cells are locked during its placement.
- `eco/route_held.py` routes only the new and changed nets in a scratch session from the patched
  DEF, with every other net (32,913) held as special wiring; a new cell whose pins a held Metal2 or
  Metal3 wire covers moves to the nearest free sites (outside the kept rows) where they are
  reachable. `eco/splice.py` puts the routed wiring into the patched database, checks the design
  rules over the change's box with every wire regular again, adds release 1.1's plain fill
  (`flow/route.mk`), fails unless every fill cell that differs from release 1.1's lies in a row of
  a new cell, and writes the ECO's routed database. Neither writes its output unless it ends
  clean. The final report and GDS follow in the ECO's own work folder (`make eco-gds`).
- `signoff/jbe_chip_eco.toml` includes the locked `signoff/jbe_chip_eco.limits.toml` and
  `signoff/jbe_chip.common.toml`, which `eco/common_toml.py` writes from release 1.1's
  configuration (which stays as signed off); its `[frozen]` table starts at release 1.1's final
  database and keeps ports, pins, pin order, outline, placement and clock tree, except the two new
  flip-flops; its goals bound cells added (100), removed (0), moved (0) and nets rerouted (500).
- `make signoff` builds release 1.1, checks it against `rel10`, builds the ECO, runs `signoff run
  signoff/jbe_chip_eco.toml` and every own check on the ECO's database (`make eco-checks`, with the
  BIST compare and the margin check `checks/margins.py` against `runs/margins_rel10.csv`).
  `make signoff-base` runs release 1.1's own sign-off and checks. `make eco-handoff` writes the
  hand-off views of the ECO's database, `make eco-xor` compares the ECO's finished GDS with
  release 1.1's layer by layer (`eco/layout_xor.py`), and `make eco-picture` draws the ECO's
  routed die and its change.

<img src="runs/jbe_chip_eco_change.png" alt="the ECO's change" width="700">

The picture is the change's box (955 x 305 um) in `rel13`'s final layout: the 16 new cells
outlined in red and the wiring of the 41 new and changed nets in blue, between the four north row
buffers (top) and the north end of the state macros' spine (bottom centre). Most new cells stand in
the channel between the two middle row buffers.
`runs/jbe_chip_eco_routed.png` is the whole routed die of `rel13`.

### Runs

- `rel13` is the release run: `make signoff NUM_CORES=14 SIGNOFF_ARGS=--record` in a clean clone
  of `07134c0` with an empty build folder, from 21:33:51 to 23:01:51 (1 h 28 min), exit status 0.
  It rebuilt release 1.1 in 35 minutes (`make rebuild-check`: `final.v` and `6_final.def` OK
  against `rel10`'s), made the ECO in 11 minutes, its GDS and SDF files by 22:21, ran `signoff run
  signoff/jbe_chip_eco.toml --record` (`SIGNOFF PASS`, 29 checks passed, at 22:36) and `make
  eco-checks` (every check passed). `signoff run --release` on its build, with `signoff/pending`
  emptied in the clone, ended `SIGNOFF PASS` with 30 checks passed (record 19 of 19) at 23:03.
  `runs/signoff.csv` is its `--record`. `make eco-handoff HANDOFF_RUN=rel13 LAYOUT_COMMIT=07134c0`
  wrote the package (`runs/handoff/`), and `make eco-xor` and `make eco-picture` were run on its
  build with the scripts of the landing commit, which add them (`runs/release.rst`, section 13).
  Later commits add those two targets and `components()` in `eco/def_wiring.py` (the routing and
  splice scripts that import it are unchanged), and change documents only.
- `rel12`, the same command on `d61ff45`, passed everything too, but its ECO had replaced release
  1.1's plain fill with the platform's fill list, 22,004 decap cells over the whole die, which
  raised the own IR check from 3.89 to 4.14 mV and changed the base layers of every row. The
  splice now takes the fill from `flow/route.mk` and checks it against release 1.1's (commit
  `07134c0`, `runs/release.rst`, section 12).
- `rel11` (commits `1187ae1` and `ca5476a`) was stopped on faults since fixed, and `d12` is the
  development run of the ECO; neither gives a figure below.

### Release 1.1 against 1.2

Figures of 1.2 are `rel13`'s: sign-off (`report.json` of its `signoff run --record`), `make
eco-checks` and `make margins`, and the fast corner's clock figures `checks/clock_report.tcl` on
its final database after the run (which also counts 4,336 `core_clk` pins on its release 1.1
database). Those of 1.1 are `rel10`'s.

| Figure | 1.1 (`rel10`) | 1.2 (`rel13`) |
|---|---|---|
| Cells added, removed, moved, resized (antenna diodes counted) | -- | 16, 0, 0, 0 (goals at most 100, 0, 0) |
| Nets rerouted | -- | 41 (goal at most 500); 6,855 um of new wire |
| Fill cells | 37,531 | 37,517: 50 removed and 36 added, all in the 14 rows of new cells |
| Layout against 1.1 (`make eco-xor`) | -- | 21 of 57 layers differ, all within 10 um of a new cell, a changed net's wiring or a changed fill cell |
| Scan chains (flops) | 565 to 566, chain 6: 566 | chain 6: 568, the others unchanged |
| Setup, slow corner: func and bist, shift | +0.202, +0.909 ns | +0.202, +0.909 ns |
| Hold, fast corner: func and bist, shift | +0.063, +0.085 ns | +0.067, +0.085 ns |
| Setup, slow, func, per group: `core_clk`, `byte_clk`, `bo_clk`, `pix_clk`, `spi_sclk`, asynchronous | +0.454, +1.248, +4.645, +0.202, +14.559, +2.069 ns | +0.454, +1.248, +4.645, +0.202, +14.558, +2.070 ns |
| Hold, fast, func, per group, same order | +0.063, +0.108, +0.114, +0.128, +0.099, +0.249 ns | +0.067, +0.108, +0.114, +0.128, +0.098, +0.249 ns |
| New paths: worst setup (slow), hold (fast), func | -- | +2.507 ns, +0.139 ns |
| Power at the virus workload (sign-off) | 54.86 mW | 54.88 mW (clock 11.20) |
| Core power, `test=workload`; next highest run | 44.102 mW; 37.428 mW (`boundary`) | 44.130 mW; 37.454 mW (`boundary`) |
| Static IR drop at 1.25 x virus power, VDD, VSS | 3.89, 2.63 mV | 3.89, 2.63 mV (maps `runs/ir_vdd_rel13.png`, `runs/ir_vss_rel13.png`) |
| Static IR drop at the virus power (sign-off) | 0.25% (3.03 mV) | 0.25% (3.03 mV) |
| `core_clk` insertion and skew, slow (fast) | 2.687, 0.335 ns (1.156, 0.137) | 2.687, 0.335 ns (1.156, 0.137); 4,338 pins against 4,336 |
| `byte_clk` insertion and skew, slow (fast) | 2.985, 0.245 ns (1.339, 0.117) | 2.985, 0.245 ns (1.339, 0.117) |
| Port skew, sign-off | 0.149 ns | 0.149 ns |
| Worst 40 um bin after the tree, at global routing | 84.1%, 84.4% | 84.1%, 84.4% (stages unchanged) |
| Wire length | 1,657,775 um | 1,662,397 um |
| Scan shift and capture, both corners | 8 of 8 | 8 of 8 |
| Mutants, patched RTL | 26 of 30, 18 of 20 control | 26 of 30, 18 of 20 control |

The per-group rows are `func`'s; the margin check compares all 108 rows of the nine views
(three modes, three corners) with `runs/margins_rel10.csv`, and no group fell by more than 3 ps
(bound 10 ps), with the new paths better than `rel10`'s worst in every view (MARGIN CHECK PASS).

### Closed and open

Closed on `rel13`: the function and its bench (`test=page_taken` and the ten release 1.1 runs on
the patched copy, `runs/eco_bench.rst`); release 1.1 rebuilt equal to `rel10`; the netlist change
by addition only; equivalence with the synthesized patched RTL; `[frozen]` 7 of 7 (ports, pins,
pin order, outline, placement, clock tree with the two new flip-flops excepted); routing of only
the changed nets with every other wire held; the goals (6 of 6); `SIGNOFF PASS` and `--release`
`SIGNOFF PASS`; every own check of `make eco-checks` (four-state, floorplan, density, route layers,
scan, BIST, BIST compare, clock skew, exceptions, routed timing, power runs, IR, margins); the
hand-off package; the causes of `rel10`'s margin decreases (`runs/margins.rst`, section 10).
`signoff/pending` is empty.

Open:
- The new flip-flops stand 185 and 250 um from their first places, since the held wires leave few
  reachable free sites beside their fan-in; their paths keep at least 0.139 ns of hold and 1.861
  ns of setup in every view (`rel13`, `make margins`).
- The held-wire router reported one Metal2 spacing between the new wiring of
  `u_core.u_regs.read_address[3]` and the held net `net16185`; the splice's design rule check
  over the change's box with every wire regular found none, nor did sign-off's DRC.
- The ECO's chain list keeps release 1.1's header line, which names `flow/scan_chains.tcl` as its
  writer, though `eco/page_taken.tcl` wrote it.
- Release 1.1's final database already holds a 40 um bin of 89.9% after the repair stage (3 bins
  over 85%); the density bound is judged at placement, after the tree and at global routing, which
  the ECO leaves unchanged.
- `checks/margins.tcl` and `checks/routed_timing.tcl` share eight lines that read the SPEF at each
  corner's capacitance.

## Release 1.1

Release 1.1 rebuilds the clock tree with the gates inside it, closes the byte clock's skew from the
late side, spreads the cells that the tree adds out of crowded bins, makes the repair stage after
routing repeat until nothing is over or fail, and places the cells on the state macros' pins beside
the pins. The function, the bench and the specification's targets are those of release 1.0. The
table sets release 1.0 (`rel6`, commit `36c19a4`) against the first run of release 1.1 (`rel7`,
commits `f2736c4` and `7fa53da`, which missed the density bound), the release run of 1.1 landed
first (`rel8`, commit `db1d88d`, whose BIST compare stood across the spine) and release 1.1 as
signed off (`rel10`, commit `e04549c`). Sign-off's figures are its own, the skew and insertion are
`checks/clock_skew.tcl` at the slow corner with the fast corner's arrivals from
`checks/clock_report.tcl` beside them, and the clock cells are counted by `checks/clock_report.tcl`
(`runs/clock_power.rst`).

| Figure | Release 1.0 (`rel6`) | `rel7` | `rel8` | Release 1.1 (`rel10`) |
|---|---|---|---|---|
| `core_clk` cells (buffers, padding, gates, loads) | 3,230 (1,405, 1,223, 259, 343) | 2,112 (1,408, 55, 259, 390) | 2,108 (1,408, 55, 259, 386) | 2,075 (1,378, 87, 259, 351) |
| `core_clk` cell area | 54,622.5 um2 | 44,371.2 um2 | 44,349.4 um2 | 43,785.1 um2 |
| Clock network power, virus workload, typical | 15.64 mW | 11.68 mW | 11.64 mW | 11.19 mW |
| Total power, virus workload | 60.13 mW | 56.13 mW | 56.10 mW | 54.86 mW |
| `core_clk` insertion, skew, slow (fast) | 2.994, 0.352 ns (1.275, 0.123) | 2.672, 0.343 ns (1.134, 0.150) | 2.608, 0.270 ns (1.111, 0.110) | 2.687, 0.335 ns (1.156, 0.137) |
| `byte_clk` insertion, skew, slow (fast) | 3.244, 0.674 ns (1.379, 0.263) | 2.751, 0.220 ns (1.177, 0.094) | 2.797, 0.246 ns (1.212, 0.124) | 2.985, 0.245 ns (1.339, 0.117) |
| Setup, func and bist: slow, typical, fast | +0.005, +1.894, +2.262 ns | +0.004, +1.893, +2.264 ns | +0.124, +1.942, +2.265 ns | +0.202, +1.950, +2.269 ns |
| Setup, shift: slow, typical, fast | +0.583, +3.204, +4.531 ns | +0.887, +3.385, +4.629 ns | +0.889, +3.386, +4.629 ns | +0.909, +3.398, +4.637 ns |
| Hold, func and bist: slow, typical, fast | +0.043, +0.064, +0.009 ns | +0.057, +0.072, +0.006 ns | +0.074, +0.081, +0.010 ns | +0.254, +0.155, +0.063 ns |
| Hold, shift: slow, typical, fast | +0.149, +0.104, +0.073 ns | +0.260, +0.153, +0.084 ns | +0.290, +0.170, +0.090 ns | +0.254, +0.158, +0.085 ns |
| `core_clk` register paths, setup at the slow corner | +0.017 ns | +0.185 ns | +0.206 ns | +0.454 ns |
| `pix_ready` output, setup at the slow corner | +0.005 ns | +0.004 ns | +0.125 ns | +0.202 ns |
| Standard cell area | 582,056 um2 | 571,465 um2 | 571,180 um2 | 567,570 um2 |
| Wire length | 1,828,220 um | 1,822,281 um | 1,824,724 um | 1,657,775 um |
| Static IR drop at 1.25 x virus power, VDD, VSS | 4.07, 2.68 mV | 3.84, 2.37 mV | 3.84, 2.42 mV | 3.89, 2.63 mV |
| Worst bin after the tree, at global routing | 97.2%, 97.8% | 93.7%, 93.7% | 82.9%, 84.4% | 84.1%, 84.4% |
| Largest move after the tree, at global routing | 37.3, 23.9 um | 26.6, 23.9 um | 26.6, 16.1 um | 21.6, 22.3 um |
| Repair rounds after routing | 1 (single round) | 1 | 2 (round 1: hold -0.008 ns) | 1 |

Closed in release 1.1: the byte clock's skew (0.245 ns), the clock network's power (4.45 mW
less, target 3 mW), the padding (87 cells, target 100), the placement density and moves after the
tree and at global routing (84.1% and 84.4%, bound 85%, by the bin spreading of `flow/spread.tcl`),
the hold that the flow cut, now timed and repaired at the fast corner alone at the tree stage and in
each repair round, a repair stage that repeats until nothing is over, exits non-zero on a miss and
writes its database only on success (it failed on a bad input as it should,
`runs/clock_rework.rst`, section 5; one round in `rel10`, two in `rel8`), the long nets of lane 0's
BIST compare, whose cause was the global placer's reading of the turned state macros' pins and
whose compare now stands within 58.6 um of its pins (`make bist-compare`, design review I24), and
the margins: setup gained 197 ps and hold 54 ps against release 1.0 (`runs/margins.rst`, section
9). Open: the items below.

`make handoff` was run on `rel10`'s build. The hand-off package and note now describe release 1.2:
`make eco-handoff` on `rel13`'s build wrote `runs/handoff/` (the pin list is `rel10`'s), and
`doc/handoff.rst` gives `rel13`'s figures beside `rel10`'s.

## Release 1.0

Release 1.0 is the hand-off of run `rel6` (commit `36c19a4`). The sign-off command ends `SIGNOFF
PASS` on it, and `signoff run --release` on the same build also, but two of the project's own
checks fail on it: the byte clock's skew (0.674 ns) and the placement density after the tree and
at global routing (97.2% and 97.8%, a move of 37.3 um), so it is not signed off. The release run
and its figures are in `runs/release.rst`.

## Open items

Each item below is a design weakness or a figure that fell, recorded in the implementation
findings of the design review or in `runs/`, with its cause. No item of the sign-off command is
open, and every own check passes (`signoff/pending` is empty). The items that release 1.2's ECO
leaves open are listed in its section above.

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
lock,design,bench,mutants,coverage`, the flow through placement (`make place`), `make early` and
`make fpcheck`.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement into `build/jbe_chip/` (`MACRO_PIN_CELLS=1`, the default, places the cells on the state macros' pins beside the pins for global placement, `runs/macro_fence.rst`; `MACRO_PIN_CELLS=0` leaves them to the placer) |
| `make early` | `signoff run --early` on the placed database |
| `make fpcheck` | floorplan and scan targets, worst bin and largest legalization move at placement |
| `make bist-compare` | each lane's BIST state compare beside its state macro (`checks/bist_compare.tcl`, on `build/jbe_chip/placed.odb` or `BIST_COMPARE_DB`); passes on `rel10`, fails on `rel8` |
| `make route` | clock tree and routing (`SPREAD_BINS=1`, the default, moves the cells that the tree and global routing add out of crowded bins; `SPREAD_BINS=0` leaves them) |
| `make eco` | the repair stage on the routed database, in rounds until nothing is over (at most `ECO_ROUNDS=3`; `ECO_ROUNDS=0` skips it, `ECO_MODE=local` for the local variant, `ECO_ACCEPT=reason` carries the best round on; `HOLD_EXTRACTED=1`, the default, repairs the fast corner's hold on the routed extraction, `HOLD_EXTRACTED=0` on placement estimates) |
| `make final`, `make gds` | final report and the GDS with seal ring and fill |
| `make timing` | the flow's own routed timing per mode and corner, one corner a session |
| `make signoff` | release 1.1 to GDS, `make rebuild-check`, the ECO, the whole `signoff run signoff/jbe_chip_eco.toml` and every own check on the ECO's database |
| `make handoff` | the hand-off views, pin list and manifest into `build/jbe_chip/handoff/` |
| `make eco-src`, `make eco-synth` | release 1.2's patched copy of `rtl/` and `tb/` with its `design.json`, and its synthesis for equivalence |
| `make eco-patch`, `make eco-route`, `make eco-final`, `make eco-gds` | the ECO on release 1.1's final database into `build/jbe_chip_eco/`: netlist change, held-wire routing and splice, final report, GDS |
| `make eco-checks`, `make margins` | every own check on the ECO's database; the margins against `runs/margins_rel10.csv` |
| `make eco-xor`, `make eco-picture`, `make eco-handoff` | the ECO's GDS against release 1.1's; its layout pictures; its hand-off package |
| `make rebuild-check`, `make signoff-base` | release 1.1's rebuilt netlist and DEF against `rel10`'s; release 1.1's own sign-off and checks |
| `tb/run_bench.sh` | the eleven bench runs in Verilator (`bist_faults` with the bench's SRAM models) |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

One `make signoff` rebuilds every result from committed files: 1 h 28 min on fourteen threads in
`rel13` (release 1.1 in 35 minutes, the ECO with its GDS and SDF files in 12, 16 minutes of
`signoff run` and 25 of own checks); release 1.1's alone took 2 h 27 min in `rel10` (79 minutes to the GDS and SDF files with one repair round, 30 minutes of `signoff run`
and 38 minutes of own checks); `rel8`, on eight threads with two repair rounds and partly at low
scheduling priority beside another run, took 4 h 38 min.

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
