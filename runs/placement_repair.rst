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

5. Nets across the state macros
-------------------------------

In the trial ``r6b`` the repair stage's reroute left net ``_00580_`` of
lane 0's BIST compare at 0.221 pF, a 2.87 ns slew against the 2.51 ns
limit and -0.290 ns of setup. Its driver ``_21599_`` (``sg13g2_nor4_2``)
stands at x 1,199.5 um, east of lane 1's state macro, and its one load
``_21600_`` at x 804.5 um, west of lane 0's, in the same row. The placed
databases of ``rel6`` and ``r6b`` are equal byte for byte, so it is the
same net in the released layout. The table follows it through the
stages of ``r6b`` and into ``rel6``'s repair database, at the slow
corner. The placed, tree and global-route figures are placement
estimates, the others extractions.

===============================  ==========  =========  =========  ==========
Database                         Wire (um)   Load (pF)  Slew (ns)  Slack (ns)
===============================  ==========  =========  =========  ==========
``r6b`` placed, ideal clocks     395         0.080      1.099      +1.373
``r6b`` tree and global route    395         0.080      1.099      +1.058
``r6b`` routed                   613         0.084      1.149      +1.244
``r6b`` repair round 1           907         0.221      2.87       -0.290
``rel6`` repair database         612         0.101      1.369      +1.128
===============================  ==========  =========  =========  ==========

No repair had a reason to buffer it. None of the flow's
``repair_design`` calls sets ``-max_wire_length``, so the tool takes its
own bound, 1,388 um with the kit's buffers and the flow's wire values
(``rsz::find_max_wire_length``). The estimated slew of 1.10 ns is well
inside the 2.01 ns that the 20% margin leaves, and inside the repair
stage's 35% margin (1.63 ns). Neither the net nor its cells carry a
dont-touch mark in any database of ``r6b``. The estimate prices the net
at its Steiner length, but the macros block Metal1 to Metal4, so the
net can cross the two state macros only on Metal5. The first route kept
351 um on Metal5. The reroute, with the antenna diode added beside the
load, found no Metal5 track there and went round the south end of the
spine (244 um down and back up) on Metal2 to Metal4, with more coupling
on those layers.

Long nets alone do not mark the risk. The placed database of ``rel6``
has 1,184 signal nets with a load more than 200 um from its driver, 640
beyond 300 um, 452 beyond 400 um and 336 beyond 500 um. In ``rel6``'s
routed database the two-pin nets over 100 um route at a median of 1.01
times their pin distance. The 674 that cross no macro reach at most
1.37 times (1.28 at 588 um), while the 86 that cross one reach 2.77
times (``u_core.decision_issue[1]``, 336 um routed as 932 um).

``flow/place_repair.tcl`` therefore buffers every crossing after the
test mode net. A net whose driver and a load lie on opposite sides of a
macro (with its 10 um halo) gets an ``sg13g2_buf_2`` beside its driver
for the loads across, unless the driver is a buffer or inverter of size
2 or more, a tie cell or a pad. The detour round the spine adds at most
723 um, 0.17 pF at the slow corner with the coupling of ``r6b``'s
reroute. ``sg13g2_buf_2`` takes that on top of its largest estimated
crossing load (0.259 pF) within 0.48 pF, its limit less the 20% margin,
where ``sg13g2_buf_1`` allows only 0.24 pF in all. The pads' inputs
(``sg13g2_IOPadIn``, 0.41 pF with the margin) take the detour on their
largest crossing load (0.156 pF, ``bo_stall_core``) as well. The pass
runs again after setup repair, in case that repair took a crossing
buffer out. Taking one out by hand on the new placement and running the
pass again put it back.

A maximum wire length does not do the same job. On ``rel6``'s placed
database, ``repair_design -max_wire_length 300`` inserted 1,004 buffers
in 670 nets (+1.7% of the cell area), and ``_21599_`` still drove the
crossing: the repeater due 300 um from it fell on lane 0's state macro
and legalization moved it to the far side (x 886.6 um).

The placement stage was run again as ``longnet``
(``make place NUM_CORES=2`` on a copy of ``rel6``'s build folder with the
new script). Its databases up to legalization (``3_1`` to ``3_4``) are
equal byte for byte to ``rel6``'s, and an earlier run of the script,
without the second pass's log line, gave the same placed database. The stage log shows::

    macro crossing: _00580_ (sg13g2_nor4_2) buffered to 1 loads
    macro crossings buffered: 68
    repair round 1: worst setup slack 0.059 ns
    macro crossings buffered after setup repair: 0
    tns max 0.000

``make fpcheck NUM_CORES=2`` on ``longnet`` passed::

    ok   place  worst bin  79.5% at x 880 y 1400 um, 0 of 548 bins over 85%
    ok   place  largest move 15.9 um (limit 30) at _30676_, 108 cells started on a macro, 1584 clock gates and ties

The table compares the placed databases. Hold is timed with ideal
clocks in a separate session, since the stage reports setup only.

===========================================  ================  ================
Figure (placed database)                     ``rel6``          ``longnet``
===========================================  ================  ================
Crossing nets with a weaker driver           68                0
Crossing nets with a buffer of size 2+       62                130
Crossing nets driven by a pad                5                 5
Nets with a load over 200/300/400/500 um     1184/640/452/336  1197/648/458/338
Longest driver to load (``scan_en_top``)     1,277 um          1,277 um
Load on ``_21599_``                          0.080 pF          0.003 pF
Slack, ``check_value`` to ``fail_macro[1]``  +1.373 ns         +1.943 ns
Setup WNS, TNS                               +0.059, 0.000 ns  +0.059, 0.000 ns
Hold WNS, ideal clocks                       -0.115 ns         -0.115 ns
Standard cells                               30,713            30,781
Standard-cell area                           518,984 um2       519,601 um2
Worst 40 um bin                              79.5%             79.5%
Largest legalization move                    15.9 um           15.9 um
===========================================  ================  ================

The long nets are as many as before, since the pass splits crossings
and does not shorten them. Their load sits on a buffer of size 2 or
more instead of on gates down to ``sg13g2_nor4_2`` and on flip-flops.

Lane 0's BIST compare stays where the placer puts it. Of the 166 gates
between its check registers and ``fail``/``fail_macro``, 35 stand above,
below or east of the state macros, and 17 of the 32 ``state_data``
registers stand east of lane 1's macro, about 300 um from lane 0's read
data pins at x 900.6 um. They follow lane 0's ``u_forward`` registers,
78 of whose 114 stand there too. Moving them after global placement
would be about ten times the 30 um bound on legalization moves that the
floorplan check holds, and a placement region would have to be set
before global placement, which this script does not reach. The
reason they stand there was found later: the global placer misreads
the turned state macros' pin positions (``macro_fence.rst``).

The tree stage, routing, the repair stage and sign-off were not run on
``longnet``. Whether the tree stage's and the repair stage's setup
repair keep the crossing buffers, and the routed slews of the crossing
nets, are therefore not measured. ``longnet`` ran on two threads and
``rel6`` on eight.
