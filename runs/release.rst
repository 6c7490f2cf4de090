Release runs
============

1. Runs
-------

Run ``rel6`` is the release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit ``36c19a4`` with an empty build folder, with the repair stage on by default. It
started at 03:46:28 and wrote the GDS and SDF files at 05:56:42 (2 h 10 min), with the trial
``r6b`` running beside it on six threads until 06:05 (``closure.rst``, section 8). Its ``signoff
run --record`` ended at 06:35:45 (39 min) with ``SIGNOFF PASS``, 28 checks passed, and make then
ran the project's checks (``make checks``) in the same build folder. The stages took the times
below, from the dates of the files that each wrote.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           9
Clock tree          3.5
Global routing      7.5
Detailed routing    46.5
Repair stage        53
Final report, GDS   8
SDF files           1.5
Sign-off run        39
==================  =========

The routing and repair stages took 7 and 11 minutes longer than in ``rel5``, which ran alone. The
placed, tree, repair and final databases and the final netlist of ``rel6`` are equal byte for byte
to those of ``rel5`` and ``rel5p``: the flow at eight threads repeats exactly, and ``rel6`` is
``rel5p``'s layout made by one command. ``runs/signoff.csv``, which ``--record`` wrote, equals
``rel5p``'s.

``signoff run signoff/jbe_chip.toml -D build=build/jbe_chip --release`` on ``rel6``'s build ended
as given in section 3.

2. Figures against the README
-----------------------------

The table sets every line of the README's targets table, as measured on ``rel6``, beside the
previous release candidate ``r4e``. The README states each ``rel6`` figure as given here. The
sign-off report of ``rel6`` (``report.json``) equals ``rel5p``'s in all 1,682 fields but the GDS
checksum and the run times, and the project's checks gave ``rel6`` the figures of ``rel5p`` in
every line (section 4).

=============================================  ================================  ================================
README line                                    ``rel6`` (README)                 ``r4e``
=============================================  ================================  ================================
Throughput, virus page                         1,999 pixels per 1,000 cycles     1,999
Virus length                                   48,955 cycles                     48,955
Bench runs, RTL and gate netlists              10 of 10, 20 of 20                10 of 10, 20 of 20
BIST against faulty SRAM models                10 of 10                          10 of 10
Line and branch coverage                       97.96%, 97.16%                    97.96%, 97.16%
Mutants caught                                 26 of 30, 18 of 20                25 of 30, 18 of 20
Equivalence                                    pass                              pass
Cells                                          24,835 logic cells                24,787
Die area                                       4,326,400 um2                     4,326,400 um2
Utilization of the free core area              54.2%, 66.3% routed               54.1%, 65.5% routed
Setup, slow corner, every mode                 +0.005 ns, shift +0.583 ns        +0.084 ns, shift +0.531 ns
Hold, every corner and mode                    +0.009 ns (fast)                  +0.019 ns
Flow's routed slack against sign-off's         equal to 1 ps                     equal to 1 ps
Slew, capacitance and fanout                   0, 0, 0                           4 slew, 1 capacitance pin
Clock insertion from the pad                   2.994 ns                          2.939 ns
Clock skew, own check                          0.352 ns, ``byte_clk`` 0.674 ns   0.286 ns, ``byte_clk`` 0.395 ns
Port skew                                      0.294 ns                          0.5041 ns (``pix_clk``)
Clock-pin slew at typical                      87.5 ps                           87.1 ps
Static IR drop at 1.25 x virus power           4.07 mV VDD, 2.68 mV VSS          3.80 mV VDD, 2.67 mV VSS
Static IR drop at virus power                  0.27% (3.18 mV)                   0.25% (2.98 mV)
Power at the virus workload                    60.13 mW                          60.00 mW
Virus power highest of all runs                49.16 mW, next 42.19 mW           49.02 mW, next 42.09 mW
Router violations, antennas                    0, 0                              0, 0
DRC, LVS                                       clean, 26 of 26                   clean, 26 of 26
Top layer of signal routing                    passed                            ``tool:`` row
Scan shift and capture, eight chains           8 of 8 at both corners            capture slow 0 of 8
BIST on the final netlist                      pass                              pass
No unknown control output after reset          9 passed                          9 passed
Worst bin, largest legalization move           fail after the tree and at        fail after the tree and at
                                               global routing                    global routing
=============================================  ================================  ================================

3. Release bars
---------------

``signoff run --release`` on ``rel6``'s build (in the clone of ``36c19a4``, out folder of its own)
ended ``SIGNOFF PASS`` with 29 checks passed. The record check found ``rel6``'s figures equal to
``signoff.csv`` (19 of 19). The command noted that the kit's extra DRC rules were not run, since
the release holds over 10,000 cells. The lock check was not applicable in the clone.

::

    PASS  electrical   28 of 28 items passed, 178 s
    PASS  clocks       24 of 24 items passed, 260 s
    PASS  routing      6 of 6 items passed, 528 s
    PASS  mutants      2 of 2 items passed, 649 s
    PASS  lvs          26 of 26 items passed, 1132 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

4. Own checks
-------------

``make signoff`` called ``make checks`` after the sign-off run, in the same build folder, at
``36c19a4``. It ran from 06:35:45 to 07:24:55 (49 min), and ``make signoff`` then exited with
status 2, since two of the checks failed. The whole command took 3 h 38 min.

=====================================  ===========================================  ========
Check                                  ``rel6``                                     Verdict
=====================================  ===========================================  ========
No unknown control output after reset  9 passed (``checks/four_state.sh``)           pass
Floorplan and scan targets             utilization 54.2% at the floorplan, 66.3%    pass
                                       routed; 4,525 scan flops, 265 clock gates
Worst 40 um bin, largest move          placement 79.5%, 15.9 um; tree 97.2%,         fail
                                       37.3 um; global route 97.8%, 23.9 um
Signal routing layers                  34,193 nets, none above Metal5                pass
Scan shift and capture, routed SDF     8 of 8 shift and 8 of 8 capture at the slow   pass
                                       and fast corners (990 s)
BIST on the final netlist              pass, 10 of 10 fault cases                    pass
Clock insertion and skew               ``core_clk`` 2.994 ns, skew 0.352 ns;         fail
                                       ``byte_clk`` 3.244 ns, skew 0.674 ns
Exceptions, func, shift, bist          12, 15 and 12 exceptions, no same-clock       pass
                                       path outside the allowed list (eight
                                       threads)
Flow's routed timing, nine views       equal to sign-off's worst paths               pass
Power runs                             ``test=workload`` 49.161 mW, next             pass
                                       ``test=boundary`` 42.193 mW
Static IR drop, 1.25 x virus power     VDD 4.07 mV, VSS 2.68 mV                      pass
=====================================  ===========================================  ========

Every figure equals ``rel5p``'s but the exception check's verdict, which failed in ``shift`` on
``rel5p`` on eight threads (``constraints/exceptions.rst``, section 4). The IR maps of the check
carry the build folder's name; ``checks/ir_map.py build/jbe_chip/ir rel6`` wrote them again as
``ir_vdd_rel6.png`` and ``ir_vss_rel6.png`` from the same solution, and ``make handoff
HANDOFF_RUN=rel6 LAYOUT_COMMIT=36c19a4`` then wrote the package (28 of 28 files present). The pin
list equals ``rel5p``'s.

5. Earlier candidates
---------------------

Run ``rel5`` (``make signoff NUM_CORES=8`` from a clean clone of ``c3e4d3e``, 1 h 52 min to the
GDS and SDF files) made the same layout; its ``signoff run`` was stopped in DRC and wrote no
report. ``rel5p`` took ``rel5``'s repair database through the final report, the GDS and the SDF
files again at ``fca2f1d``, where the signal ports are drawn on the pad cells' Metal5 pad pin, and
ended ``SIGNOFF PASS`` (28 checks), and ``--release`` on it ``SIGNOFF PASS`` (29). It was the
release until ``rel6``, since it was not one command from a clean build folder to the verdict.

Run ``r4`` (``make signoff NUM_CORES=8`` from a clean clone of ``9c5906e``, 2 h 17 min, repair
stage off) and its repair run ``r4e`` were the previous candidate. ``r4e`` ended ``SIGNOFF OPEN``
with 25 checks passed, and ``signoff run --release`` on it ``SIGNOFF FAIL`` with 26, since the
release bars allow no pending row (electrical, clocks, mutants and the top-layer item).

6. Release 1.1, run ``rel7``
----------------------------

Run ``rel7`` is the release run of release 1.1: ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in a clean clone with an empty build folder. It was started at commit
``f2736c4`` at 13:34:40. At 15:00 its repair stage was stopped in its first step, since its fanout
count took four antenna diodes on ``clk_lane_east`` for loads, which would have failed every
round (``clock_rework.rst``, section 5). Commit ``7fa53da`` changes ``flow/eco.tcl`` alone. After
``git pull`` the same command was started again in the same clone at 15:02:17, and make kept the
databases up to the routed one, whose inputs had not changed. The stages took the times below,
from the dates of the files that each wrote.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           10
Clock tree          5
Global routing      9
Detailed routing    51.5
Repair stage        54
Final report, GDS   7
SDF files           1
Sign-off run        35
==================  =========

The repair stage passed in its first round (setup +0.003 ns, hold +0.006 ns, no pin over a
limit, no router or antenna violation). ``signoff run --record`` ended ``SIGNOFF PASS`` with 28
checks passed, and ``runs/signoff.csv`` is its record. The placed and tree databases equal those
of the trial ``t1`` byte for byte.

7. Release bars of ``rel7``
---------------------------

``signoff run signoff/jbe_chip.toml -D build=build/jbe_chip --release --out
build/signoff_release -j 6`` on ``rel7``'s build ran from 16:39:23 to 17:07, beside the project's
checks, and ended as below. The record check found ``rel7``'s figures equal to ``signoff.csv``.

::

    PASS  electrical   28 of 28 items passed, 457 s
    PASS  power        5 of 5 items passed, 1203 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

8. Own checks of ``rel7``
-------------------------

``make signoff`` called ``make checks`` after the sign-off run, in the same build folder, from
16:39. The table gives each check's figures.

=====================================  ===========================================  ========
Check                                  ``rel7``                                     Verdict
=====================================  ===========================================  ========
No unknown control output after reset  9 passed (``checks/four_state.sh``)           pass
Floorplan and scan targets             utilization 54.2% at the floorplan, 65.1%    pass
                                       routed; 4,525 scan flops, 265 clock gates
Worst 40 um bin, largest move          placement 79.5%, 15.9 um; tree 93.7%,         fail
                                       26.6 um; global route 93.7%, 23.9 um
Signal routing layers                  none above Metal5                             pass
Scan shift and capture, routed SDF     8 of 8 shift and 8 of 8 capture at the slow   pass
                                       and fast corners (923 s)
BIST on the final netlist              pass, 10 of 10 fault cases                    pass
Clock insertion and skew               ``core_clk`` 2.672 ns, skew 0.343 ns;         pass
                                       ``byte_clk`` 2.751 ns, skew 0.220 ns
Exceptions, func, shift, bist          12, 15 and 12 exceptions, no same-clock       pass
                                       path outside the allowed list
Flow's routed timing, nine views       equal to sign-off's worst paths               pass
Power runs                             ``test=workload`` 45.106 mW, next             pass
                                       ``test=boundary`` 38.151 mW
Static IR drop, 1.25 x virus power     VDD 3.84 mV, VSS 2.37 mV                      pass
=====================================  ===========================================  ========

``make checks`` ended at 17:25:48, and ``make signoff`` then exited with status 2, since the
density check failed. The whole command took 2 h 23 min after its second start. The IR maps of
the check carry the build folder's name; ``checks/ir_map.py build/jbe_chip/ir rel7`` wrote them
again as ``ir_vdd_rel7.png`` and ``ir_vss_rel7.png`` from the same solution. ``make handoff
HANDOFF_RUN=rel7 LAYOUT_COMMIT="f2736c4 7fa53da"`` then wrote the package, 30 of 30 files present.
The manifest names the checkout ``7fa53da-dirty``, since ``--record`` and the routed picture had
changed ``runs/signoff.csv`` and ``runs/jbe_chip_routed.png`` in the clone. The pin list equals
``rel6``'s.

9. Release 1.1, run ``rel8``
----------------------------

Run ``rel8`` is the release run of release 1.1 as landed first (superseded by ``rel10``,
section 11): ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` in a clean clone of ``db1d88d`` with an empty build folder, started at
18:40:54 and run to its end without a stop or a change. Its flow differs from ``rel7``'s in two
places: bin spreading after the tree and at global routing (``SPREAD_BINS=1``, the default from
``2c3d60f``) and ``pix_ready``'s register on the first ``pix_clk`` buffer's net (``db1d88d``,
design review I23). From 20:52 to 22:42 the run was lowered to the lowest scheduling priority
(``renice 19``) while run ``rel9`` used fourteen threads beside it; its thread count stayed at
eight. The stages took the times below, from the dates of the files that each wrote.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           10
Clock tree          4
Global routing      7.5
Detailed routing    48.5
Repair, round 1     51
Repair, round 2     54
Final report, GDS   9
SDF files           1
Sign-off run        44
==================  =========

The repair stage's first round ended with hold at -0.008 ns at the fast corner (lane 1's context
former address into row buffer 1, ``A_ADDR[1]``), nothing else over; its fast hold session had
read that endpoint on placement estimates above its 0.1 ns margin (design review I22,
``margins.rst``, section 5). The second round ended clean (setup +0.124 ns, hold +0.010 ns, no pin
over a limit, no router or antenna violation). ``signoff run --record`` ended ``SIGNOFF PASS`` with
28 checks passed at 22:30, and ``runs/signoff.csv`` is its record. The placed, tree and routed
databases equal those of ``rel9``, which ran on fourteen threads, byte for byte; the global-route
databases differ in their bytes.

``make signoff`` called ``make checks`` after the sign-off run, in the same build folder, from
22:30. The table gives each check's figures.

=====================================  ===========================================  ========
Check                                  ``rel8``                                     Verdict
=====================================  ===========================================  ========
No unknown control output after reset  9 passed (``checks/four_state.sh``)           pass
Floorplan and scan targets             utilization 54.2% at the floorplan, 65.1%    pass
                                       routed; 4,525 scan flops, 265 clock gates
Worst 40 um bin, largest move          placement 79.5%, 15.9 um; tree 82.9%,         pass
                                       26.6 um; global route 84.4%, 16.1 um
Signal routing layers                  none above Metal5                             pass
Scan shift and capture, routed SDF     8 of 8 shift and 8 of 8 capture at the slow   pass
                                       and fast corners (832 s)
BIST on the final netlist              pass, 10 of 10 fault cases                    pass
Clock insertion and skew               ``core_clk`` 2.608 ns, skew 0.270 ns;         pass
                                       ``byte_clk`` 2.797 ns, skew 0.246 ns
Exceptions, func, shift, bist          12, 15 and 12 exceptions, no same-clock       pass
                                       path outside the allowed list
Flow's routed timing, nine views       equal to sign-off's worst paths               pass
Power runs                             ``test=workload`` 45.078 mW, next             pass
                                       ``test=boundary`` 38.119 mW
Static IR drop, 1.25 x virus power     VDD 3.84 mV, VSS 2.42 mV                      pass
=====================================  ===========================================  ========

``make checks`` ended at 23:18:33, and ``make signoff`` exited with status 0, 4 h 38 min after
its start. The IR maps of the check carry the build folder's name; ``checks/ir_map.py
build/jbe_chip/ir rel8 runs`` wrote them again as ``ir_vdd_rel8.png`` and ``ir_vss_rel8.png`` from
the same solution. ``make handoff HANDOFF_RUN=rel8 LAYOUT_COMMIT=db1d88d NUM_CORES=4`` then wrote
the package, 28 of 28 files present (``rel7``'s 30 included its two IR maps written again under
the run's name in the build folder). The
manifest names the checkout ``db1d88d-dirty``, since ``--record`` and the routed picture had
changed ``runs/signoff.csv`` and ``runs/jbe_chip_routed.png`` in the clone. The pin list equals
``rel7``'s.

``signoff run signoff/jbe_chip.toml -D build=build/jbe_chip --release --out
build/signoff_release -j 6`` on ``rel8``'s build ran from 23:18:37 to 23:44:50, beside the hand-off
and ``rel9``'s run, and ended as below. The record check found ``rel8``'s figures equal to
``signoff.csv``.

::

    PASS  electrical   28 of 28 items passed, 514 s
    PASS  power        5 of 5 items passed, 1301 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults


10. Run ``rel9``
----------------

Run ``rel9`` is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone of ``cce8a75``
with an empty build folder, started at 20:52:30. At that commit ``HOLD_EXTRACTED=1`` was the
default; ``b759b22`` set it back to 0, since the release run ``rel8`` was built without it. The
run shared the machine with ``rel8``, which ran at nice 19 from 20:52 to 22:42, while ``rel9``
ran at nice 10 from 22:42 to 22:51. Its placed, tree and routed databases equal ``rel8``'s byte for byte.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           13
Clock tree          5
Global routing      11
Detailed routing    42
Repair, round 1     42
Final report, GDS   8
SDF files           1
==================  =========

The repair stage's fast hold session read the routed extraction (worst -0.017 ns before repair,
110 endpoints under its 0.1 ns margin) and its single round ended clean: setup +0.125 ns, hold
+0.056 ns, no pin over a limit, no router or antenna violation, the figures of trial ``hx2`` on
the same routed database. ``signoff run --record`` ended ``SIGNOFF PASS`` with 28 checks
passed at 23:32:43. Its figures against ``rel8``'s, from each run's sign-off report:

=========================================  ===================  ===================
Figure                                     ``rel8``             ``rel9``
=========================================  ===================  ===================
Setup, func and bist: slow, typical, fast  +0.124, +1.942,      +0.125, +1.947,
                                           +2.265 ns            +2.268 ns
Setup, shift: slow, typical, fast          +0.889, +3.386,      +0.888, +3.386,
                                           +4.629 ns            +4.629 ns
Hold, func and bist: slow, typical, fast   +0.074, +0.081,      +0.257, +0.152,
                                           +0.010 ns            +0.056 ns
Hold, shift: slow, typical, fast           +0.290, +0.170,      +0.257, +0.151,
                                           +0.090 ns            +0.078 ns
Power at the virus workload, clock         56.10, 11.64 mW      56.16, 11.68 mW
Standard cell area                         571,180 um2          572,817 um2
Wire length                                1,824,724 um         1,825,224 um
Clock-pin slew at typical, port skew       92.1 ps, 0.166 ns    90.7 ps, 0.163 ns
=========================================  ===================  ===================

The repair on the extraction gives 46 ps more hold at the fast corner for 1,637 um2 of cells and
0.06 mW. Its own checks (``make checks``) all passed, and ``make signoff`` exited with status 0 at
00:14:48, 3 h 22 min after its start: density 82.9% and 84.4% (moves 26.6 and 16.1 um), scan
shift and capture 8 of 8 at both corners, BIST pass, ``core_clk`` insertion 2.675 ns and skew
0.394 ns, ``byte_clk`` 2.838 and 0.280 ns (``checks/clock_skew.tcl``), exceptions pass, the flow's
routed timing equal to sign-off's in all nine views, power runs ``test=workload`` 45.153 mW (next
``test=boundary`` 38.171 mW), IR 3.84 and 2.43 mV. ``signoff run --release`` and ``make handoff``
were not run on it. Its ``--record`` wrote the clone's own ``runs/signoff.csv``, which is not
the committed one; the committed record is ``rel8``'s.


11. Release 1.1, run ``rel10``
------------------------------

Run ``rel10`` is the release run of release 1.1 as landed: ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` in a clean clone of ``e04549c`` with an empty build folder, started at
02:34:21 and run to its end without a stop or a change. Its flow differs from ``rel8``'s in three
places, all on by default from ``e04549c``: the cells on the state macros' pins are placed beside
the pins and fixed for global placement, with every third row beside the macros reserved for the
tree stage's hold cells (``MACRO_PIN_CELLS=1``, design review I24, ``macro_fence.rst``); the tree
stage moves its hold cells out of bins over 84%; and the repair stage's fast hold session reads the
routed extraction (``HOLD_EXTRACTED=1``, design review I22). A rehearsal of the test command
(``.ci/run`` with an empty home and a minimal environment, fresh clone of ``e04549c``, at nice 19
beside ``rel10``) exited 0. The stages took the times below, from the dates of the files that each
wrote.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           10
Clock tree          5
Global routing      5
Detailed routing    27.5
Repair, round 1     22.5
Final report, GDS   6.5
SDF files           1
Sign-off run        30
==================  =========

The placed database equals trial ``fence4``'s byte for byte (``macro_fence.rst``, section 5).
The tree stage inserted 309 hold cells and its fast session 18 more, and its spreading moved 5 hold
cells out of 2 bins over 84%; global routing inserted 269. The repair stage's check of the routed
database on its extraction read setup +0.198 ns and hold +0.052 ns, nothing over. Its fast hold
session, on that extraction, repaired the holds that the flow's SDC cuts to +0.230 ns
(``core_clk`` to ``byte_clk``), +0.177 ns (``byte_clk`` to ``core_clk``) and +0.102 ns (byte
outputs), and its single round ended clean: setup +0.202 ns, hold +0.063 ns, no pin over a limit,
no router or antenna violation. ``signoff run --record`` ended ``SIGNOFF PASS`` with 28 checks
passed at 04:23. Its figures against ``rel8``'s, from each run's sign-off report:

=========================================  ===================  ===================
Figure                                     ``rel8``             ``rel10``
=========================================  ===================  ===================
Setup, func and bist: slow, typical, fast  +0.124, +1.942,      +0.202, +1.950,
                                           +2.265 ns            +2.269 ns
Setup, shift: slow, typical, fast          +0.889, +3.386,      +0.909, +3.398,
                                           +4.629 ns            +4.637 ns
Hold, func and bist: slow, typical, fast   +0.074, +0.081,      +0.254, +0.155,
                                           +0.010 ns            +0.063 ns
Hold, shift: slow, typical, fast           +0.290, +0.170,      +0.254, +0.158,
                                           +0.090 ns            +0.085 ns
Power at the virus workload, clock         56.10, 11.64 mW      54.86, 11.19 mW
Standard cell area                         571,180 um2          567,570 um2
Wire length                                1,824,724 um         1,657,775 um
Wire capacitance, slow corner              341.1 pF             303.9 pF
Clock-pin slew at typical, port skew       92.1 ps, 0.166 ns    67.5 ps, 0.149 ns
Static IR drop at the virus power          0.25% (3.00 mV)      0.25% (3.03 mV)
=========================================  ===================  ===================

``make signoff`` called ``make checks`` after the sign-off run, in the same build folder, from
04:23. The table gives each check's figures.

=====================================  ===========================================  ========
Check                                  ``rel10``                                    Verdict
=====================================  ===========================================  ========
No unknown control output after reset  9 passed (``checks/four_state.sh``)           pass
Floorplan and scan targets             utilization 54.2% at the floorplan, 64.6%    pass
                                       routed; 4,525 scan flops, 265 clock gates
Worst 40 um bin, largest move          placement 78.2%, 19.6 um; tree 84.1%,         pass
                                       21.6 um; global route 84.4%, 22.3 um
Signal routing layers                  none above Metal5                             pass
Scan shift and capture, routed SDF     8 of 8 shift and 8 of 8 capture at the slow   pass
                                       and fast corners (671 s)
BIST on the final netlist              pass, 10 of 10 fault cases                    pass
Clock insertion and skew               ``core_clk`` 2.687 ns, skew 0.335 ns;         pass
                                       ``byte_clk`` 2.985 ns, skew 0.245 ns
Exceptions, func, shift, bist          12, 15 and 12 exceptions, no same-clock       pass
                                       path outside the allowed list
Flow's routed timing, nine views       equal to sign-off's worst paths               pass
Power runs                             ``test=workload`` 44.102 mW, next             pass
                                       ``test=boundary`` 37.428 mW
Static IR drop, 1.25 x virus power     VDD 3.89 mV, VSS 2.63 mV                      pass
=====================================  ===========================================  ========

``make checks`` ended at 05:01:27, and ``make signoff`` exited with status 0, 2 h 27 min after its
start. ``checks/ir_map.py build/jbe_chip/ir rel10 runs`` wrote the IR maps again as
``ir_vdd_rel10.png`` and ``ir_vss_rel10.png`` from the same solution, and the routed picture
``jbe_chip_routed.png`` is ``flow/picture.py`` on its final DEF.

The BIST compare check (``checks/bist_compare.tcl``, outside ``make checks``) on ``rel10``'s final
database: lane 0's compare within 58.6 um of its macro's pin edge, lane 1's within 47.4 um, none on
the far side (bound 150 um), ``BIST COMPARE CHECK PASS``, after the check was corrected to leave
out antenna diodes (``macro_fence.rst``, section 6).

``signoff run signoff/jbe_chip.toml -D build=build/jbe_chip --release --out
build/signoff_release -j 6`` on ``rel10``'s build ran from 04:32:29 to 04:55:13, beside ``make
checks``, and ended as below. The record check found ``rel10``'s figures equal to ``signoff.csv``.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make handoff HANDOFF_RUN=rel10 LAYOUT_COMMIT=e04549c NUM_CORES=8`` then wrote the package, 28 of 28
files present, from 05:01:37. The manifest names the checkout ``e04549c-dirty``, since ``--record``
had changed ``runs/signoff.csv`` in the clone. The pin list differs from ``rel8``'s only in the
scan chain that leaves on five byte outputs (chains 1, 2, 5, 6 and 7), since the chains are
stitched by location after placement (``doc/handoff.rst``, section 4).

12. Release 1.2, attempt ``rel12``
----------------------------------

Run ``rel12`` is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clean clone of
``d61ff45`` with an empty build folder, started at 19:31. It rebuilt release 1.1 in 31 minutes
(synthesis at 19:34, detailed routing ended 19:52, the repair stage's one round 20:01, final
report 20:02), and ``make rebuild-check`` printed OK for ``final.v`` and ``6_final.def`` against
``rel10``'s. The ECO stages ran from 20:05 to 20:14: 16 cells added, 16 new nets and 25 changed,
41 nets routed with every other wire held (6,855 um), 0 violations in the design rule check over
the change's 995 x 343 um box, 37,702 fill cells placed. ``signoff run
signoff/jbe_chip_eco.toml --record`` ended ``SIGNOFF PASS`` with 29 checks passed, and ``make
eco-checks`` passed every check, the margin check among them; ``make signoff`` exited 0 at 21:08
(1 h 37 min). ``signoff run --release`` on its build, with ``signoff/pending`` emptied in the
clone, ended ``SIGNOFF PASS`` with 30 checks passed (record 19 of 19), and ``make eco-handoff
HANDOFF_RUN=rel12`` wrote the package.

Its own IR check read 4.14 mV on VDD and 2.68 mV on VSS at 1.25 times the virus power, against
``rel10``'s 3.89 and 2.63 mV, with the worst VDD pin on a cell named ``FILLER_242_870``, and the
sign-off IR drop at the virus power rose from 0.25% (3.03 mV) to 0.27% (3.22 mV), while the
workload's power rose by only 0.04 mW. The power and IR checks run again on ``rel12``'s release
1.1 database (``build/jbe_chip``, the same scripts) gave 3.89 and 2.63 mV, so the rise came from
the ECO. The instance power files of the two databases differ in 22,020 instances that only the
ECO's holds, nearly all ``FILLER_*``: the splice had placed fill from the platform's list
``sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8``, while release 1.1's flow uses plain
fill only (``flow/route.mk``: the kit's decap cells break M1.b), so the ECO had replaced the fill
of the whole die with 22,004 decap cells. The power grid's shapes and vias are equal in both
databases; the decap cells add leakage (0.015 mW) and supply pins in the fill-rich rows, where the
drop is now read. Sign-off's DRC and LVS passed on that database, but the ECO changed the base
layers of every row.

The splice now takes ``FILL_CELLS`` from ``flow/route.mk`` and compares its fill with release
1.1's final database, cell by master, place and orientation; every fill cell that differs must lie
in a row of a new cell, or the splice fails and writes nothing (commit ``07134c0``). On
``rel12``'s patched database, with the old list it failed (52,508 fill cells changed in other
rows); with the plain fill it passed: 37,517 fill cells against 37,531, 50 removed and 36 added,
all in the 14 rows of the 16 new cells. ``rel12``'s figures are therefore not release 1.2's, and
the release run was started again as ``rel13``.

13. Release 1.2, run ``rel13``
------------------------------

Run ``rel13`` is the release run of release 1.2: ``make signoff NUM_CORES=14
SIGNOFF_ARGS=--record`` in a clean clone of ``07134c0`` with an empty build folder, started at
21:33:51 and run to its end without a stop or a change; ``make signoff`` exited with status 0 at
23:01:51 (1 h 28 min). The stages took the times below, from the dates of the files that each
wrote.

==========================================  =========
Stage                                       Minutes
==========================================  =========
Release 1.1: synthesis to placement         6
Release 1.1: clock tree, global routing     4.5
Release 1.1: detailed routing               12
Release 1.1: repair, one round              12
Release 1.1: final report                   1
ECO: netlist change                         3
ECO: held-wire routing and splice           5
ECO: final report, GDS, SDF files           4
Patched RTL's synthesis                     0.5
Sign-off run                                16
Own checks (``make eco-checks``)            25
==========================================  =========

``make rebuild-check`` printed OK for ``jbe_chip.v`` and ``jbe_chip.def`` against ``rel10``'s
checksums. The ECO's logs:

::

    page_taken: 16 cells added, 16 new nets, 25 nets changed
    route_held: 16 new cells placed clear of the held wires
    route_held: router violations 1, antenna violations 0, unrouted 0
    route_held: 1 router violations, against held nets net16185
    splice: 41 nets spliced, 6855 um of wire
    splice: design rule check over 995 x 343 um: 0 violations
    splice: 37517 fill cells placed
    splice: fill against release 1.1: 37531 before, 37517 now, 50 removed and 36 added in 14 rows of new cells, 0 changed in other rows

The one router violation is a Metal2 spacing between the new wiring of
``u_core.u_regs.read_address[3]`` and the held net ``net16185``, which the router reads as bare
rectangles; the splice's check over the change's box, with every wire regular, found none, and
neither did sign-off's DRC. ``signoff run signoff/jbe_chip_eco.toml --record`` ended at 22:36:

::

    PASS  frozen       7 of 7 items passed, 131 s
    PASS  lvs          26 of 26 items passed, 585 s
    PASS  drc          3 of 3 items passed, 936 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS jbe_chip_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its figures: cells added 16, removed 0, resized 0, moved 0, nets rerouted 41; setup +0.202 ns (func
and bist) and +0.909 ns (shift) at the slow corner, hold +0.067 ns at the fast corner; power at the
virus workload 54.88 mW (clock 11.20, macros 14.18, pads 12.19); IR drop at the virus power 0.25%
(3.03 mV, VDD at ``clkbuf_3_4_0_clk_tap_east_middle_1``, as in ``rel10``); wire length 1,662,397
um; port skew 0.149 ns; mutants of the patched RTL 26 of 30 and 18 of 20 control. ``make
eco-checks`` then ran on the ECO's database:

=====================================  ===========================================  ========
Check                                  ``rel13``                                    Verdict
=====================================  ===========================================  ========
No unknown control output after reset  9 passed                                     pass
Floorplan and scan targets             54.2% at the floorplan, 64.7% in the final   pass
                                       database; 4,527 scan flops
Worst 40 um bin, largest move          placement 78.2%, 19.6 um; tree 84.1%,         pass
                                       21.6 um; global route 84.4%, 22.3 um
                                       (release 1.1's stages)
Signal routing layers                  none above Metal5                             pass
Scan shift and capture, routed SDF     8 of 8 shift and 8 of 8 capture at the slow   pass
                                       and fast corners; chain 6 568 flops
BIST on the final netlist              pass, with the fault cases                    pass
BIST compare beside its macro          58.6 um (lane 0), 47.4 um (lane 1)            pass
Clock insertion and skew               ``core_clk`` 2.687 ns, skew 0.335 ns, 4,338   pass
                                       pins; ``byte_clk`` 2.985 ns, skew 0.245 ns
Exceptions, func, shift, bist          12, 15 and 12 exceptions, no same-clock       pass
                                       path outside the allowed list
Flow's routed timing, nine views       setup +0.202 ns and hold +0.067 ns at worst   pass
Power runs                             ``test=workload`` 44.130 mW, next             pass
                                       ``test=boundary`` 37.454 mW
Static IR drop, 1.25 x virus power     VDD 3.89 mV, VSS 2.63 mV                      pass
Margins against ``rel10``              108 rows, none more than 3 ps lower; new      pass
                                       paths +2.507 ns setup, +0.139 ns hold
=====================================  ===========================================  ========

``signoff run signoff/jbe_chip_eco.toml -D build=build/jbe_chip -D eco=build/jbe_chip_eco --release
-j 6 --out build/signoff_release`` on ``rel13``'s build, with ``signoff/pending`` emptied in the
clone, ran beside the own checks from 22:49 at low scheduling priority and ended at 23:03:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

``make eco-handoff HANDOFF_RUN=rel13 LAYOUT_COMMIT=07134c0 NUM_CORES=6`` then wrote the package, 28
of 28 files present; the manifest names the checkout ``07134c0-dirty``, since ``--record`` and the
emptied pending list had changed the clone. The pin list equals ``rel10``'s.
``checks/ir_map.py build/jbe_chip_eco/ir rel13 runs`` drew the IR maps ``ir_vdd_rel13.png`` and
``ir_vss_rel13.png`` from the same solution, and ``flow/picture.py`` and ``eco/picture.py`` on its
final DEF drew ``jbe_chip_eco_routed.png`` and ``jbe_chip_eco_change.png``.

``eco/layout_xor.py``, added after the run (``make eco-xor``), compared ``rel13``'s finished GDS
with its release 1.1 GDS, layer by layer. Its first version allowed differences within 10 um of a
new cell or of a changed net's wiring, before or after, and failed on two layers: Activ and
GatPoly at (1253.1, 1377.0) to (1266.1, 1379.5) um, where filler_placement had laid out again the
whole gap in which ``u_core.u_regs.event_enable_reg`` stands (at x = 1225.44 um), beyond the
10 um reach. It now also
allows the changed fill cells, and fails by itself when a fill cell changed outside the new cells'
rows, as the splice does. On ``rel13``:

::

    layout xor: fill cells 37531 before, 37517 after, 86 changed, 0 outside the new cells' rows
    layout xor: 16 new cells and 41 nets (25 with wiring before), within 10 um: 67599 um2 in a box of 975 x 326 um
    layout xor: 57 layers, 21 differ, 0 outside the ECO's reach (203 s)
    LAYOUT XOR PASS

On ``rel12``'s build, whose fill held decap cells, it fails (52,508 fill cells changed outside the
new cells' rows, ``LAYOUT XOR FAIL``).

After the run, ``checks/clock_report.tcl`` at the fast corner (``CORNER=fast``, the Makefile's
``FAST_LIBS``, one corner a session) on ``rel13``'s two final databases gave ``core_clk`` 4,336
pins in release 1.1 and 4,338 in the ECO, each with insertion 1.018 to 1.156 ns and skew 0.137 ns,
and ``byte_clk`` 1.222 to 1.339 ns, skew 0.117 ns, as in ``rel10``.
