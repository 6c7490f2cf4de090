Sign-off of run c3f
===================

1. Result
---------

``signoff run signoff/jbe_chip.toml -D build=build/c3f`` read the GDS
with seal ring and fill, the final database and the netlists of run
``c3f``. It ended ``SIGNOFF FAIL`` with 22 checks passed:

::

    SIGNOFF FAIL jbe_chip (not signed off): 22 passed; failed: drc, clocks, record;
      open: mutants, routing, antenna, slack, electrical;
      not applicable: frozen, rebuilt, levels, faults

``drc`` and ``clocks`` failed only because nothing failed under their
pending rows any more, and the rows have since been removed. ``record``
failed because ``runs/signoff.csv`` still holds ``r8``'s figures.

2. Changes since r8
-------------------

The table below compares the two runs' main figures. Both were taken by
the sign-off command, on the same RTL and netlist.

=====================================  ======================  ======================
Figure                                 ``r8``                  ``c3f``
=====================================  ======================  ======================
Setup slack, func, slow                -8.743 ns               -14.703 ns
Setup slack, func, typical             -1.865 ns               -5.063 ns
Hold slack, worst corner               -0.050 ns (bo_eos)      -0.135 ns (A_ADDR[6])
Clock-pin slew, typical                242.6 ps (9 pins)       64.6 ps, passes
Clock fanout over 8                    2 buffers               none
DRC markers                            6 (density rules)       0
Antenna nets                           11                      15
LVS                                    26 of 26                26 of 26
Power at the virus workload            74.47 mW                74.40 mW
=====================================  ======================  ======================

The clock fixes came from ``c3``'s tree: one more level on the two nets
that drove 16 loads, and the byte clock's registers behind a tap for
each side. The DRC fix came from the new Activ, GatPoly and thin-window
metal fill. The worse setup and hold come from legalization moves after
repair, which differ from run to run and have no repair after routing
yet (``post_route_repair.rst``).

3. Own checks
-------------

Every project script passed on the same database:

::

    four-state: 9 passed, 0 failed
    ok   utilization_placed     64.8% of the free core area in final.odb (limit 70%)
    routed signal nets: 34092, above Metal5: 0
    chain 0 .. 7  ones, zeros, alternating  PASS (8 of 8)
    bist sim: PASS
    core_clk  4336 pins  insertion 2.912  skew 0.346 ns
    power runs: test=workload 63.699 mW, next highest test=boundary 56.768 mW
    ir drop: VDD worst 6.89 mV, VSS worst 5.00 mV at 1.25 x the workload, limit 24.0 mV

The power runs and the static drop use the final report's extracted
parasitics. The power runs check passed for the first time since its
verdict parser was mended.
