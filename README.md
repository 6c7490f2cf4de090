# Lingen-JBE

Lingen-JBE is a JBIG2 generic-region encoder chip for production scanners, on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor and returns
arithmetic-coded bytes to the host. Two identical lanes code the left and right halves of each page
as two generic regions (template 2, typical prediction), each at one decision per 137 MHz core
cycle, which gives 274 Mpixel/s. Each lane has four 256x16 row buffers, a context former, a
1,024-context state store in one 256x32 two-port macro, a pipelined MQ encoder and a byte FIFO.
The chip is one flat level, `jbe_chip`, with its 51-pad ring.

<img src="runs/jbe_chip_v22_routed.png" alt="jbe_chip release 2.2.1, routed" width="420">

The picture is release 2.2.1's routed die with its 39 spare clusters marked (`make v22-picture` on
run `rel21`'s build), and `runs/jbe_chip_v22_pad_straps.png` its south pad connections on the top
metals between the I/O supply pads and the ring (`make v22-pad-straps-picture`). `runs/jbe_chip_v21_change.png` shows release 2.1's metal-only change on
2.0.1's layout, `runs/jbe_chip_v2_routed.png` release 2.0.1's routed die and
`runs/jbe_chip_routed.png` release 1.1's.

## Status

Release 2.2.1 is release 2.2's design laid out again with one change to the power grid: the PDN
stage removes the ring's TopMetal2 pad connections that have no via to the ring, two of which
stood closer than the kit's recommended spacing beside a wide TopMetal2 line (TM2.bR) in release
2.2's GDS, and stops if any TopMetal2 supply pair breaks that spacing; sign-off checks the same rule
on the GDS with an own deck. Release 2.2 mends the async FIFO's bound on a held page start and the
BIST start's race with a pixel transfer, both present since release 1.1, builds the hand-off's
corner models on their own parasitics and corrects the reason of the `rst_n` exception; it is a
full-layer revision in 2.1's package.

Release 2.2.1's release run `rel21` is `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` in a clean
clone of `5199d12` with an empty build folder, run to its end without a stop or a change.
`signoff run signoff/jbe_chip_v22.toml --record` ended **`SIGNOFF PASS`** (29 checks passed, DRC
with the own TopMetal2 deck 4 of 4, record written with every figure equal to `rel20`'s), every
own check of `make v22-checks` passed, and `signoff run --release` on the same build ended
**`SIGNOFF PASS`** (30 checks passed, record 23 of 23). Release 2.2.1 is **signed off** and
replaces release 2.2 (run `rel20`) as the signed-off release.
What is closed and open is in [Closed and open in 2.2.1](#closed-and-open-in-221).

### Releases

| Release | Layout commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | `36c19a4` | `rel6` | not signed off: `SIGNOFF PASS`, two own checks failed |
| 1.1 | `e04549c` | `rel10` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 1.2 | ECO on `e04549c`'s layout, scripts of `07134c0` | `rel13` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.0 | `a56bd18` | `rel14` | not signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, the density at global routing missed (89.4%, bound 85%) |
| 2.0.1 | `eeac52a` | `rel15` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.1 | metal-only change on `eeac52a`'s layout, scripts of `0151b1d` | `rel17` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed |
| 2.2 (first layout) | `cf396be` | `rel18` | not signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, the density after the tree and at global routing (86.8%, 88.8%) and `byte_clk`'s insertion (3.605 ns, target 3.5 ns) missed |
| 2.2 | `4f04fc2` | `rel20` | superseded by 2.2.1: `SIGNOFF PASS`, `--release` `SIGNOFF PASS` and every own check passed, but its GDS breaks the kit's recommended rule TM2.bR at two places (4.005 um beside 8.33 um pad connections over 52.78 um), which sign-off's DRC did not mark |
| 2.2.1 | `5199d12` | `rel21` | signed off: `SIGNOFF PASS`, `--release` `SIGNOFF PASS`, every own check passed, no TM2.bR marker (own deck in sign-off; the kit's TopMetal2 table) |

This repository holds no tag. A tag, where one is set, marks a release's layout commit once and
never moves; `v1.1` was set and moved three times before, which is why none is kept.

The scripts of the earlier releases stay in the tree, outside `make signoff` and CI. Release 2.1's
metal-only change (`flow/v21.mk`, `flow/v21_checks.mk`, `flow/v21_gatesim.mk`, `eco/stall_eco.py`,
`eco/route_held.py`, `eco/splice.py`, `eco/stall_spares.csv` and the routed gate simulation's
`checks/bench_sdf*`) runs as `make signoff` at commit `0151b1d` (run `rel17`; unchanged up to `27875b3`); release 1.2's
ECO (`make signoff-eco`) runs at `07134c0`. `make v21-signoff` and `make signoff-eco` still name
those flows here, and their sources are unchanged, but neither was run at this commit. Release
2.2's first layout (`rel18`) is `make signoff` at `cf396be`, and release 2.2 (`rel20`) at `4f04fc2`.

## Release 2.2.1

Release 2.2.1 is release 2.2's RTL, flow and settings with one step added to the PDN stage, laid
out again by the whole flow (design review, section 9, Z10; `runs/release.rst`, section 28). The
`v22` targets and `signoff/jbe_chip_v22.toml` build and sign off 2.2.1; release 2.2 is their state
at `4f04fc2`.

- The grid generator joins the ring to the pad ring's supply rails with TopMetal2 straps over the
  pads and fillers. Where a TopMetal1 core strap of the other net crosses the ring under a strap's
  end, no via stack to the ring fits, and the generator left 18 straps with their via to the pad
  rail alone (10 north, 8 south), carrying no current. Two of them, over the south fillers at x
  991.665 and 1,041.665 um, stood 4.005 um from a VDD strap 8.33 um wide over 52.78 um, under the
  5.0 um of the kit's recommended rule TM2.bR, which the technology LEF does not carry.
- `flow/pad_straps.tcl` (the flow's `POST_PDN_TCL`) removes every TopMetal2 pad connection that
  crosses a ring of its net without a via to it, with its via, and stops the stage if any two
  TopMetal2 supply shapes are under 5.0 um apart beside a line wider than 5.0 um over more than
  50.0 um. Its report is `pad_straps.txt` in the flow's report folder (power grid record,
  section 4).
- Sign-off runs the same rule on the GDS with the own deck `checks/tm2_wide.drc` (`[decks] own`,
  item `own/tm2_wide`), transparent, since the rule as the kit's deck writes it (shielded) gave no
  marker for that pair on a layout of the TopMetal2 shapes alone.
- CI runs `make v22-pad-straps-bad-input` (the step stops on an added pair) and `make
  tm2-wide-test` (seven layouts, the south pair among them, each marked or not as the rule says).

Beside the grid, `rel21`'s placement, tree, routing and repair rounds gave `rel20`'s figures, and
its netlists, LEF, constraints, pin list and spare list equal `rel20`'s byte for byte; the two GDS
files were not compared shape by shape.

### Runs of 2.2.1

- `rel21` is the release run: `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` in a clean clone
  of `5199d12` (`/work/rel21`, its build folder a link to an empty folder under `/var/cache`),
  started at 08:38:28 and run to its end without a stop or a change; it ended at 10:24:07 (1 h 46
  min) with exit status 0. The PDN stage removed 18 straps and found no TopMetal2 pair under the
  spacing. `signoff run --record` ended `SIGNOFF PASS` (29 passed; DRC 4 of 4, `own/tm2_wide` with
  no marker) and wrote 21 figures, each equal to `rel20`'s, so `runs/signoff.csv` is unchanged.
  `signoff run --release` on its build (`--out build/signoff_v22_release`, `-j 12`, 10:24:37 to
  10:36:22) ended `SIGNOFF PASS` (30 passed, record 23 of 23).
- After the run: the kit's deck with its recommended rules (`run_drc.py --table=topmetal2
  --run_mode=flat`) on the final GDS gave no violation; the final database holds no pad
  connection without a ring via; `checks/clock_report.tcl` at the fast corner gave `rel20`'s
  figures.
- The hand-off package comes from the clone, a checkout of `5199d12` without changes, with
  `rel21`'s build (`make handoff HANDOFF_RUN=rel21 LAYOUT_COMMIT=5199d12`, 29 of 29 files, every
  view and copy given commit `5199d12`; `runs/handoff/` holds its manifest, pin list and spare
  list).
- Rehearsals of `.ci/run` in fresh clones, with a minimal environment and a HOME that does not
  exist, on eight threads at low priority: `38e581d` beside `rel21` exited 0 in 533 s, and
  `fb8589e`, the records commit, exited 0 in 624 s.

## Release 2.2

Release 2.2 is a full-layer revision of release 2.1 that mends two faults of the RTL, both present
since release 1.1, and two of the hand-off. It adds no function, and every register and pin is
2.1's (design review, section 9, Z1 to Z9).

- The async FIFO's level now counts its head register (`jbe_async_fifo`): the write side counts
  against a release pointer that advances when the head register is popped, so a page start that
  waits there keeps its place among the eight entries, and at most seven transfers are accepted
  behind it. PAGE_TAKEN and the capture of W and H come before the eighth transfer after the page
  start, as the interface specification, section 2.2, states for both host rules.
- A BIST start is decided with `pix_ready` held at 0 (`jbe_regs`, `jbe_reset_ctrl`): outside a
  soft reset the register file raises a pause request, the pix_clk side takes `pix_ready` low and
  acknowledges two edges after the last accepted transfer has reached the FIFO, and only then does
  the idle test accept or refuse the start (interface specification, section 8).
- The source is release 2.1's copy (release 1.2's patches and 2.1's) with `eco/v22_rtl.patch` and
  `eco/v22_tb.patch`, in `build/jbe_chip_v22/` (`make v22-src`). The bench keeps its twelve runs:
  `test=page_taken` adds the held page start (pages of 4,096 x 2, 4 x 2, 188 x 2 and a 92 x 1 page
  sized by release 1.1's rule) and `test=bist` the start swept over 65 offsets across a one-transfer
  page. Both runs fail on release 2.1's RTL (8 transfers behind the held page start where 7 are
  allowed; 8 of 65 pages lost).
- The layout is release 2.0.1's flow on 2.2's copy, with the recorded outline, the pads and the
  spare clusters of `flow/spare_sites.txt`, and four settings of its own (`flow/v22.mk`), signed
  off by `signoff/jbe_chip_v22.toml` with release 2.0.1's limits:
  - `BYTE_MUX_BUFFER=1`: a buffer beside the test clock mux (`clk_byte_mux_buf`) drives the mux's
    loads, the `bo_clk` pad, the byte root buffer and both byte gate buffers. On the kept
    `sg13g2_mux2_2` alone they were 1,994 um of wire and 0.414 pF in `rel18`, the mux took 0.97 ns
    and `byte_clk`'s insertion reached 3.605 ns (design review Z7).
  - `BALANCE_BYTE_LEAVES=1`: the ungated byte leaves are padded up to the byte gates, which the
    buffer left later than them, so that the output stage's registers do not launch before
    `bo_clk` leaves its pad (Z8).
  - `NORTH_KEEP_ROWS="4 0"`: every fourth row of the channel between the north row buffers is kept
    free in global placement and freed after it, as the bands beside the state macros keep every
    third row for their hold cells; the tree stage's clock gates and leaf buffers and the repairs'
    hold cells then find room beside the register file (Z6).
  - `NORTH_ROW_GAP=4`: the two inner north row buffers stand 4 um from the outer ones instead of
    20, which widens that channel by 32 um of rows.
- The repair stage's rounds after the first size gates and swap pins only, since the resizer's
  buffer moves stopped a second round with a segmentation fault (Z9, `flow/eco.tcl`).
- The pad list is checked against the delivered one (`checks/pin_compare.py`). The hand-off's slow
  and fast timing models are built on their corner's SPEF, and the reason of the `rst_n` exception
  names the SPI slave's registers that it resets from the pad.

### Runs of 2.2

- `rel20` is the release run: `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` in a clean clone
  of `4f04fc2` (`/work/rel20`, its build folder a link to an empty folder under `/var/cache`),
  started at 18:17:24 and run to its end without a stop or a change; it ended at 20:30:22 (2 h 13 min) with exit
  status 0. Seven threads, as in trial `t39p2`, whose placed and tree databases it repeats
  exactly (the flow logs' hashes). The flow took 1 h 26 min to its SDF files, two repair rounds
  (the first left one antenna net), `signoff run --record` 17 minutes and `make v22-checks` the
  rest. `signoff run --release` on its build, in a folder of its own (`-j 4`, beside `make
  v22-checks`), started at 20:07 and ended `SIGNOFF FAIL` at 20:48:13 on `record` alone (22 of 23 items; `excepted_endpoints` 9,314 against the 9,398 of `rel18`'s rows, which had been restored in the clone's `runs/signoff.csv` during the run); a second `--release` against `rel20`'s rows (`-j 12`, 20:55:51 to 21:09:43) ended `SIGNOFF PASS` (30 passed, record 23 of 23). The hand-off package comes from a clean checkout
  of `4f04fc2` with `rel20`'s build (`make handoff HANDOFF_RUN=rel20 LAYOUT_COMMIT=4f04fc2`,
  29 of 29 files, every view and copy given commit `4f04fc2`; `runs/handoff/` holds its manifest, pin list, equal to 2.1's, and spare list).
- `rel19`, the same command at `b1bbdcb` (16:52:05), stopped at 17:57:41 in the repair stage's
  second round, where the resizer ended its session with a segmentation fault (design review Z9);
  it wrote no verdict. `4f04fc2` changes only the repair rounds after the first.
- `rel18` (`cf396be`, 2.0.1's settings alone) ended `SIGNOFF PASS` but missed the density bound and
  `byte_clk`'s insertion target, and is not signed off (`runs/release.rst`, section 26).
- Trials between them traced both misses against 2.0.1, rebuilt to global routing (`r201`), and
  tried the fixes to global routing (`t39`, `e1`, `e2`, `k3`, `k4`, `p1`, `p2`; `runs/release.rst`,
  section 27). Only `p2`'s settings are in the flow.
- A rehearsal of `.ci/run` in a fresh clone of `4f04fc2`, with a minimal environment and a HOME that
  does not exist, on eight threads at low priority beside `rel20`, exited 0 in 689 s.

### 2.1, the first layout of 2.2, 2.2 and 2.2.1

The table compares `rel17`, `rel18`, `rel20` and `rel21`. Timing, power and area figures are
sign-off's; the clock figures are the own check's (`checks/clock_skew.tcl`, slow corner).

| Figure | 2.1 (`rel17`) | 2.2 first layout (`rel18`) | 2.2 (`rel20`) | 2.2.1 (`rel21`) |
|---|---|---|---|---|
| Cells after synthesis (sign-off) | 26,799 | 26,893 | 26,893 | 26,893 |
| Setup, worst (slow) | +0.193 ns | +0.203 ns | +0.187 ns | +0.187 ns |
| Hold, worst (fast) | +0.079 ns | +0.043 ns | +0.082 ns | +0.082 ns |
| `shift` setup, worst (slow) | +0.843 ns | +0.513 ns | +0.811 ns | +0.811 ns |
| `core_clk` insertion and skew (own check) | 2.408, 0.294 ns | 2.456, 0.265 ns | 2.464, 0.323 ns | 2.464, 0.323 ns |
| `byte_clk` insertion and skew (own check, target 3.5 ns) | 3.141, 0.058 ns | **3.605**, 0.173 ns | 2.676, 0.064 ns | 2.676, 0.064 ns |
| Worst 40 um bin: placement, tree stage, global routing (bound 85%) | 78.3%, 83.7%, 84.6% (`rel15`) | 79.6%, **86.8%**, **88.8%** | 76.2%, 84.5%, 84.4% | 76.2%, 84.5%, 84.4% |
| North channel's bins at global routing, average and worst | 80.8%, 84.6% (`r201`) | 80.8%, 88.8% | 63.5%, 79.5% | 63.5%, 79.5% |
| Largest move: placement, tree stage, global routing (bound 30 um) | 21.6, 25.7, 19.4 um (`rel15`) | 15.9, 26.8, 20.6 um | 17.0, 21.8, 22.0 um | 17.0, 21.8, 22.0 um |
| Worst bins of the final database (not bounded, traced) | 88.4%, 8 over 85% (`rel15`) | 88.8%, 3 over 85% | 86.3%, 4 over 85% | 86.3%, 4 over 85% |
| Power (sign-off), workload power | 56.80 mW, 46.066 mW | 56.25 mW, 45.510 mW | 56.60 mW, 45.874 mW | 56.60 mW, 45.874 mW |
| IR drop, own (VDD, VSS) | 3.98, 3.59 mV | 3.81, 2.55 mV | 3.65, 2.56 mV | 3.65, 2.56 mV |
| Wire length | 1.66984e6 um | 1.67856e6 um | 1.6752e6 um | 1.6752e6 um |
| Repair rounds | (2.0.1: one, clean) | one, clean | two: the first left one antenna net, the second clean (setup +0.187, hold +0.082 ns, the flow's figures) | two, as in `rel20` (setup +0.187, hold +0.082 ns) |
| TopMetal2 pairs under TM2.bR's spacing (5.0 um beside a line over 5.0 um, run over 50 um) | not checked | not checked | 2 | 0 (own deck in sign-off; the kit's TopMetal2 table) |

### Closed and open in 2.2.1

Closed on `rel21` (every figure below but the TopMetal2 spacing equals `rel20`'s):
- The kit's recommended TopMetal2 spacing beside a wide line (TM2.bR): the PDN stage removed the
  18 pad connections without a ring via and found no TopMetal2 supply pair under the spacing;
  sign-off's own deck (`own/tm2_wide`) and the kit's deck with its recommended rules
  (`run_drc.py --table=topmetal2`) found no marker on the final GDS. Release 2.2's GDS (`rel20`)
  had two (design review Z10; `runs/release.rst`, section 28).
- The async FIFO's bound: at most seven transfers are accepted behind a held page start, so
  PAGE_TAKEN and the capture of W and H come before the eighth (`test=page_taken`, 7 behind; 8 on
  2.1's RTL, where the run fails). The sustained rate is unchanged (1,999 pixels per 1,000 cycles).
- The BIST start: no offset of the sweep loses the page (`test=bist`: 25 refused, 40 accepted; 8
  of 65 pages lost on 2.1's RTL, where the run fails). Sign-off's crossings check (12 of 12) lists
  the pause request and its acknowledge.
- `byte_clk`'s insertion: 2.676 ns at the slow corner (skew 0.064 ns) and 1.186 ns at the fast
  corner (0.074 ns), against 3.605 ns on `rel18`; traced to the test clock mux's net
  (`runs/release.rst`, section 27; design review Z7, Z8).
- The density bound: 76.2%, 84.5% and 84.4% at placement, after the tree and at global routing,
  with moves of at most 22.0 um; the north channel's sixteen bins hold 63.5% of their free area at
  global routing (`flow/check_density.py --table` on `rel21`'s global-route database) (Z6).
- Sign-off of the layout: `SIGNOFF PASS` with `--record` (bench 17 of 17, coverage 3 of 3,
  mutants 2 of 2, gatesim 24 of 24, equiv, rtl, crossings 12 of 12, slack 57 of 57, clocks 24 of
  24, electrical 28 of 28, LVS 26 of 26, DRC 4 of 4 with the own TopMetal2 deck, IR) and `SIGNOFF
  PASS` (30 passed, record 23 of 23) with `--release` against the record.
- Own checks that passed on `rel21`'s final database: four-state, floorplan, routing layers, scan
  shift and capture of the eight chains at both corners, BIST on the final netlist, the BIST compare
  (119.5 and 50.7 um), exceptions in the three modes (160, 4,339 and 160 endpoints), the flow's
  routed timing in every mode and corner, power runs (`test=workload` 45.874 mW), IR (3.65 and
  2.56 mV at 57.342 mW), `SPARE CHECK PASS`, `SPARE SITES PASS`, `SPARE POWER PASS`, `MARGIN CHECK
  PASS` against `rel15`'s record (14 groups fell by more than 50 ps, listed as falls; the largest
  0.172 ns, `byte_clk` setup at the typical corner to +2.671 ns) and `PIN CHECK PASS` (51 pads
  equal to the delivered list).
- The hand-off's slow and fast models on their corner's SPEF; the package written from a checkout
  of the layout commit without changes; the hand-off note true of 2.2.1's package (sections 1,
  4.1, 4.3, 5, 6, 7 and 9).
- The `rst_n` exception's reason; `constraints/exceptions.rst` written again from `rel20`'s
  exception reports (`rel21`'s totals are the same: 160, 4,339 and 160 endpoints).
- The document corrections of the BIST start: when a start is decided, at 100 MHz and at a slower
  `pix_clk`, and `BIST_DONE`'s delay after a start that `SOFT_RESET` at 1 accepts (interface
  specification, section 8; integration notes, section 3; hand-off note, section 4.2). The
  figures were taken as given (9 to 11 core cycles, six `pix_clk` periods and three core cycles,
  5,138 core cycles) and not measured again here; the bench's own figure is 5,015 cycles from the
  write's SPI edge 23 (`test=bist`).

Open:
- The kit's TM2.bR as its deck writes it (shielded) gave no marker for the south pair on a layout
  of the floorplan's TopMetal2 shapes alone, and sign-off's DRC, which runs that deck's TM2.bR
  (`rel21`'s log), passed `rel20`'s GDS with both pairs in it. The own deck, transparent, stands
  beside it in sign-off; the other rules of the kit's deck were not probed for the same weakness.
- The final database's bins, which no check bounds: 4 over 85%, the worst 86.3% at x 1,360 um,
  y 1,400 um (`flow/check_density.py` on `rel21`'s final database), after the repair rounds' hold
  cells (18 of them in that bin and 13 at global routing, as counted on `rel20`), against 8 over 85%
  in 2.0.1 (`rel15`).
- The repair stage's second round is a worked-round tool fault: the resizer's buffer moves stop a
  session that starts from a round's routed database (design review Z9). The first round left one
  antenna net (`net16731`, Metal2 ratio 308 against 200), which the router's repair did not clear in
  three passes and the second round's new routing did.
- The routed gate simulation with SDF delays, which release 2.1 ran for its two new runs, was not
  run on 2.2 or 2.2.1; sign-off's gatesim (zero-delay, synthesized and final netlists) passed.
- `constraints/exceptions.rst`, section 2: the flow's hold cuts were traced on run `c3f` and not
  again.
- The BIST start waits for `pix_clk`: while it is stopped, a start is decided only by a write of 1
  to `SOFT_RESET` (integration notes, section 3).
- `flow/v22.mk`'s rule that makes the patched copy repeats the eight lines of `v2-src` and
  `v21-src`; they were left as they are, so that the makefiles of 2.0.1 and 2.1 stay as they ran.
- Release 2.2.1 runs at seven threads, the count of trial `t39p2`; at another count the placement
  differs and the density and timing figures above are not known.


## Earlier releases

Each release's full account, as the README gave it, is kept in `runs/release.rst`.

- Release 2.2's first layout (run `rel18`, `cf396be`, not signed off) is 2.2's RTL on 2.0.1's flow
  and settings alone; it missed the density bound (88.8% at global routing) and `byte_clk`'s
  insertion target (3.605 ns) (`runs/release.rst`, section 26).
- Release 2.1 (run `rel17`, signed off) adds the coder stall event (`STALL` at 0x0C, `STALL_EN` at
  0x0D) and buffers the reset bypass net as a metal-only change of 2.0.1's final database with 26
  spare cells (`runs/release.rst`, sections 22 to 24).
- Release 2.0.1 (run `rel15`, signed off) is release 2.0's design built again with the causes of
  its density miss and clock tree fall removed (`runs/release.rst`, sections 19, 20 and 25).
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

Each item below is a design weakness of an earlier release, recorded in the implementation
findings of the design review or in `runs/`, with its cause. Release 2.2.1's own items are listed
in its section above. The figures below are those of releases 1.1 (`rel10`) and 1.2 (`rel13`); the
weaknesses stand in 2.2.1, whose margins are in the table above.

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
lock,design,bench` on release 1.1's source, makes release 2.2's copy (`make v22-src`) and runs
`signoff run signoff/jbe_chip_v22.toml --only lock,design,bench,mutants,coverage` on it, and then
2.2's flow through placement (`make v22-place`), `signoff run --early` on the placed database
(`make v22-early`), the spare clusters against the committed list (`make v2-sites` on 2.2's
placement) and the floorplan and density check (`make v22-fpcheck`). After the placement it runs
`make v22-pad-straps-bad-input` (the PDN stage's TopMetal2 step must stop on a grid with an added
pair under the spacing) and `make tm2-wide-test` (the own TopMetal2 deck on seven two-line
layouts). A rehearsal of `.ci/run` in a fresh clone of `fb8589e`, with a minimal environment and a
HOME that does not exist, on eight threads at low priority, exited 0 in 624 s. Later commits change
documents only.

| Command | Result |
|---|---|
| `make signoff` | release 2.2.1: its copy, the flow to its GDS and SDF files, `signoff run signoff/jbe_chip_v22.toml` and `make v22-checks` |
| `make v22-src`, `make v22-place`, `make v22-final`, `make v22-outputs` | release 2.2's patched copy and design description; any stage of the flow on 2.2's build folder (`make v22-STAGE`), with the recorded outline, 2.0.1's settings and 2.2's four, and the spare clusters of `flow/spare_sites.txt`; every output |
| `make v22-early`, `make v22-fpcheck` | `signoff run --early` on 2.2's placed database (its own folder); floorplan and scan targets, worst bin and largest move (`FPCHECK_STAGES`) |
| `make v22-signoff`, `make v22-checks` | 2.2's sign-off; every own check on its final database (release 1.1's set, the spare check, the clusters against the list, the spares' power, margins against `rel15`, the pad list against `runs/handoff/`) |
| `make v22-margins`, `make v22-pins` | the margins against `rel15`'s record, falls over 50 ps listed; the pad list against the delivered one |
| `make handoff`, `make v22-picture`, `make v22-pad-straps-picture` | 2.2.1's hand-off package with the spare list; its routed picture with the clusters marked; its south pad connections on the top metals |
| `make v22-pad-straps-bad-input`, `make tm2-wide-test` | the PDN stage's TopMetal2 step on a grid with an added pair (must stop); the own TopMetal2 deck's seven cases |
| `make place`, `make early`, `make fpcheck`, `make route`, `make eco`, `make final`, `make gds` | release 1.1's flow into `build/jbe_chip/` and its checks at placement |
| `make timing`, `make bist-compare` | the flow's own routed timing per mode and corner; each lane's BIST compare beside its state macro |
| `make v2-src`, `make v2-outputs`, `make v2-checks`, `make v2-signoff`, `make v2-sites` | release 2.0.1's copy, layout, checks and sign-off; the clusters against the committed list (`SITES_DB`) |
| `make v2-spare-trial`, `make v2-spare-sites` | the spare-free trial to global routing (`SPARE_TRIAL`); the corner choice from its bin fill into `flow/spare_sites.txt` and `runs/spare_fill.csv` (by hand only) |
| `make v21-signoff`, `make v21-checks`, `make v21-handoff` | release 2.1's metal-only change, not run at this commit (see Releases) |
| `make signoff-eco`, `make signoff-base`, `make base-handoff`, `make rebuild-check` | release 1.2's ECO and release 1.1's sign-off, hand-off and rebuild check |
| `tb/run_bench.sh` | release 1.1's bench runs in Verilator; on 2.2's copy (`build/jbe_chip_v22/src`) the thirteen runs of 2.2 |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

One `make signoff` rebuilds every result from committed files: 1 h 46 min on seven threads in `rel21` (2.2 took 2 h 13 min on seven in `rel20`, 2.2's first layout 1 h 24 min on fourteen in `rel18`, 2.1 2 h 43 min in `rel17` and 2.0.1 1 h 53 min in `rel15`). Release 2.2.1 is built at `NUM_CORES=7`, the count at which its layout was judged.

## Documents

The specification, the interface (pins, protocols, registers and resets), the design review with
the implementation findings, the integration notes and the hand-off note are in `doc/`. The runs
tables and the record of each run are in `runs/`.
