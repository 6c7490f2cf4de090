Timing closure after routing
============================

1. Runs
-------

``c3``, ``e1`` and ``e3`` start from the netlist of ``c3`` (RTL
frozen at 7e8c5f0, same synthesis), so their figures differ by the
layout flow alone. Setup and hold are the worst slack over every path group, as
the stage reports them after its last legalization (``grt final`` in
the global-route log, from ``flow/grt_report.tcl``). Bins and moves are
those of ``flow/check_density.py``: the worst 40 um bin of placed cells
over free row area, and the largest move of a cell between the stage's
input and output databases, clock gates, ties and cells that started on
a macro left out.

The table gives the state at global routing, on the database that
detailed routing reads.

========  ========  ===========  ==========  ==========  ===========  ===========  =============  ========  ==========
Run       Commit    Setup slow   Hold slow   Hold fast   Recovery     Worst bin    Largest move   Overflow  Core clock
                    (ns)         (ns)        (ns)        slow (ns)    (%)          (um)                     buffers
========  ========  ===========  ==========  ==========  ===========  ===========  =============  ========  ==========
``c3``    145d096   -4.45        --          --          --           100.0        329.6          0         1,213
``e1``    8e8e06f*  0.018        0.054       0.051       0.738        96.9         16.2           0         1,263
``e3``    c765f97   -0.045       0.067       0.050       1.396        97.4         15.1           0         1,347
``r4``    9c5906e   -0.129       0.201       0.084       1.799        98.3         25.6           0         2,579
``rel5``  c3e4d3e   -0.263       0.193       0.094       1.632        97.8         23.9           0         2,628
========  ========  ===========  ==========  ==========  ===========  ===========  =============  ========  ==========

``r4`` is the release run, on the netlist of the byte FIFO change
(``d6efd34``, byte path gated), so its clock tree has 265 gates; its
bin is by the half rule of section 2 and its clock buffer count is
that of the final database.

``e1`` (marked \*) ran from 8e8e06f without its change to the tie
cells of the SRAMs and before the corner capacitance of section 3, so
its slack is on nominal wires. ``e3`` repaired with the slow corner's wires 12% heavier
in capacitance.

2. Placement room
-----------------

In ``c3`` legalization moved cells by up to 446 um in the clock tree
stage and 330 um at global routing. The cause was in three parts.

* The partial blockage that ``flow/macros.tcl`` set at 50% over the
  channels above and below the spine kept both placers out of it
  altogether. The bins inside it held 0% of cells after placement, and
  the bins beside it 97 to 100%. Every third row there is now blocked
  outright instead, which holds the channel to two thirds.
* The tree builder took ``sg13g2_buf_16`` for every level of the leaf
  trees, 1,025 cells and 46,500 um2, 92 of them in the channel north
  of the spine. It now takes ``sg13g2_buf_4`` and ``sg13g2_buf_8``.
* The scan enable net (4,509 pins) was joined only when the chains
  were stitched, so the tree stage's repair buffered it in rows that
  placement had already filled. It is joined in the floorplan step now,
  and placement buffers it.

Placement repair also moves the SRAMs' tie cells, which tie repair
left in one heap of about 50 on the core edge (95% bin), to their own
pins.

==========================  ============  ============
Figure                      ``c3``        ``e3``
==========================  ============  ============
Worst bin, placement        99.8%         78.6%
Bins over 85%, placement    26            0
Largest move, placement     189.0 um      25.5 um
Worst bin, clock tree       100.0%        97.4%
Largest move, clock tree    446.1 um      32.6 um
Worst bin, global route     100.0%        97.4%
Largest move, global route  329.6 um      15.1 um
==========================  ============  ============

The moves of ``c3`` are measured by the same script on its databases.
These figures count a bin once a quarter of it is free row area. On
``r4``'s placement that rule gave 96.2% in three bins at x = 880 um,
where the rows end 10 um short of the lane 0 state macro's halo and the
cells beside the halo fill the strip. The check now counts a bin once
half of it is free: ``r4``'s placement then reads 75.7% and passes, and
``c3``'s still fails (99.8%, 21 bins over 85%, largest move 189 um),
which is the check's failing case. After the tree and at global routing
``r4`` fails the bin bound with either rule (98.3% at x 920, y 1400 um,
the mouth of the north spine channel, 9 and 12 bins over 85%), and its
largest move in the tree stage is 44.6 um. Both are listed as open.

3. Corner capacitance
---------------------

The flow's slack on the routed database and sign-off's disagreed by
more than a nanosecond. On ``c3e``'s final database, the flow's own
extraction timed at the slow corner in ``func`` gives -4.779 ns, and
sign-off -5.962 ns. The two SPEF files hold the same values, but
sign-off's header gives ``*C_UNIT 1.12 PF`` at the slow corner and
``0.88 PF`` at the fast one. Read with that unit, the flow's extraction
gives exactly -5.962 ns.

``flow/set_rc.tcl`` now gives the flow's estimates the same capacitance
per corner, taken from the platform's values where they lie, and the
repair stage and ``checks/routed_timing.tcl`` read the extraction with
the same units. ``make timing`` writes the flow's own slack per mode and
corner for each layout.

4. Routed runs and sign-off
---------------------------

``r2`` is the first full ``make signoff`` from a clean checkout after
these changes (commit ``d6efd34``, with the byte FIFO change of
``gate_simulation.rst`` and the byte path gated). Its whole
``signoff run`` ended ``SIGNOFF FAIL`` with 22 checks passed. DRC and
LVS were clean, antennas clean after three rounds, and the misses were
small:

::

    fail setup/func/slow_1p08V_125C: -0.59706 ns, u_core.u_lane0.u_bist.check_value_reg/Q
         to u_core.u_lane0.u_bist.fail_macro[0]_reg/D; 4 of 9959 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.024647 ns, u_core.u_lane1.u_row_store.write_word[8]_reg/Q
         to u_core.u_lane1.u_row_store.g_buffer[3].u_buffer.u_macro/A_DIN[8]; 6 of 9907 endpoints miss
    fail slew/func/slow_1p08V_125C: 9 pins over; worst _21550_/B 2.859 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_core.u_lane0.u_coder.u_state.u_macro/A_DOUT[8]
         83.36 fF (at most 64)
    fail port_skew/func/slow_1p08V_125C/pix_clk: 0.53911 ns (at most 0.5),
         u_core.u_pix_in.pix_ready_reg/CLK at 0.4195, mean 0.9586

Each has a cause in the flow, and each fix went into ``r4``:

* The setup miss runs through two gates that drive 0.15 pF at 2.27 ns
  slew at global routing, under Liberty's limit of 2.507 ns, so repair
  left them. Every repair now holds slew and capacitance 20% inside the
  limits (``SLEW_MARGIN``, ``CAP_MARGIN``).
* Global routing mended hold to 0.05 ns, which the routed wires took
  back at the SRAM data inputs. It now keeps 0.1 ns.
* The pixel port registers other than ``pix_ready`` sat behind the
  leaf tree. All eight now take the first ``pix_clk`` buffer at the pad.

``r3`` (the first fix alone) was stopped in detailed routing to give
``r4`` the cores.

5. Repair on the routed database
--------------------------------

``flow/eco_local.tcl`` repairs on the extracted wires, legalizes only
the cells that it adds or resizes and routes only their nets again. On
``r2``'s routed database its extraction gave the sign-off figures
exactly (setup -0.597 ns, hold -0.025 ns), and repair took setup to
-0.012 ns with 23 buffers, 7 pin swaps and 72 hold buffers, before
routing. The router then stopped on the wires of SRAM and pad nets that
it reads back at an angle, as in ``post_route_repair.rst``:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(319.68, 1524.6)
        end=(320.64, 1480.08), layer Metal3 on net net17439

With every net on an SRAM or pad pin routed again too (1,509 nets), its
first pass stood at 157,713 conflicts at 60%, and the run was stopped.
The stage stays off (``ECO_MODE=local``), and the full reroute of
``flow/eco.tcl`` is the only working repair after routing.

6. Release candidate and the repair stage
-----------------------------------------

``r4`` is ``make signoff NUM_CORES=8`` from a clean checkout of
``9c5906e`` with an empty build folder, started at 19:11 and through
its own checks about two hours later. ``r4e`` takes ``r4``'s routed
database through the repair stage (``make eco ECO_ROUNDS=1``,
``flow/eco.tcl`` at ``80c626d``), then the final report, the GDS and
the whole ``signoff run``. The repair stage took 40 minutes on eight
threads: 4 buffers and 90 hold buffers on placement estimates, the
largest move 14.3 um, a full reroute with no router violation, and
three antenna rounds from 39 nets to none.

The repair stage's own extraction, read with each corner's
capacitance, gave the sign-off command's figures on ``r4`` exactly
(setup +0.086 ns slow, hold -0.010 ns fast), and ``make timing`` did
the same in every mode and corner:

::

    routed timing: mode func  corner slow setup    0.086 ns  hold    0.057 ns
    routed timing: mode func  corner fast setup    2.271 ns  hold   -0.010 ns
    routed timing: mode shift corner slow setup    0.565 ns  hold    0.057 ns
    routed timing: mode bist  corner fast setup    2.271 ns  hold   -0.010 ns

The table compares the two runs with ``c3f`` and ``r2``, all from the
sign-off command.

==============================  ============  ============  ============  ============
Figure (sign-off)               ``c3f``       ``r2``        ``r4``        ``r4e``
==============================  ============  ============  ============  ============
Setup, func, slow (ns)          -14.703       -0.597        +0.086        +0.084
Setup, shift, slow (ns)         --            +0.567        +0.565        +0.531
Hold, worst corner (ns)         -0.135        -0.025        -0.0099       +0.019
Slew pins, slow                 79            9             4             4
Capacitance pins, slow          34            6             2             1
Pixel port skew (ns)            passed        0.539         0.5015        0.5041
Antenna nets                    15            0             0             0
DRC markers of the GDS          0             0             0             0
LVS                             26 of 26      26 of 26      26 of 26      26 of 26
Power at the virus (mW)         74.40         59.83         59.95         60.00
Verdict                         FAIL          FAIL          FAIL          OPEN
==============================  ============  ============  ============  ============

The verdicts of ``r2`` and ``r4`` also carry a stale antenna row in
``signoff/pending`` (no antenna net was left, so the row alone failed
the item) and a record item against the old figures. ``r4e`` ran with
``--record``, and its figures are in ``signoff.csv``. The shift setup
of ``c3f`` is not in its record.

The clock tree of ``r4`` has 2,579 ``core_clk`` buffers (44,284 um2).
With the byte path gated there are 265 clock gates, and the balance put
1,118 delay buffers in front of 259 of them, because each gate's own
subtree is shallower than a lane tap's. That padding is the open part
of finding I1: the gated branches need to be balanced by the tree
builder itself or hung at the tree level that matches their depth.

7. Release run
--------------

``rel5`` is ``make signoff NUM_CORES=8`` from a clean checkout of
``c3e4d3e`` with an empty build folder, started at 22:31 and through
the repair stage, GDS and SDF files 1 hour 52 minutes later (detailed
routing 40 minutes, repair stage 42 minutes). It carried four changes
over ``r4``:

* the SRAM enables gated with ``test_mode`` (RTL, design review I14);
* the scan enable tree of ``flow/place_repair.tcl`` (I15);
* the repair stage's ``repair_design`` on the extracted wires, then
  slew and capacitance 35% inside the limits on placement estimates.
  On ``r4``'s routed database the first resized 3 drivers and
  buffered 3 pins, which cleared the four core slew pins, and the
  second added 35 buffers in 37 nets;
* the pixel port registers listed under ``[[timing.offset]]`` in the
  sign-off configuration (I18).

The repair stage's own extraction gave:

::

    eco routed       setup    0.004 ns  hold   -0.052 ns  slew    15  cap    15  fanout     0
    eco round 1      setup    0.005 ns  hold    0.009 ns  slew    15  cap    15  fanout     0

The 15 slew and capacitance pins are the output pads' board pins,
which sign-off holds to their delay tables. No core pin was over.

The whole ``signoff run`` of ``rel5`` was stopped in DRC and wrote no
report. Every other check had ended: all passed except the pending
rows that no longer failed (electrical, mutants) and the top-layer
item. ``rel5p`` takes ``rel5``'s repair database through the final
report, the GDS and the SDF files again at ``fca2f1d``, where the
signal ports are drawn on the pad cells' Metal5 pad pin
(``flow/port_pins.tcl``, I17) and no row stands in ``signoff/pending``.
The netlist and the routing are those of ``rel5``. Its
``signoff run --record`` ended ``SIGNOFF PASS`` with 28 checks passed
(``signoff.csv``). The table compares it with ``r4e``.

==============================  ============  ============
Figure (sign-off)               ``r4e``       ``rel5p``
==============================  ============  ============
Setup, func and bist (ns)       +0.084        +0.005
Setup, shift, slow (ns)         +0.531        +0.583
Hold, worst corner (ns)         +0.019        +0.009
Slew pins, slow                 4             0
Capacitance pins, slow          1             0
Port skew, worst clock (ns)     0.5041        0.294
Top-layer item                  tool: row     passed
Mutants, all and control        25, 18        26, 18
Antenna nets                    0             0
DRC markers of the GDS          0             0
LVS                             26 of 26      26 of 26
Power at the virus (mW)         60.00         60.13
Cell area (um2)                 575,468       582,056
Verdict                         OPEN          PASS
==============================  ============  ============

The worst port skew of ``rel5p`` is ``byte_clk``'s (``bo_valid``
against the byte registers' mean). For ``pix_clk`` the command now
measures the two port registers that are not listed (0.040 ns), and
times the nine listed ones at the pins. Setup
closes with 5 ps to spare at the slow corner on ``pix_ready``'s output
path, where the output pad into the 5 pF board load takes 3.67 ns of the
4.78 ns that the output delay leaves, and hold with 9 ps at the fast
corner at a state macro's write data (``worst_paths_rel6.rst``). Both
margins are small.

The clock balance of ``rel5`` put 1,181 delay buffers in front of the
gates, as in ``r4``. Four trials at the tree stage on ``rel5``'s
placed database looked for fewer:

========  ==========================================  ==============  ==============  ===========
Trial     Change                                      Target (ns)     Gate padding    Setup after
                                                                      (cells)         tree (ns)
========  ==========================================  ==============  ==============  ===========
``rel5``  gate taps one trunk buffer before centre    3.133           1,181           -0.314
``k1``    gate taps from the lane buffers             3.446           1,108           --
``k2``    gate taps from the centre net               3.322           1,164           --
``k3``    ``sg13g2_dlygate4sd3_1`` at taps and gates  3.311           18 + 471        -0.318
``k4``    delay cells ``sg13g2_dlygate4sd1..3_1``     3.133           698             -0.309
========  ==========================================  ==============  ==============  ===========

In ``k3`` the delay cells at the taps overshot by 0.25 ns and raised
the target for every gate, so ``k4`` keeps buffers at the taps and
mixes three delay cells at the gates. Hanging the gates later moved the target with them, since the latest
registers are gated, so the spread among the gates' own subtrees is
the cause. Delay cells take 698 cells where buffers took 1,181 (core
clock tree 2,145 cells and 41,579 um2 against 2,628 and 44,583), with
hold after the tree the same (+0.050 ns). The worst bin after the tree
fell from 97.2% to 95.5% and the largest move from 37.3 to 27.2 um.
``k4`` was not taken through routing, so the delay cells stay an option
of the flow (``BALANCE_DELAY_CELLS``), off by default.

The project's clock check on ``rel5p`` reads 0.674 ns of skew on
``byte_clk`` (bound 0.6 ns): the ungated byte registers hang on the
leaves of the byte taps and arrive at 2.57 ns, and those behind the byte
path's clock gates at 3.24 ns. The balance pads only towards
``core_clk``'s latest register, and the byte taps are left to the
divider's tap. Trial ``k5`` pads the byte taps' leaf buffers that drive
registers up to the latest byte register (``BALANCE_BYTE_LEAVES=1``).
On ``rel5``'s placement, timed at the tree stage on placement
estimates by ``checks/clock_skew.tcl``:

==================  ==============  ==============  ==============  ===========
Run                 Byte earliest   Byte latest     Byte skew       Added cells
==================  ==============  ==============  ==============  ===========
``rel5`` (default)  2.955 ns        3.500 ns        0.546 ns        --
``k5``              3.375 ns        3.508 ns        0.133 ns        18
==================  ==============  ==============  ==============  ===========

Setup and hold after the tree were unchanged (-0.314 and +0.050 ns).
With the option off the tree stage wrote a database equal byte for
byte to ``rel5``'s. ``k5`` was not taken through routing, so the option
stays off by default.

8. Release run ``rel6`` and trial ``r6b``
-----------------------------------------

``rel6`` is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a
clean clone of commit ``36c19a4`` with an empty build folder: one
command from the checkout to the sign-off verdict (``release.rst``).
Its placed and tree databases, its repair database, its final database
and its final netlist are equal byte for byte to ``rel5``'s and
``rel5p``'s, and its global-route log equals ``rel5``'s line for line
apart from paths and times. The flow at eight threads repeats exactly;
the GDS files differ only in their header.

``r6b`` ran beside it as a trial of the byte leaves padding through
routing: ``make signoff NUM_CORES=6`` in a clean clone of a commit that
turned ``BALANCE_BYTE_LEAVES`` on by default, on six threads. Its
placed database is equal byte for byte to ``rel6``'s (compared after
both runs), so the two layouts part at the tree stage, where the
setting acts. Its stages gave:

===========================  ==================  ==================
Figure                       ``rel6``            ``r6b``
===========================  ==================  ==================
Gate padding (cells)         1,181               1,199
Setup at global route (ns)   -0.263              -0.342
Routed setup, hold (ns)      +0.004, -0.052      +0.001, -0.009
Repair round 1 setup (ns)    +0.005              -0.290
Repair round 1 hold (ns)     +0.009              +0.003
Core pins over slew limit    0                   3 (one net)
Byte clock skew, routed      0.674 ns            0.232 ns
===========================  ==================  ==================

The figures of the repair stage are its own, on its extraction with
both corners loaded; the byte skew is ``checks/clock_skew.tcl`` on the
final database. The padding did what it was meant to: the byte skew
after routing is 0.232 ns. The repair stage then failed the run
elsewhere. Its full reroute gave one net of lane 0's BIST compare,
``_21599_`` (an ``sg13g2_nor4_2`` that also drives an antenna diode,
``ANTENNA_122``), 0.221 pF at the slow corner: 2.87 ns of slew against
the 2.51 ns limit and -0.290 ns of setup from
``u_core.u_lane0.u_bist.check_value_reg`` to
``u_core.u_lane0.u_bist.fail_macro[1]_reg``. The net had two pins
395 um apart in one row from placement on (driver at x 1,199.5 um, its
one load at x 804.5 um, the same in the placed, tree, global-route and
routed databases). In the routed database it was within the limits
(the repair stage's first count found only the 15 output pad pins over
slew); its reroute, with the diode added beside the load, took it
over. No stage buffered the long net: the estimate priced it at its
Steiner length, well inside the limits, and no stage bounds wire
length, while the reroute went round the macros (traced in
``placement_repair.rst``, section 5). The stage ran one round
(``ECO_ROUNDS``) and passed the database on with the miss. ``r6b``'s
sign-off run was stopped in its first checks, so that ``rel6``'s could
have the cores; it wrote no verdict. ``BALANCE_BYTE_LEAVES`` stays off
by default. Two findings follow: the byte skew has a fix that works
after routing, and the repair stage can end on a reroute that it does
not repair (open items in the README).

9. Release 1.1
--------------

The clock tree built through the gates, the holds that the flow cut,
the repair stage in rounds and the bin spreading trials are recorded
in ``clock_rework.rst``. Its release run ``rel7`` ended ``SIGNOFF PASS``
with setup +0.004 ns and hold +0.006 ns, the byte clock's skew at
0.220 ns and 55 padding cells.
