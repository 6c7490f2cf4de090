Clock tree through the gates
============================

1. Runs
-------

Release 1.1 rebuilds the ``core_clk`` and ``byte_clk`` trees with the
clock gates inside them, times the holds that the flow's SDC cuts in a
session of the fast corner alone, and repeats the repair stage after
routing until nothing is over. The runs that decided it are listed
below. Every run used eight threads unless noted, and ``t1`` and
``rel7`` share one netlist and one placement.

======================  ===========  =====================================================================================
Run                     Commit       What it ran
======================  ===========  =====================================================================================
``rel6``                ``36c19a4``  Release 1.0, the baseline (``release.rst``)
``t1``                  ``f2736c4``  ``make grt`` in the working copy, synthesis to global routing
``rel7``                ``7fa53da``  ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone
``dens1`` to ``dens3``  ``f2736c4``  Tree and global-route stages on ``t1``'s placement with bin spreading, four threads
``sp1``                 ``5dbb940``  The same with the committed ``SPREAD_BINS=1``, then detailed routing on eight threads
``ecotest``             ``7fa53da``  The repair stage alone on a bad copy of ``rel7``'s routed database, six threads
``ecotest2``            ``97f3c18``  The same with the override ``ECO_ACCEPT``
======================  ===========  =====================================================================================

``rel7`` was started at ``f2736c4`` at 13:34 and stopped at 15:00 in
the first repair step, when its routed database showed three pins over
the fanout limit that sign-off does not count (section 5). The fix is
commit ``7fa53da``, which changes ``flow/eco.tcl`` alone. The same
command was started again in the same clone at 15:02 after ``git
pull``, and make took the placed, tree, global-route and routed
databases as they were, since none of their inputs had changed. The
tree databases of ``t1`` and ``rel7`` are equal byte for byte.

2. Tree through the gates
-------------------------

In release 1.0 the tree builder got every clock gate's output net as a
clock net of its own, and the gates sat on two taps one trunk buffer
before the centre. A gate's few registers then had a subtree shallower
than a lane tap's, and the balance put 1,181 ``sg13g2_buf_2`` in front
of 259 gates to delay them (``closure.rst``, sections 6 and 7).

``flow/clock_tree.tcl`` now gives the core gates taps of their own by
side and by band of the core (south, middle, north), driven from two
gate lanes that leave the trunk one buffer before the centre. The tree
builder balances each gate tap on the gates' clock pins, and each gate's
output net on its registers, in clusters of eight. A register tap of
more than 160 sinks is split by location into parts of equal size,
each with its tap buffer at the middle of its sinks, because one deep
tap set the latest arrival for every other. The three gates of the byte
path wait on the byte root net.

After the tree builder, ``flow/clock_balance.tcl`` hangs the byte
path's gates, and each core gate whose registers arrive more than
0.05 ns later than its tap's median, on the tree net whose arrival
plus the gate's own depth lands the gate's latest register 0.08 ns
before the latest ungated register of its clock. Candidate nets are
the buffered nets below the lanes, the gate lanes and the test clock
mux, with at most eight loads each. Three rounds correct the choice by
the measured error. The taps are then padded at their roots to the
latest register within 0.08 ns, measured without the hung gates, and
the gates and SRAM buffers at the leaves within 0.2 ns.

The table compares the tree stage of ``rel6`` and ``rel7`` at the slow
corner on placement estimates. Skew and insertion are
``checks/clock_skew.tcl`` on ``cts.odb``, and the ``rel6`` figures are
those of ``rel5``, whose tree database is the same.

=====================================  ==================  ==================
Figure                                 ``rel6``            ``rel7``
=====================================  ==================  ==================
Padding cells (gates, taps, SRAMs)     1,181 + 42 + 4      8 + 47 + 0
``core_clk`` earliest, latest (ns)     not recorded        2.564, 2.799
``byte_clk`` earliest, latest (ns)     2.955, 3.500        2.919, 3.172
``byte_clk`` skew (ns)                 0.546               0.253
Setup, hold after the tree (ns)        -0.314, +0.050      -0.301, +0.051
Worst 40 um bin, largest move          97.2%, 37.3 um      93.7%, 26.6 um
Setup, hold at global routing (ns)     -0.263, --          -0.410, +0.093
Worst bin at global routing            97.8%               93.7%
Overflow at global routing             0                   0
=====================================  ==================  ==================

The tree stage's log gives the hang and padding rounds::

    clock_balance: hang round 0, 25 gates, error -0.027 to 0.565 ns, 22 moved
    clock_balance: hang round 1, 25 gates, error -0.143 to 0.236 ns, 6 moved
    clock_balance: hang round 2, 25 gates, error -0.058 to 0.236 ns, 0 moved
    clock_balance: round 0, taps, target 2.646 ns, latest 2.646 ns, 16 buffers added
    clock_balance: round 4, taps, target 2.854 ns, latest 2.854 ns, 0 buffers added
    clock_balance: round 0, leaves, target 2.859 ns, latest 2.859 ns, 8 buffers added

The worst setup path at global routing of ``rel7`` is a path inside
lane 0's MQ coder, from ``u_code.count[0]_reg`` to ``_27389_``, 7.14 ns
of logic through 44 cells. Its launch and capture clocks share the
``west_south`` tap, and the reconvergence credit (0.293 ns) removes the
difference between the early and late arrivals, so the miss is the
path's own length. The repair stage after routing closes it.

3. Hold that the flow cuts
--------------------------

With both corners loaded, the divided ``byte_clk`` takes the slow
corner's latency up to the divider at the fast corner too, so
``constraints/jbe_chip.flow.sdc`` cuts hold between ``core_clk`` and
``byte_clk`` and at the byte outputs. ``flow/hold_fast.tcl`` drops those
cuts, loads the fast corner alone with 12% less wire capacitance, and
repairs hold to a margin of 0.05 ns at the tree stage and 0.1 ns in each
repair round. The tree stage fails if a miss remains. The resizer left
the byte outputs in place, so each output port still under the margin
gets an ``sg13g2_dlygate4sd1_1`` before its pad, one a pass, beside the
pad's driver. The byte outputs keep over 4 ns of setup at the slow
corner (``margins.rst``).

The first tree stage of ``t1`` failed this way::

    hold_fast: repaired any>ports            slack   -0.045 ns from u_core.u_byte_out.bo_valid_reg/Q to bo_valid
    FAIL hold_fast: hold still missed after repair (2 of the lines above)

With the delay cells, at the fast corner on placement estimates:

============================  =====================  ====================
Group (fast corner)           Before repair (ns)     After repair (ns)
============================  =====================  ====================
``core_clk`` to ``byte_clk``  +0.036                 +0.102
``byte_clk`` to ``core_clk``  +0.157                 +0.157
Byte outputs                  -0.045 (``bo_valid``)  +0.058 (``bo_lane``)
Whole design                  -0.045                 +0.051
============================  =====================  ====================

Eight delay cells went before six byte output pads at the tree stage,
and six more before six pads in the first repair round of ``rel7``,
which brought the byte outputs to +0.114 ns.

4. Nets across the macros
-------------------------

``flow/place_repair.tcl`` now drives every net that crosses a macro
from a weak driver through an ``sg13g2_buf_2`` beside the driver, which
holds the detour round the spine (``placement_repair.rst``, section 5).
It buffered 68 nets in ``t1``, ``_00580_`` among them. One of the 68 is
the net from the test mux to the ``bo_data[7]`` pad, so the scan
stitching of the first tree stage of ``t1`` stopped::

    Error: cts.tcl, 6 scan_chains: bo_data[7] is not driven by a test-mode mux

``flow/scan_chains.tcl`` finds the mux back through buffers. Lane 0's
BIST compare is not placed beside its macro, since that takes a
placement region before global placement.

5. Repair stage
---------------

``flow/eco_rounds.sh`` runs the stage in rounds of four sessions:
repair on the extraction and on placement estimates, hold repair at
the fast corner alone, a full reroute with antenna repair and
extraction, and a check of the cut holds at the fast corner on the new
extraction. A round passes when setup and hold are met at both
corners, no core pin is over a slew, capacitance or fanout limit, and
the router and the antenna check report nothing. The 15 output pad
pins that sign-off holds to their delay tables are left out, and so
are antenna diodes in the fanout count, as sign-off leaves them. The
stage writes ``eco.odb`` under a temporary name and renames it only
when a round passes, and otherwise exits non-zero after
``ECO_ROUNDS`` rounds (three by default).

The first start of ``rel7`` counted three fanout pins on its routed
database. One was the east lane buffer of ``core_clk``::

    clk_lane_east_buf/X                       8     10     -2 (VIOLATED)
    place14679/X                              8     10     -2 (VIOLATED)
    place15705/X                              8      9        (VIOLATED)

``clk_lane_east`` drives six padding buffers and four antenna diodes
that the router added. The resizer does not repair clock nets, so
every round would have failed there. Counted without diodes, the
routed database has none, and the placed database, before the tree,
still has 254 gate outputs over the limit.

``rel7``'s stage passed in its first round:

::

    eco routed       setup    0.006 ns  hold   -0.014 ns  slew     0  cap     1  fanout     0
    eco round 1      setup    0.003 ns  hold    0.006 ns  slew     0  cap     0  fanout     0
    eco round 1      router     0  antenna     0
    hold_fast: report   core_clk>byte_clk    slack    0.168 ns from u_core.u_reset_ctrl.path_rst_core_reg/Q to u_core.u_reset_ctrl.byte_rst_q_reg/D
    hold_fast: report   byte_clk>core_clk    slack    0.130 ns from scan_lockup_3_1/Q to u_core.u_lane0.u_bist.state_data[31]_reg/SCD
    hold_fast: report   any>ports            slack    0.138 ns from u_core.u_byte_out.bo_valid_reg/Q to bo_valid
    eco round 1: nothing over

The capacitance miss on the routed database was lane 0's state macro
output ``A_DOUT[1]`` (0.07 pF against 0.06 pF).

The stage was run once on a bad input, ``ecotest``.
``flow/eco_bad_input.tcl`` moved ``u_core.u_lane0.u_coder.u_code.code[16]_reg``
1,100 um east of its place in ``rel7``'s routed database and marked its
data net ``_05245_`` don't-touch, so no repair may buffer it. With one
round on six threads (15:03 to 16:00) the stage failed and wrote no
``eco.odb``::

    eco round 1      setup   -0.680 ns  hold   -0.002 ns  slew     0  cap     0  fanout     0
    eco round 1      router     0  antenna     0
    eco round 1: over
        setup -0.680 ns
        hold -0.002 ns
        fast hold worst -0.002 ns
    FAIL eco: misses remain after 1 rounds (round 1 above); no database written

The commands were, from the repository root, with the routed database
and ``5_route.sdc`` of ``rel7`` and its netlist and outline copied into
the test folder ``E``::

    IN_DB=.../routed.odb OUT_DB=$E/orfs/results/ihp-sg13g2/jbe_chip/base/5_route.odb \
        openroad -no_init -no_splash -exit flow/eco_bad_input.tcl
    NUM_CORES=6 ECO_ORFS="make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk \
        WORK_HOME=$E/orfs JBE_ROOT=$PWD JBE_NETLIST=$E/synth.v JBE_FLOORPLAN=$E/outline.mk" \
        ECO_RESULTS=$E/orfs/results/ihp-sg13g2/jbe_chip/base ECO_LOGS=$E/orfs/logs/ihp-sg13g2/jbe_chip/base \
        ECO_ROUNDS=1 ECO_TARGET=$E/eco.odb ECO_RECORD=$E/eco_accept.txt ECO_ACCEPT= flow/eco_rounds.sh

The same input with ``ECO_ACCEPT='override test on a bad input'``
(``ecotest2``, 17:28 to 18:17, six threads) gave the same round, and
the stage exited 0, wrote ``eco.odb`` from round 1 and recorded it::

    eco: ECO_ACCEPT carries round 1 on with its misses (.../eco_accept.txt)
    # Written by flow/eco_rounds.sh: repair stage accepted with misses
    reason  override test on a bad input
    rounds  1
    taken   round 1 (.../5_4_eco_1.odb)
    over    setup -0.680 ns
    over    hold -0.002 ns
    over    fast hold worst -0.002 ns

No release run used the override.

6. Room after the tree
----------------------

With the padding gone the worst 40 um bin after the tree fell from
97.2% to 93.7%, and the largest move from 37.3 to 26.6 um, inside its
30 um bound. Five bins stay over 85% after the tree and eight at global
routing, all at 72% to 80% after placement. The tree stage adds 8% to
12% of each bin's area there in ``sg13g2_buf_8`` of gate and tap trees,
tap buffers and gates that the tree builder takes to their registers,
and global routing adds its hold buffers. The worst bin, x 760 to
800 um and y 1,360 to 1,400 um at the north-west corner of the spine,
holds the ``west_north`` tap buffer, pushed 112 um west by legalization
from its lane line, its tree's root and six buffers of the trees of
gates ``_31601_`` (32 registers) and ``_42767_`` (64 registers).

``flow/spread.tcl`` (``SPREAD_BINS=1``, off by default) moves the cells
that a stage added out of each bin over a limit onto free sites in a
bin up to two away that stays under it, then legalizes. The tree stage
clears bins over 78% of its tree, tap, padding and lockup cells (moves
up to 80 um), before its hold repair, and global routing clears bins
over 84% of its hold and rebuffer cells (moves up to 28 um) inside an
incremental route. On ``t1``'s placement, four threads:

=================================  ===========================  ===========================
Figure                             ``t1``, ``rel7``             ``dens3``
=================================  ===========================  ===========================
Worst bin after the tree           93.7%, 5 bins over 85%       82.9%, none over 85%
Largest move after the tree        26.6 um                      26.6 um
Worst bin at global routing        93.7%, 8 bins over 85%       84.4%, none over 85%
Largest move at global routing     23.9 um                      16.1 um
``core_clk`` skew, insertion       0.235, 2.799 ns              0.235, 2.799 ns
``byte_clk`` skew, insertion       0.253, 3.172 ns              0.253, 3.172 ns
Setup, hold after the tree         -0.301, +0.051 ns            -0.302, +0.052 ns
Setup, hold at global routing      -0.410, +0.093 ns            -0.290, +0.098 ns
Overflow at global routing         0                            0
=================================  ===========================  ===========================

In ``dens1`` the spread ran after the tree stage's hold repair, which
left hold at +0.042 ns, and the global-route spread held 20 um moves
and left one bin at 85.8%. ``dens2`` moved the spread before the hold
repair (105 cells moved) and ``dens3`` allowed 28 um at global
routing (three hold cells moved). ``sp1`` ran the committed option
(``5dbb940``, ``SPREAD_BINS=1``) on four threads from ``t1``'s placement
and gave ``dens3``'s figures at both stages (``DENSITY CHECK PASS``).
Its detailed routing on eight threads (17:28 to 18:03) ended with no
router violation and 1,819,886 um of wire (``rel7``: 1,817,920 um). The
repair stage and sign-off were not run on it, so ``rel7`` is built
without the spread. The worst bin of ``dens3`` at global routing
leaves 0.6 points to the bound.

The spread is on by default from ``2c3d60f``. The release run ``rel8``
(``runs/release.rst``, section 9) has ``t1``'s placement byte for byte
and gave ``dens3``'s figures in ``make checks``: 82.9% after the tree
(largest move 26.6 um) and 84.4% at global routing (16.1 um), with
``DENSITY CHECK PASS``. Setup at global routing was -0.290 ns against
``t1``'s -0.410 ns, and the repair stage closed it.

7. Not checked
--------------

The tree stage was judged on one placement, that of ``t1``, ``rel7``
and ``rel8``. The delay cells of
``BALANCE_DELAY_CELLS`` and the byte leaf padding of
``BALANCE_BYTE_LEAVES`` were not tried with the new tree. The failing
input of the repair stage and the override ran one round each on six
threads, not the three rounds of the default. The fast-corner hold session repairs on
placement estimates, and its figures after routing are those of the
repair stage's check on the extraction. Lane 0's BIST compare was not
moved beside its macro.
