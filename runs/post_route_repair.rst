Repair after routing
====================

1. Cause of the setup miss
--------------------------

Run ``s2`` rebuilt ``r8``'s RTL and flow from a clean build folder. Its
routed database misses setup by 7.437 ns at the slow corner, with 59
slew, 22 capacitance and 12 fanout misses, on the extraction of the new
repair stage (``flow/eco.tcl``). The worst path runs through the PERF
counter, where a ``buf_1`` left by repair drives 0.21 pF:

::

    eco routed       setup   -7.437 ns  hold   -0.018 ns  slew    59  cap    22  fanout    12
         2    0.212    1.096    1.054   12.356 v rebuffer13885/X (sg13g2_buf_1)
         1    0.134    0.892    1.259   16.476 v _46496_/Y (sg13g2_nor2_1)
                                        -7.437   slack (VIOLATED)

The flow's own figure at global routing, +0.057 ns, is taken before the
global-route stage legalizes its repair. That legalization moves cells
by up to 334 um:

::

    max displacement          333.8 u

Read on the legalized global-route database with global-route
parasitics, the worst setup slack is already -4.45 ns. The two cells of
the path above, ``rebuffer13885`` and ``_46496_``, stand at
(782, 1493) and (770, 1493) um, while the rest of the counter is at
about (975, 1612) um.

The cause is the channel north of the spine. In 40 um bins, the rows
between x = 760 and 1,120 um and y = 1,360 and 1,600 um keep under 1%
of free area in the routed database, against 31% over the whole core.
The PERF and SPI registers, lane 1's logic that crosses the centre and
92 clock buffers (4,173 um2, all ``sg13g2_buf_16``) share it. Any cell
that repair adds or enlarges there is legalized far away, which makes
a new long net.

2. Repair stage
---------------

``flow/eco.tcl`` runs on the routed database in the flow's own
environment. It extracts the wires with OpenRCX, removes the fill
cells, repairs, legalizes, destroys the wires of every net whose pins
changed or moved, routes those nets again, repairs antennas while the
router's check finds any (at most three rounds), places fill cells and
extracts again. A second round follows while a miss remains.

Three ways of repairing were tried on ``s2``'s routed database:

==========================================  ================  ==================  =================
Repair                                      Legalization      Largest move (um)   Setup (ns)
==========================================  ================  ==================  =================
Extracted parasitics                        --                --                  -3.179 (RSZ-0075)
Placement estimates, unchanged cells fixed  new cells only    427 to 495          -12.533
Placement estimates, three passes           every cell        308 to 332          -0.028
==========================================  ================  ==================  =================

With extracted parasitics the resizer inserts no buffer
(``RSZ-0075 makeBufferedNet failed``) and only resizes. With the
unchanged cells locked, a new buffer finds no gap in the full channel
and moves further. The stage therefore repairs on placement estimates
and lets legalization move every cell, in up to three passes of repair
and legalization. Setup figures in this table are on placement
estimates, before routing.

Routing only the nets that repair touched failed three ways. The
incremental global route (``global_route -end_incremental``) was still
maze routing 1,338 nets after 35 minutes. With a full global route for
the guides instead, the detailed router stopped on old wires at the
SRAM and pad pins, which it joins to new access points at an angle:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(506.88, 1507.8)
        end=(507.965, 1508.35), layer Metal2 on net net722
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(319.68, 1524.6)
        end=(320.64, 1487.22), layer Metal3 on net net13899

With those nets rerouted whole as well, its first pass met 186,674
conflicts between the kept wires and the new guides, ten times a fresh
route's. The stage now removes every signal wire and routes the design
again from fresh guides, followed by antenna repair.

3. First run of the stage
-------------------------

``c3e`` ran the stage once (``make eco ECO_ROUNDS=1``) on ``c3``'s
routed database. Repair reached +0.098 ns on placement estimates, the
full reroute ended with no router violation, and three antenna rounds
took the antenna nets from 170 to 9, 2 and 0. The sign-off run on its
GDS compares with ``c3f``, the same routed database without the stage,
as follows.

==============================  ==================  ==================
Figure (sign-off)               ``c3f``             ``c3e``
==============================  ==================  ==================
Setup, func, slow               -14.703 ns          -5.962 ns
Setup, func, typical            -5.063 ns           -0.271 ns
Recovery, func, slow            -3.157 ns           -2.446 ns
Hold, worst corner              -0.135 ns           -0.169 ns
Slew misses, slow               79 pins             95 pins
Capacitance misses, slow        34 pins             13 pins
Antenna nets                    15                  0
Routing rules                   pass                9,726 markers
DRC of the GDS                  clean               33,267 markers
==============================  ==================  ==================

The routing markers are minimum-area misses on Metal2 to Metal4 at cell
pins and two Metal2 spacing markers. The DRC deck finds the same in the
GDS (M2.d 27,753, M3.d 4,265, M4.d 1,248, M2.b 1). The command names the cause:

::

    note: no wire has a patch: extract_parasitics drops them, so write
          the database and the DEF before it

The stage wrote its database after its last extraction. It now writes
the database before extracting, which has not been run yet. Because the
stage is not yet clean, ``make`` runs it only when ``ECO_ROUNDS`` is
above 0, and the default flow takes the routed database to the final
stage unchanged, as in ``c3f``.

The setup miss that remains after the stage is on the SPI read data
(``u_regs.read_address[2]_reg`` to ``spi_rd_data[2]_reg``) and the PERF
counter's reset, again in the channel north of the spine.

4. Placement experiments
------------------------

Two changes were judged at global routing on the netlist of ``s2``,
with ``c3``'s clock tree.

``d4`` padded every cell by one site in global placement at a density
of 0.65. Legalization still moved cells by up to 398 um in the tree
stage and 411 um in the global-route stage, so padding does not give
the full channel room.

``d5`` joined every scan flop's enable to ``scan_en`` in the
floorplan step, so that placement buffers the 4,509-pin net, where
before it was joined only when the chains were stitched ahead of the
tree. In ``c3`` the tree stage's repair buffered that net, and
legalization moved cells by up to 344 um. In ``d5`` the tree stage's
largest move fell to 164 um and its setup slack after repair from
-1.982 to -0.261 ns (placement estimates). Its global route found
-1.489 ns on the lane 0 coder (``s5_byte0[3]_reg``), which repair did
not mend, and the incremental global route stopped:

::

    [ERROR GRT-0183] Net net16857: heap underflow during 3D maze routing.

``d5``'s change is not in the flow yet. It is the first candidate for
the next layout run, together with a fix for GRT-0183.
