Setup repair after placement
============================

1. Cause
--------

The first placement (``place_1``) ran the stock placement steps only:
global placement, design repair (slew, capacitance, fanout) and
legalization. With ideal clocks at the slow corner it missed setup on
the core clock by 0.237 ns. The worst path runs in lane 1's code
register loop, from the shift amount of the addend to the code
register, through 43 cells::

    Startpoint: u_core.u_lane1.u_coder.u_code.addend$shl.B[0]
    Endpoint:   u_core.u_lane1.u_coder.u_code.code[22]
    wns max -0.237
    tns max -4.405

2. Fix
------

``flow/place_repair.tcl`` now runs after legalization. It joins the new
cells to the supply nets, repairs setup with both corners loaded, and
legalizes again. Hold is left to the clock tree step. A first version
without margin ended at -0.010 ns, because the second legalization
moved cells after the repair. The repair now aims 50 ps above zero::

    repair_timing -repair_tns 100 -match_cell_footprint -setup -setup_margin 0.05 -verbose
       0* | ... |   -0.330 |  -0.8 |  -4.1 |  29 | _20641_/D
    final | ... |   -0.018 |  -0.0 |  -0.0 |   2 | _20641_/D
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT

A later RTL revision with 96 byte FIFO entries per lane (``place_6``)
showed that one round is not always enough. After the repair reached
+0.054 ns, legalization moved cells by up to 27.9 um and the BIST
engine's compare path in lane 0 (``check_value`` to ``fail_macro[1]``,
ten cells, six of them driving more than 0.05 pF) fell to -0.113 ns. The
script now repeats repair and legalization, at most three times, until
setup passes::

    repair round 1: worst setup slack -0.113 ns
    repair round 2: worst setup slack 0.097 ns

3. Result
---------

The table compares the first placement with the repaired ones. The runs
had different revisions of the RTL, with 3,636, 3,641 and 4,509
flip-flops.

============================  ===========  ===========  ===========
Figure                        place_1      place_4      place_6
============================  ===========  ===========  ===========
Setup WNS before repair (ns)  -0.237       -0.330       -0.524
Setup WNS, slow (ns)          -0.237       0.000        0.000
Setup TNS, slow (ns)          -4.405       0.000        0.000
Worst core_clk slack (ns)     -0.237       +0.040       +0.097
Hold WNS, ideal clocks (ns)   -0.150       -0.065       -0.208
Global route overflow         0            0            0
Routing usage                 11.0%        11.4%        13.0%
============================  ===========  ===========  ===========

The cells take 53.3% of the rows at the floorplan and 56.6% after
placement and repair in ``place_4``, and 54.3% and 57.8% in
``place_6``.

The worst core clock paths of ``place_4`` are the code register loop of
lane 0 (``u_code.count[0]`` to the code register, 50 cells, 6.68 ns)
and the interval update (``s2_context`` to ``u_interval.next_lps[4]``,
6.69 ns). Both have 40 ps left before the clock tree adds its skew. In
``place_6`` the worst endpoints are lane 0's ``s5_eos0`` and the
interval update registers (``u_interval.qe``, ``next_lps``), with 0.10
to 0.17 ns left.

The port paths of ``place_6`` with ideal clocks have these slacks:
``pix_ready`` 0.24 ns, ``irq`` 0.61 ns against its 7.299 ns bound,
``bo_valid`` 2.28 ns and ``spi_miso`` 14.64 ns.

4. Not checked
--------------

Timing with the clock tree, hold repair, routing, DRC and the
sign-off parasitics were not run. The figures rest on placement
estimates of the wire parasitics.
