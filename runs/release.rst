Release run
===========

1. Run
------

Run ``r4`` is the release run: ``make signoff NUM_CORES=8`` in a clean clone of commit
``9c5906e`` with an empty build folder, from synthesis to the whole ``signoff run`` and the
project's own checks. It started at 19:11:32 and ended at 21:28:13 (2 h 17 min), with make's exit
status 2, since the sign-off verdict was ``SIGNOFF FAIL`` and two own checks failed. The repair
stage was off by default at that commit.

Run ``r4e`` took ``r4``'s routed database through the repair stage (``make eco ECO_ROUNDS=1``,
40 minutes), the final report and the GDS, then ``signoff run --record`` (``SIGNOFF OPEN``, 25
checks passed) and ``make checks``. The repair stage is on by default from commit ``7e6f7a3``, so
a ``make signoff`` from a clean checkout now takes the path of ``r4`` followed by ``r4e``. That
path has not been run as one command.

``signoff run --release`` on ``r4e``'s build ended as given in section 3.

2. Figures against the README
-----------------------------

The table sets every line of the README's targets table beside the release run and ``r4e``.

=============================================  ================================  ================================
README line                                    ``r4``                            ``r4e`` (README)
=============================================  ================================  ================================
Throughput, virus page                         1,999 pixels per 1,000 cycles     1,999
Virus length                                   48,955 cycles                     48,955
Bench runs, RTL and gate netlists              10 of 10, 20 of 20                10 of 10, 20 of 20
BIST against faulty SRAM models                not run by make signoff           10 of 10 (``checks/bist_sim.sh``)
Line and branch coverage                       97.96%, 97.16%                    97.96%, 97.16%
Mutants caught                                 25 of 30, 18 of 20                25 of 30, 18 of 20
Equivalence                                    pass                              pass
Cells                                          24,787 logic cells                24,787
Die area                                       4,326,400 um2                     4,326,400 um2
Utilization of the free core area              54.1%, 65.3% routed               54.1%, 65.5% routed
Setup, slow corner, every mode                 +0.086 ns, shift +0.565 ns        +0.084 ns, shift +0.531 ns
Hold, every corner and mode                    -0.0099 ns (fast)                 +0.019 ns
Flow's routed slack against sign-off's         equal to 1 ps                     equal to 1 ps
Slew and capacitance                           4 slew, 2 capacitance pins        4 slew, 1 capacitance pin
Clock insertion from the pad                   2.982 ns                          2.939 ns
Clock skew, own check                          0.339 ns                          0.286 ns
Port skew of ``pix_clk``                       0.50153 ns                        0.5041 ns
Clock-pin slew at typical                      67.0 ps                           87.1 ps
Static IR drop at 1.25 x virus power           3.80 mV VDD, 2.67 mV VSS          3.80 mV VDD, 2.67 mV VSS
Static IR drop at virus power                  0.25% (2.99 mV)                   0.25% (2.98 mV)
Power at the virus workload                    59.95 mW                          60.00 mW
Virus power highest of all runs                48.98 mW, next 42.06 mW           49.02 mW, next 42.09 mW
Router violations, antennas                    0, 0                              0, 0
DRC, LVS                                       clean, 26 of 26                   clean, 26 of 26
Scan shift through eight chains                8 of 8 (shift only, no delays)    shift 8 of 8, capture fast 8 of 8, slow 0 of 8
BIST on the final netlist                      pass                              pass
No unknown control output after reset          9 passed                          9 passed
Worst bin, largest move                        failed (quarter rule)             failed after the tree and at global routing
=============================================  ================================  ================================

``r4`` ran the checks of ``9c5906e``: its scan check shifted without delays, its floorplan check
traced scan enables only 32 buffers deep (97 clock gates reported without ``scan_en``), and its
density check counted bins by the quarter rule. ``r4e`` ran the later checks.

3. Release bars
---------------

``signoff run signoff/jbe_chip.toml -D build=build/r4e --release`` (at commit ``1d31c0e``) ended
``SIGNOFF FAIL`` with 26 checks passed. The release bars take no pending row, so the four items
that stand in ``signoff/pending`` fail there (electrical, clocks, mutants and the top-layer item).
Every other check passed, DRC and LVS among them, and the record check found ``r4e``'s figures
equal to ``signoff.csv`` (19 of 19). The command noted that the kit's extra DRC rules were not run,
since the release holds over 10,000 cells.

::

    FAIL  electrical   22 of 28 items passed, 221 s
    FAIL  clocks       22 of 24 items passed, 315 s
    FAIL  routing      5 of 6 items passed, 572 s
    FAIL  mutants      1 of 2 items passed, 716 s
    PASS  lvs          26 of 26 items passed, 1053 s
    PASS  drc          3 of 3 items passed, 1238 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL jbe_chip (not signed off): 26 passed; failed: mutants, routing, clocks, electrical
