Repair after the clock tree and global-route overflow
=====================================================

1. Runs
-------

The runs below start from the netlist without clock gates in the byte
path (``gate_simulation.rst``) and the designed core clock tree. Slack
is the flow's own figure at the end of the tree step, with placement
parasitics and both corners loaded. The slow-corner figures were taken
again in a session of their own on the tree database.

======  ================================================  ========  ========  =========  ======================
Run     Change                                            WNS (ns)  TNS (ns)  Hold (ns)  Global route
======  ================================================  ========  ========  =========  ======================
``r4``  flow SDC holds scan_en at 0                       -2.141    -45.2     -3.534     overflow, stopped
``r5``  rebuffer chains removed, sizing-only repair       -4.216    -73.5     +0.033     not run
``r6``  byte-clock holds left to sign-off, strips         -6.702    -126.5    +0.010     not run
``r7``  setup then hold repair, no chain removal          -1.192    -33.3     +0.016     16,403 at iteration 5
``r8``  edge-channel blockages and strips taken out       -2.938    -19.9     +0.041     0 after extra iterations
======  ================================================  ========  ========  =========  ======================

2. Causes and fixes
-------------------

**Unbuffered scan enable.** With ``scan_en`` held at 0 by case
analysis, repair left the stitched enable (4,580 pins) on one net:

::

    [WARNING GRT-0281] Net scan_en_core has a large fanout of 4580 terminals.

The flow now reads ``constraints/jbe_chip.flow.sdc``, the functional
constraints with ``scan_en`` free, so the enable is buffered and the
shift paths get hold repair.

**Rebuffer chains.** In ``r4`` setup repair strung 55 ``rebuffer``
cells in series on lane 0's interval loop:

::

    u_core.u_lane0.u_coder.u_interval.qe[0]_reg/Q   3.522
    rebuffer14235/X ... rebuffer14185/X            11.039
    u_core.u_lane0.u_coder.u_interval.interval[7]_reg/D   11.781   -2.141 (VIOLATED)

Removing every rebuffer cell and repairing by sizing alone (``r5``,
``r6``) left high-fanout nets unbuffered and made setup worse, so the
removal was dropped again (``r7``).

**Hold of the divided clock.** With both corners in one session the
fast corner takes the slow latency up to the divider, and hold at the
byte outputs reads -3.5 ns against +0.66 ns with one corner loaded.
Padding those paths moved 4 ns of setup elsewhere (``r5``). The flow SDC
leaves hold between ``core_clk`` and ``byte_clk`` and at ``bo_data`` to
sign-off, which times one corner at a time.

**PERF counter.** In ``r7`` the worst path was the 32-bit PERF
counter, from the armed select through the whole carry chain:

::

    u_core.u_regs.perf_armed_reg/Q ... perf_elapsed[31]_reg/D   -1.192

The RTL now increments the counter alone and selects after the adder.

**Overflow.** Global routing of ``r4`` overflowed beside lane 1's state
macro pins, and ``r7``, with 40% strips along every macro pin edge and
the half-density channels between the row buffer pairs, overflowed
most above the spine (x 900 to 1,100 um, y 1,200 to 1,400 um). The
design of ``cts_1``, without those blockages, had routed globally with
no overflow (``routing.rst``). ``r8`` takes the edge-channel
blockages and the strips out again.

3. The first routed run
-----------------------

``r8`` routed globally without overflow after its extra iterations:

::

    Total          2052949        332514           16.20%             0 /  0 /  0

The repair at global routing then took setup from -4.824 ns to
+0.057 ns and hold to +0.051 ns, with both corners loaded:

::

    final |       0 |     145 |       83 |      0 |    46 |    +0.1% |    0.057 |        0.0 |        0.0 |      0 |
    [INFO RSZ-0032] Inserted 55 hold buffers.

Detailed routing ended with no violation. One round of antenna repair
left 11 nets:

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 11 net violations.

On the global-route database the project's checks gave: clock
insertion 3.056 ns and skew 0.324 ns (``checks/clock_skew.tcl``), scan
shift 8 of 8 chains, BIST passing and no unknown control output after
reset on its netlist, and the sign-off gate simulation 20 of 20.

4. Not checked
--------------

The congestion maps were read from the router's reports and the
routed picture. Timing of ``r8`` with extracted parasitics, one corner
at a time, comes from the sign-off run.
