Cells on the state macros' pins
===============================

1. Cause
--------

Lane 0's BIST compare stood across the spine from its state macro in
every release run (``runs/placement_repair.rst``, section 5). The two
state macros stand back to back on the core's centre line, turned on
their side: lane 0's in orientation ``MXR90`` with its pins on its west
edge at x 900.48 um, lane 1's in ``R90`` with its pins on its east edge
at x 1,179.75 um. In ``rel8``'s global placement, all 64 registers on
lane 0's read data (``u_forward.read_word`` and ``u_bist.state_data``),
and every cell on its write data, address and enable pins, stood east
of their pins, most of them east of lane 1's macro. Lane 1's stood on
the right side, but about 280 um from their pins.

The trials below are global placement sessions on ``rel8``'s
``3_2_place_iop.odb``, with the flow's command (``global_placement
-density 0.6 -routability_driven -timing_driven
-force_center_initial_place``), its SDC and its wire values, on four
threads. ``keep`` reproduces ``rel8``'s global placement: its last
placement iteration has the same HPWL (1,261,188,946 database units)
as ``rel8``'s log.

``probe`` cut every net of the 128 read registers of both lanes except
their data input, so that each register is held by one net: the macro's
output pin and the other register on it. The placer left them about
290 um east of and 280 um below their pins:

=========  ==========================  ===================
Register   Pin (x, y um)               Placed by ``probe``
=========  ==========================  ===================
lane 0,    ``A_DOUT[16]`` 900.5,       1,189.1, 819.2
bit 16     1,106.3
lane 1,    ``A_DOUT[16]`` 1,179.8,     1,465.7, 820.9
bit 16     1,106.3
=========  ==========================  ===================

So the global placer does not see a turned macro's pins where they are.
The database itself has them right (OpenDB gives each pin's box on the
macro's edge, and the router and the timer use those). ``R270``, the
other orientation with the pins on the west edge, turned lane 0's macro
at the same place: its read registers stayed east (``G lane0 A_DOUT``
mean 262 um east of the pins, against 269 um in ``keep``). The row
buffers, which are not turned, had their cells on the pin side.

2. What did not serve
---------------------

Placement regions, the fix first planned, hold a group of cells inside
a box during global placement. With the cells on the state macros'
pins and each lane's BIST compare in a region 30 or 80 um wide beside
each macro:

* ``fence``: the 30 um region stopped the placer (GPL-0301, utilization
  282.8% in the region, which counted 18,144 um2 of fixed area in it
  whatever its width). At 80 um the timing-driven placement's
  rebuffering stopped the session on a net with loads inside and
  outside the region: ``[CRITICAL RSZ-2008] buffering pin
  u_core.u_lane1.u_coder.mode[2]_reg/Q: wire step options empty``.
* ``fence_virtual``: the same with virtual repair only
  (``-keep_resize_below_overflow 0``) stopped on the same message.
* ``fence_nontd``: the regions with the placement not timing-driven
  held the cells in the regions, but at the wrong height: the read
  register of bit 31 stood at y 878 um, its pin at y 1,371.5 um.
* ``fence_incr``: the flow's placement, then the group's cells unplaced
  and placed again incrementally inside the regions: the same fault
  (bit 0 at y 1,031.7 um, its pin at y 707.0 um).

3. Fix
------

``flow/macro_fence.tcl``, sourced before global placement, places every
cell that shares a net of at most four standard cells with a state
macro's signal pin in the rows beside the macro's pin edge, outside its
halo, in the row nearest the mean height of its pins, and fixes it.
The placer then places the rest of the logic against cells that stand
where the pins are. ``flow/macro_fence_drop.tcl`` releases them after
global placement, so that legalization, the tree stage and the repairs
treat them as any other cell. Each lane has 351 or 352 such cells
(7,165 um2): the read and write registers, the address and enable
drivers, the BIST's write data and the tie cells of the unused inputs.
The BIST compare behind the read registers follows them without being
placed itself.

``pin`` is the global placement session with the fix. The HPWL in the
table is measured from the pins' real positions (macro pins at their
boxes, cells at their centres, nets of two to 200 pins); the placer's
own HPWL rose from 1.26 to 1.54 Gdbu, since it prices the fixed cells
against the pin positions it misreads. ``checks/bist_compare.tcl``
gives each lane's state compare: the cells from the state_data
registers to the fail registers, their distance from the pin edge, and
how many stand on the far side of it.

===================================  ============  ============  ============  ============
Session                              ``keep``      ``R270``      ``fence_``    ``pin``
                                                                 ``nontd``
===================================  ============  ============  ============  ============
HPWL from the real pins              1,528,738 um  1,519,120 um  1,073,838 um  1,189,395 um
Nets over 300 um                     1,149         1,165         930           522
Lane 0 compare: farthest, far side   316.3 um, 34  313.0 um, 32  82.3 um, 0    35.9 um, 0
Lane 1 compare: farthest, far side   304.1 um, 13  308.2 um, 9   71.6 um, 0    49.2 um, 0
===================================  ============  ============  ============  ============

The compare figures of ``keep`` are those of ``rel8``'s placed
database, which ``checks/bist_compare.tcl`` fails (exit status 1, on
``rel8``'s final database too: 316.3 and 304.1 um). ``fence_nontd``'s
HPWL is lower, but its placement is not timing-driven and its read
registers stand up to 500 um from their pins' height.

4. Placement to global routing
------------------------------

Three trials ran ``make grt`` with the fix on ``rel8``'s floorplan (the
same netlist), each with the pin cells spread more widely: ``fence1``
on eight threads, ``fence2`` on twelve, ``fence3`` on eight. Density
and moves are ``flow/check_density.py``'s. Setup after the tree is the
last figure of the tree stage's repair, ahead of its fast-corner hold
session, and the global-routing figures are ``flow/grt_report.tcl``'s.
``fence3``'s global-route figures come from the stage's standard
output and its database, since a second ``make grt`` started in its
folder by mistake and stopped after five seconds removed the stage's
log; an earlier one, started in ``fence2``'s folder and stopped the same
way, wrote only the stages before global placement.

===============================  ============  ============  ============  ============
Figure                           ``rel8``      ``fence1``    ``fence2``    ``fence3``
===============================  ============  ============  ============  ============
Pin cells: band, fill            --            40 um, 70%    60 um, 40%    80 um, 25%
Setup after placement repair     +0.059 ns     +0.060 ns     +0.071 ns     +0.100 ns
Worst bin, move: placement       79.5%,        78.3%,        74.4%,        76.3%,
                                 15.9 um       24.7 um       16.3 um       15.2 um
Setup, end of tree stage         -0.031 ns     +0.056 ns     +0.051 ns     +0.099 ns
Hold buffers of the tree stage   205           534           658           658
Worst bin, move: tree            82.9%,        93.9%,        95.3%,        94.1%,
                                 26.6 um       43.0 um       58.4 um       44.5 um
Setup, hold at global routing    -0.290,       +0.041,       -0.094,       +0.074,
                                 +0.098 ns     +0.074 ns     +0.078 ns     +0.092 ns
Worst bin, move: global routing  84.4%,        91.7%,        95.5%,        92.2%,
                                 16.1 um       28.0 um       39.4 um       27.5 um
Global routing usage, overflow   12.21%, 0     11.16%, 0     11.25%, 0     11.24%, 0
===============================  ============  ============  ============  ============

``fence1`` packed each row's pin cells against the halo, to 70% of a
40 um band. ``fence2`` and ``fence3`` spread them over 60 and 80 um
with free sites between them, at most 40% and 25% of each row's band.
The placement bins stayed below ``rel8``'s, and setup is better than
``rel8``'s at every stage: the lanes' read and write paths no longer
cross the spine, and global routing uses 8% fewer tracks. But the tree
stage's hold repair inserted 534 to 658 buffers where ``rel8``'s
inserted 205, 177 to 190 of them on scan data inputs (13 in ``rel8``)
and about 30 a lane at the state macros' address pins. The bins over
85% lie beside the middle of each state macro's pin edge (x 840 and
1,200 um, y 1,000 to 1,040 um), where the address pins, the address
drivers, the west lane tap of the clock trunk and those hold buffers
meet; in ``fence2``'s worst bin after the tree (x 840, y 1,000 um),
hold buffers take about 245 um2 and clock buffers about 160 um2 of its
1,600 um2. Why the cells with the largest moves after the tree
(``_21675_``, ``load_slew15291`` and ``_31746_``, 43.0 to 58.4 um)
moved was not traced.

5. Room for the hold cells
--------------------------

The tree stage's extra hold cells serve the state macros' data and
address inputs, whose hold time at the fast corner is 0.35 ns in the
macro's Liberty (``B_DIN[15]`` of lane 1 in ``fence3``'s tree database
with its hold cells taken out: -0.37 ns, the macro's clock 0.33 ns after
the driving register's). With the drivers 300 um away, the wire covered
it; at the pins, ``sg13g2_dlygate4sd3_1`` cells must.
``flow/macro_fence.tcl`` now also blocks every third row of the band
beside each macro during global placement (124 rows) and
``flow/macro_fence_drop.tcl`` frees them after it, so that the tree
stage's hold cells find room beside the pins. ``fence4`` (``make grt
NUM_CORES=10`` on ``rel8``'s floorplan):

===============================  ===========================
Figure                           ``fence4``
===============================  ===========================
Setup after placement repair     +0.060 ns
Worst bin, move: placement       78.2%, 19.6 um
Setup, end of tree stage         +0.018 ns
Hold buffers of the tree stage   309, and 18 in its fast
                                 session
Worst bin, move: tree            86.4%, 21.6 um
Setup, hold at global routing    +0.033, +0.100 ns
Worst bin, move: global routing  84.9%, 16.7 um
Global routing usage, overflow   11.06%, 0
Lane 0, lane 1 compare           58.6 um, 47.4 um, none on
(placed)                         the far side
===============================  ===========================

The bin over 85% after the tree lies in lane 1's coder east of the
band (x 1,280, y 1,200 um), where the tree stage's repairs added about
76 um2 of resized logic and 82 um2 of hold cells. The tree stage now
moves its own hold cells out of bins over 84% by at most 28 um, as
global routing does (``flow/cts_repair.tcl``, with ``SPREAD_BINS=1``
and ``MACRO_PIN_CELLS=1``). That change was not tried on its own before
release run ``rel10``, which runs the whole flow with it.

6. Release run ``rel10``
------------------------

Release run ``rel10`` (``runs/release.rst``, section 11) took the fix
through the whole flow from a clean clone of ``e04549c``. Its placed
database equals ``fence4``'s byte for byte. The figures at each stage:

===============================  ===========================  ===========================
Figure                           ``rel8``                     ``rel10``
===============================  ===========================  ===========================
Worst bin, move: placement       79.5%, 15.9 um               78.2%, 19.6 um
Worst bin, move: tree            82.9%, 26.6 um               84.1%, 21.6 um
Worst bin, move: global routing  84.4%, 16.1 um               84.4%, 22.3 um
Hold cells: tree, its fast       205, 2, 262                  309, 18, 269
session, global routing
Setup, hold at global routing    -0.290, +0.098 ns            -0.002, +0.100 ns
Global routing usage             12.21%                       11.06%
Routed, before repair: setup,    +0.120, -0.017 ns            +0.198, +0.052 ns
hold, repair stage's extraction
Repair rounds                    2                            1 (setup +0.202, hold
                                                              +0.063 ns, nothing over)
BIST compare, lane 0 and lane 1  316.3 um, 34 on the far      58.6 um, none; 47.4 um, none
(final database)                 side; 304.1 um, 13
===============================  ===========================  ===========================

The tree stage's spreading of its hold cells moved 5 cells out of 2
bins over 84%. The first version of ``checks/bist_compare.tcl`` failed
on ``rel10``'s final database with lane 0 at 291.4 um: it counted an
antenna diode (``ANTENNA_74``) that the router put on lane 0's
``state_data[12]`` net beside its scan load across the spine, lane 1's
``state_data[12]`` register, 317 um away. The
check now leaves out cells that drive nothing; it still fails on
``rel8``'s final database (316.3 and 304.1 um) and passes on
``rel10``'s placed and final databases.

7. Not checked
--------------

Detailed routing, the repair stage, sign-off and the project's checks
after global routing were not run on ``fence1`` to ``fence4``. The global
placement sessions of sections 1 to 3 ran outside the flow, on four
threads, and their figures are placement estimates. The hold buffers'
causes are counted by their loads' pins in the tree databases; the clock
arrivals at the scan hops were not read.
