Static IR drop at 1.25 times the virus power (run c3f)
======================================================

1. Analysis
-----------

``checks/ir_drop.tcl`` solves the static drop of VDD and VSS on the
final database with OpenROAD's grid analysis and the sheet and cut
resistances of the kit's technology LEF. Each instance draws 1.25 times
its power in the virus run (``test=workload``) of
``checks/power_runs.sh``: the final netlist with extracted parasitics at
the typical corner, over the virus window of 351.2 us. The table of
instance power holds the standard cells and the SRAM macros and leaves
the pads out. Its sum, 63.699 mW, equals the run's core power, and the
check fails when the two differ. The solver was given 79.624 mW on each
rail.

Each rail is fed only at its six core supply pads. The source of a pad
is its own 80 um section of the pad ring's TopMetal1 rail, held at the
supply, which is where the pad meets the straps to the core ring. The
check replaces the nets' bond pad pins by these twelve sections for the
solve and leaves the database unchanged. The rest of the pad ring's
rail, through every pad, filler and corner cell, stays in the grid with
the kit's resistance, and no other pad is a source, the I/O supply pads
included. The table below gives the source points of run ``c3f``, at
the middle of each rail section.

====  ====================  ======================  ====================  ======================
Rail  Pad                   Source (um)             Pad                   Source (um)
====  ====================  ======================  ====================  ======================
VDD   ``u_pad_vdd_west0``   (289.00, 458.00)        ``u_pad_vdd_south1``  (1365.00, 289.00)
VDD   ``u_pad_vdd_west1``   (289.00, 1615.00)       ``u_pad_vdd_east0``   (1791.00, 952.00)
VDD   ``u_pad_vdd_south0``  (497.00, 289.00)        ``u_pad_vdd_north0``  (744.00, 1791.00)
VSS   ``u_pad_vss_west0``   (309.00, 547.00)        ``u_pad_vss_south1``  (1582.00, 309.00)
VSS   ``u_pad_vss_west1``   (309.00, 1704.00)       ``u_pad_vss_east0``   (1771.00, 1036.00)
VSS   ``u_pad_vss_south0``  (714.00, 309.00)        ``u_pad_vss_north0``  (860.00, 1771.00)
====  ====================  ======================  ====================  ======================

The check fails when a rail has other than six core supply pads on its
net, when the solver finds fewer source nodes than pads or makes its own
sources, when it uses other resistances than the kit's, when an input
or a result is missing, and when the worst drop of a rail exceeds
24 mV. A source file is not used, because the solver moves a source
that misses TopMetal2 to the nearest TopMetal2 node without a message.

2. Result on c3f
----------------

The check and the maps were run as follows, with the check's output in
a scratch folder (``FOLDER``)::

    IR_DATABASE=build/c3f/final.odb IR_POWER=build/c3f/power/workload_instances.tsv \
        IR_MAPS=FOLDER openroad -no_init -no_splash -threads 4 -exit checks/ir_drop.tcl
    python3 checks/ir_map.py FOLDER c3f runs

Both rails pass with a wide margin::

    ir drop: VDD worst 6.87 mV (0.57% of 1.2 V), average 5.09 mV, limit 24.0 mV, pass
    ir drop: VDD worst pin FILLER_28_1100/VDD at (981.4, 563.2) um, 6.87 mV
    ir drop: VSS worst 4.88 mV (0.41% of 1.2 V), average 3.07 mV, limit 24.0 mV, pass
    ir drop: VSS worst pin FILLER_28_1387/VSS at (1119.1, 559.4) um, 4.88 mV
    ir drop: PASS

The figures of each rail are given in the table below, next to those of
the earlier form of the check, which put its sources on the pads'
TopMetal2 pin shapes.

====  ==========  ============  ========================  ===========  ==============
Rail  Worst (mV)  Average (mV)  Worst point (um)          Limit (mV)   Earlier check
====  ==========  ============  ========================  ===========  ==============
VDD   6.87        5.09          (981.4, 563.2)            24.0         6.89 mV
VSS   4.88        3.07          (1119.1, 559.4)           24.0         5.00 mV
====  ==========  ============  ========================  ===========  ==============

The maps ``ir_vdd_c3f.png`` and ``ir_vss_c3f.png`` show the worst pin
of each 7.56 um square, the sources, the macros and the cells within
20 um of the worst point. Both worst points lie in the channel between
the lane 0 and lane 1 row buffers south of the state macros. The
strongest loads near them are listed below, with their power at 1 x
the virus power.

====  =====================================================  ================  =============  ==========
Rail  Instance                                               Master            Distance (um)  Power (mW)
====  =====================================================  ================  =============  ==========
VDD   ``clkbuf_3_4__f__08433_``                              sg13g2_buf_16     3.8            0.032
VDD   ``clkbuf_2_2_0__08433_``                               sg13g2_buf_16     10.3           0.030
VDD   ``clkbuf_2_3_0__08433_``                               sg13g2_buf_16     5.5            0.029
VDD   ``u_core.u_lane0.u_coder.u_interval.qe_zeros[1]_reg``  sg13g2_sdfrbpq_1  7.4            0.010
VSS   ``clkbuf_leaf_1_clk_tap_east_south``                   sg13g2_buf_16     18.0           0.028
VSS   ``u_core.u_lane0.u_coder.s1_context[6]_reg``           sg13g2_sdfrbpq_1  11.3           0.010
VSS   ``u_core.u_lane0.u_coder.u_interval.index[3]_reg``     sg13g2_sdfrbpq_1  1.2            0.009
====  =====================================================  ================  =============  ==========

.. image:: ir_vdd_c3f.png
   :width: 640

.. image:: ir_vss_c3f.png
   :width: 640

3. Failure on bad inputs
------------------------

The check was run once on each of three bad inputs, and failed each
time with exit status 1. The first had every instance power and the
workload's core power multiplied by 4 (a scratch copy of the power
folder)::

    ir drop: 34501 instances, workload 254.797 mW, analysed at 318.496 mW
    ir drop: VDD worst 27.50 mV (2.29% of 1.2 V), average 20.30 mV, limit 24.0 mV, FAIL
    ir drop: VSS worst 19.51 mV (1.63% of 1.2 V), average 12.30 mV, limit 24.0 mV, pass
    ir drop: FAIL

The second was a copy of the final database with the ``vss`` pin of
``u_pad_vss_west0`` disconnected, so that one pad's source was missing::

    ir drop: VSS: source missing, u_pad_vss_west0 is unplaced or its vss pin is off VSS
    ir drop: FAIL

The third named a power table that does not exist::

    ir drop: missing file .../workload_instances.tsv
    ir drop: FAIL

4. Hot spots
------------

The maps show one broad bowl rather than local spots. The drop rises
from the east and west edges of the core to the spine, and the worst
points are in the row buffer channels south and north of the state
macros. Three faults of the grid make the bowl deeper than it needs to be.

* The north and south sides of the core ring are missing. The grid
  generator removes them as unconnected, because no connection rule
  joins Metal5 to the top metals in the core grid. The
  pads' TopMetal2 straps on these sides end where the ring should be
  (y = 352.78 um for VDD, 375.78 um for VSS), and the TopMetal1 straps
  stop at the core edge. VDD has no path from the north and south pads
  to the core other than the pad ring's own rail, and VSS has one, where
  the TopMetal1 strap at x = 471.62 um crosses a pad strap. With only
  the six east and west pads as sources, the worst drop rises only from
  6.87 to 7.04 mV (VDD) and from 4.88 to 5.05 mV (VSS), so the north and
  south pads carry almost none of the current.
* Of the 23 VDD TopMetal2 straps in the core, 3 reach both sides of the
  ring, 12 reach one side and 8 neither. Of the 24 VSS straps, 12 reach
  both sides. A strap is cut back where it would cross a pad strap of
  the other net between the two rings, for example the VDD strap at
  y = 946.1 um, which ends at x = 1599.62 um before the VSS pad strap at
  y = 932 to 952 um.
* The VSS TopMetal1 strap at x = 1121.62 um runs 1 um from the halo of
  ``u_core.u_lane1.u_row_store.g_buffer[1]`` and gets no via to the
  Metal1 rails in 35 rows of the two channels (PDN-0110 in the grid
  step's log). The VSS worst point lies on it.

The specification expects the clock trunk's buffers in the southwest
corner to be the first hot spot. In ``c3f`` they are not, because the
west supply pair beside the clock pad feeds that corner through the
ring's west side, and ``clk_trunk_1_buf`` sees 5.38 mV on VDD against
6.87 mV in the south channel. The clock buffer groups add
0.2 to 0.7 mV to their surroundings, and the south channel 1.2 mV.

Each fix below was tried on ``c3f`` by removing the grid in the session,
rebuilding it with ``pdngen`` from a changed copy of ``flow/pdn.tcl``,
writing a scratch database and running the check on it. The unchanged
script rebuilt exactly the ``c3f`` grid and its figures. Cells and
routing were left as they are, and the rebuilt grid was not checked
against the signal wires. The results are given in the table below.

=============================================================  ========  ========  ========
Grid                                                           VDD (mV)  VSS (mV)  PDN-0110
=============================================================  ========  ========  ========
``c3f`` as built                                               6.87      4.88      35
Ring joined: Metal5 to TopMetal1 and TopMetal2 in the core     4.68      3.50      35
Ring joined, TopMetal1 offset 17 um                            4.55      3.44      0
Ring joined, TopMetal2 straps 10 um wide                       4.11      3.08      35
Ring joined, TopMetal1 straps 6 um wide                        3.69      2.61      0
Ring joined, 20 clock buffers of six groups moved 20 to 40 um  4.68      3.42      35
=============================================================  ========  ========  ========

The next table gives the worst VDD drop within 20 um of each hot spot
and, in parentheses, its excess over the median drop 60 to 100 um
around it.

===================================================  ============  ============  ==================
Hot spot (um)                                        ``c3f``       Ring joined   Ring joined, moved
===================================================  ============  ============  ==================
South channel, ``clkbuf_3_4__f__08433_`` (980, 570)  6.87 (+1.24)  4.28 (+1.51)  3.98 (+1.22)
``clk_lane_west_buf`` (884, 1054)                    6.46 (+0.65)  4.68 (+0.64)  4.68 (+0.63)
``clkbuf_4_10_0_clk_tap_west_middle`` (834, 942)     6.20 (+0.59)  4.44 (+0.59)  4.37 (+0.52)
``clkbuf_3_6_0_clk_tap_west_gates`` (871, 1335)      6.01 (+0.46)  4.08 (+0.40)  4.08 (+0.38)
``clk_lane_east_buf`` (1206, 1039)                   5.97 (+0.26)  4.28 (+0.27)  4.15 (+0.14)
Southwest trunk, ``clk_trunk_1_buf`` (661, 624)      5.59 (+0.48)  3.47 (+0.35)  3.30 (+0.21)
===================================================  ============  ============  ==================

Moving the clock buffers apart takes at most 0.3 mV off a hot spot,
and the one next to ``clk_lane_west_buf`` is left, because that buffer
has no free place within the macro halo. The grid changes act on the
whole core.

5. Proposed changes
-------------------

The following changes to ``flow/pdn.tcl`` are proposed, in this order.
Each starts the layout again from the floorplan, so setup and hold
slack must be taken again after routing.

1. Join the ring's Metal5 sides to the core grid, after the line
   ``add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}``::

       add_pdn_connect -grid core -layers {Metal5 TopMetal1}
       add_pdn_connect -grid core -layers {Metal5 TopMetal2}

2. Move the core TopMetal1 straps by 3 um, so that none runs beside a
   row buffer halo (``-offset 17.0`` on the TopMetal1 ``add_pdn_stripe``
   line). This places the 35 missing via stacks.

3. Only if more margin is wanted: TopMetal1 straps 6 um wide. Their via
   stacks to Metal1 then take twice the Metal2 to Metal5 tracks, in a
   design whose channel north of the spine is already full.

No clock buffer needs to move for the limit.

6. Grid fixes in the layout
---------------------------

The first two changes of the hot spot study went into ``flow/pdn.tcl`` at commit ``53a5bdd``: the
Metal5 sides of the core ring are joined to the top metals, and the TopMetal1 straps start at an
offset of 17 um, which gives the strap beside the row buffers' halo its vias. The table gives the
worst drop per rail at 1.25 times the virus power, and the sign-off slack, before and after.

=====================================  ===================  ===================  ===================  ===================
Figure                                 ``c3f`` (before)     ``r4``               ``r4e``              ``rel5p``, ``rel6``
=====================================  ===================  ===================  ===================  ===================
Worst drop, VDD                        6.87 mV              3.80 mV              3.80 mV              4.07 mV
Worst drop, VSS                        4.88 mV              2.67 mV              2.67 mV              2.68 mV
Virus power of the power runs (core)   63.70 mW             48.98 mW             49.02 mW             49.16 mW
Setup, func and bist, slow             -14.703 ns           +0.086 ns            +0.084 ns            +0.005 ns
Setup, shift, slow                     --                   +0.565 ns            +0.531 ns            +0.583 ns
Hold, worst corner                     -0.135 ns            -0.0099 ns           +0.019 ns            +0.009 ns
=====================================  ===================  ===================  ===================  ===================

The grid change came in the same runs as the byte path's clock gates (which lowered the virus power)
and the placement and clock tree changes of ``closure.rst``, so no pair of runs isolates its effect
on timing or on the drop. The worst points of ``r4e`` are at (860.2, 1292.8) um for VDD, beside the
lane 0 state macro, and at (1196.2, 1039.5) um for VSS, beside the lane 1 state macro
(``ir_vdd_r4e.png``, ``ir_vss_r4e.png``). Neither is at the clock trunk in the southwest corner, and
no further hot spot fix was made, since both rails stay under a sixth of the 24 mV limit.

The release layout (``rel5p``, made again by the release run ``rel6`` with a final database equal
byte for byte, and the same figures in every row) has the same grid, with the scan enable tree and
the repair stage's cells added. Its worst points are at (876.5, 1383.5) um for VDD, a filler's rail pin north of the
lane 0 state macro, and at (1191.1, 948.8) um for VSS, an antenna diode's pin beside the lane 1
state macro, whose neighbours include the byte clock's east tap buffer and the clock divider
(``ir_vdd_rel6.png``, ``ir_vss_rel6.png``, from ``rel6``'s own checks).

7. Not checked
--------------

Setup and hold slack with the proposed grids were not taken, because no
layout was rebuilt. The grids of the trials were not checked for DRC or
against the routed signal wires. Current density, dynamic drop and the
drop at the slow corner's power were not analysed. The solver joins the
pin shapes of one instance through a 1 mOhm node, so the pads' internal
path from bond pad to rail and the SRAM macros' own grids count as
ideal. The check counts the solver's source nodes for the whole rail,
so it finds a pad with no node only through the count of pads on the
net.
