Global and detailed routing
===========================

1. Antenna repair after global routing
--------------------------------------

The first global route (run ``route_1``, on the ``cts_1`` tree) ended
without overflow after 13 extra iterations, with Metal2 to Metal5 at
the adjustments of ``flow/global_route.tcl`` (0.65, 0.5, 0.15 and
0.15)::

    Metal2          219510         59277           27.00%             0 /  0 /  0
    Metal3          384819        103201           26.82%             0 /  0 /  0
    Metal4          529753        107418           20.28%             0 /  0 /  0
    Metal5          658700         83622           12.70%             0 /  0 /  0
    Total          1792782        353518           19.72%             0 /  0 /  0

The flow's antenna repair that follows (``repair_antennas -iterations
5``) printed nothing further and had not ended after 27 minutes, when
the run was stopped. ``flow/route.mk`` now skips it
(``SKIP_ANTENNA_REPAIR = 1``) and allows one round of repair on the
detailed routes instead, each round being a further detailed route.

2. Overflow on the second tree
------------------------------

The global route of run ``route_2``, on the ``cts_2`` tree with the edge
channel blockages, did not converge. Its congestion reports counted
2,409 overflowing gcells after 5 extra iterations and 328 after 20. The
first of them lie on the pin edge of the south row buffers, where the
BIST data of lane 0 leaves the macro::

    violation type: Horizontal congestion
        srcs: net:net13320 net:u_core.u_lane0.bist_row_data\[16\] ...
        comment: capacity:0 usage:2 overflow:2

After 30 iterations the router took the non-default rules off the
clock nets and started again, and was stopped at 282 overflowing
gcells. The same report also warned of the scan enable, which the
chain stitching had joined to every scan flop without a buffer::

    [WARNING GRT-0281] Net scan_en_core has a large fanout of 4775 terminals.

``flow/cts_repair.tcl`` now runs ``repair_design`` after the tree, ahead
of timing repair. That change has not been run yet.

The table gives the figures of the two global routes.

==============================  ===========  ===========
Figure                          route_1      route_2
==============================  ===========  ===========
Clock tree                      cts_1        cts_2
Overflowing gcells, end         0            282
Extra iterations                13           30 + 15
Antenna repair                  stopped      not reached
==============================  ===========  ===========

3. First routed database
------------------------

To have a routed database and a GDS for the sign-off run, the ``cts_1``
tree was routed again without repair at global routing
(``SKIP_INCREMENTAL_REPAIR = 1``) and without antenna repair (run
``route_3``). Its timing carries the 3.47 ns setup miss of ``cts_1``,
and the scan enable is unbuffered. Its global route ended without
overflow in 4 minutes. Detailed routing was stopped in its first pass
(30% of the design, 1,471 violations open), before any database was
written, so no routed database or GDS came from it.

4. Not checked
--------------

Global routing of ``cts_2`` with lighter adjustments on Metal2 and
Metal3, and the antenna diodes at the SRAM pins, were not tried.
