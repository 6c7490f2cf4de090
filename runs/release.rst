Release run
===========

1. Runs
-------

Run ``rel5`` is the release run: ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a clean
clone of commit ``c3e4d3e`` with an empty build folder, with the repair stage on by default. It
started at 22:31:34 and wrote the GDS and SDF files at 00:23:05 (1 h 52 min). The stages took the
times below.

==================  =========
Stage               Minutes
==================  =========
Synthesis           1
Floorplan           0.5
Placement           8
Clock tree          3
Global routing      8
Detailed routing    40
Repair stage        42
Final report, GDS   7
SDF files           1.5
==================  =========

Its ``signoff run`` was stopped during DRC, after every other check had ended, and wrote neither a
report nor the record. Its own checks were not run to the end.

Run ``rel5p`` takes ``rel5``'s repair database through the final report, the GDS and the SDF files
again at commit ``fca2f1d`` (``make signoff`` with the earlier stages held), where the signal ports
are drawn on the pad cells' Metal5 pad pin and no row stands in ``signoff/pending``. The final
database and netlist equal ``rel5``'s apart from the port pins. Its ``signoff run --record`` ended
``SIGNOFF PASS`` with 28 checks passed, and ``make checks`` ran on the same build at the same
commit. The checks of that ``make signoff`` were first started by make's own call, which rebuilt
the floorplan because the held stages' dates were older than the checkout; it was stopped, the flow
folder was restored from ``rel5`` and the final report rerun (its database equal byte for byte to
the signed-off one), and ``make checks`` was run with the stages held.

``signoff run signoff/jbe_chip.toml -D build=build/jbe_chip --release`` on ``rel5p``'s build (at
``fca2f1d``) ended as given in section 3.

2. Figures against the README
-----------------------------

The table sets every line of the README's targets table beside ``rel5p`` and the previous
release candidate ``r4e``.

=============================================  ================================  ================================
README line                                    ``rel5p`` (README)                ``r4e``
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

``signoff run --release`` on ``rel5p``'s build ended ``SIGNOFF PASS`` with 29 checks passed. The
record check found ``rel5p``'s figures equal to ``signoff.csv`` (19 of 19). The command noted that
the kit's extra DRC rules were not run, since the release holds over 10,000 cells. The lock check
was not applicable in the clone, and ``signoff lock`` in the main checkout passed.

::

    PASS  electrical   28 of 28 items passed, 158 s
    PASS  clocks       24 of 24 items passed, 236 s
    PASS  routing      6 of 6 items passed, 553 s
    PASS  mutants      2 of 2 items passed, 626 s
    PASS  lvs          26 of 26 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jbe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

4. Earlier candidate
--------------------

Run ``r4`` (``make signoff NUM_CORES=8`` from a clean clone of ``9c5906e``, 2 h 17 min, repair
stage off) and its repair run ``r4e`` were the previous candidate. ``r4e`` ended ``SIGNOFF OPEN``
with 25 checks passed, and ``signoff run --release`` on it ``SIGNOFF FAIL`` with 26, since the
release bars allow no pending row (electrical, clocks, mutants and the top-layer item).
