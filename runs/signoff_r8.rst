First whole sign-off run
========================

1. Result
---------

``signoff run signoff/jbe_chip.toml -D build=build/r8`` read the routed
database, the GDS with seal ring and metal fill, and the netlists of run
``r8``. It ended ``SIGNOFF FAIL`` with 22 checks passed:

::

    SIGNOFF FAIL jbe_chip (not signed off): 22 passed; failed: routing,
      antenna, drc, slack, clocks, electrical, record; open: mutants;
      not applicable: frozen, rebuilt, levels, faults

Checks that passed include bench, gate simulation (20 of 20), coverage,
equiv and rtl (compared with ``scan_en`` and ``test_mode`` at 0),
structure, crossings, placement, grid, macros, power, ir, lvs (26 of
26), corners, parasitics, sdc, constrained and exceptions.

2. Figures
----------

The table gives the run's main figures, with the project's own checks
on the same database beside them.

==================================  ==========================  ================================
Figure                              Sign-off                    Own check
==================================  ==========================  ================================
Setup slack, func, slow             -8.743 ns                   --
Setup slack, func, typical          -1.865 ns                   --
Hold slack, func, fast              -0.050 ns (output hold)     --
Clock latency, core_clk, slow       2.627 ns (mean)             2.906 ns insertion, at most 3.5
Clock skew                          2.503 ns                    0.374 ns over 4,336 pins
Power at the virus workload         74.47 mW (pads 12.19)       63.76 mW core, highest of all runs
Static drop at the virus power      5.43 mV VDD (0.45%)         --
Static drop at 1.25 x virus power   --                          6.89 mV VDD, 4.83 mV VSS
Router violations                   0                           --
Antenna nets                        11                          --
DRC markers                         6 (density rules)           --
Utilization (cells and macros)      72.3% of the core           --
==================================  ==========================  ================================

The two skew figures differ in what they span: the own check measures
the register and macro pins of ``core_clk`` and of ``byte_clk`` each
against their own clock, from the pad, while the sign-off figure is
the tool's own; its definition was not traced here.

3. Misses and their causes
--------------------------

**Setup, recovery and slew.** Detailed routing lengthened nets that
repair had left on minimum drivers; one ``sg13g2_nor2_1`` in lane 1's
context former drives 314 fF with a 3.96 ns slew:

::

    _43543_/Y (sg13g2_nor2_1)   314.3634  3.9620  3.4070   8.3948 ^
    ...
    -8.7425   slack (VIOLATED)

The reset fan-out to the registers shows the same on ``buf_1`` cells
(recovery -4.07 ns). The flow repairs nothing after detailed routing
yet; a repair round on the routed database with extracted parasitics
is the next step.

**Hold.** -0.030 ns at lane 1's state macro address and -0.050 ns at
``bo_eos`` at the fast corner, one corner loaded.

**Clocks.** Nine clock pins of lane 0's byte FIFO read side see
242.6 ps of slew at the typical corner, against 150 ps, and two tree
buffers drive 16 loads.

**DRC.** Only density rules: global Activ and GatPoly density (the Activ
fill of ``flow/chip_finish.py`` was not run), and Metal2 and Metal5
coverage in some 800 um windows. The 697 markers where the kit's bond
pads meet their I/O cells are not counted by the command.

**Routing, top layer.** The 31 nets reported above Metal5 are the bond
pads' own TopMetal2 pins at x = 1975 um. ``checks/route_layers.py``
finds no routed signal wire above Metal5 among 34,035 nets.

**Record.** ``runs/signoff.csv`` did not exist; it is written by a run
with ``--record``.

4. Own checks on the same database
----------------------------------

``checks/power_runs.sh`` reported the workload highest (63.76 mW against
56.83 mW for ``test=boundary``) but failed, because nine of the ten
bench runs failed in its own gate simulation, while the sign-off gate
simulation passed all of them on the same netlist. Its cell models
differ from the sign-off command's, and the cause was not isolated.
``checks/ir_drop.tcl`` used that workload's instance power.
