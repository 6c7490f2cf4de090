Runs of the jbe_chip flow
=========================

1. Runs
-------

The chip is built by ``make place`` from the RTL in ``rtl/``: Yosys
synthesis (``flow/synth.tcl``), the outline from the netlist
(``flow/size.tcl``), then the OpenROAD flow with the project's pad ring,
macro placement, power grid, scan and repair scripts. Timing is taken by
``make report`` at the slow corner in functional mode, with 5% OCV, the
specification's clock uncertainty and ideal clocks, on placement
parasitics. Congestion is the global router's on the placed database.

The table below lists each run that decided something. Hold is the
worst hold slack at the fast corner with ideal clocks, which the flow
does not repair before the clock tree. Cell area is the standard cell
area of the placed design, macros and pads left out. The RTL changed
between runs, so each figure belongs to its own netlist.

==========================  ======================  ========  ========  =========  ========  =======  ===============
Run                         Stage reached           WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Cell area (um2)
==========================  ======================  ========  ========  =========  ========  =======  ===============
``trial_synthesis``         synthesis, outline      --        --        --         --        not run  372,556 (est.)
``place_1``                 placement, no repair    -0.237    -4.405    -0.150     0         not run  403,855
``ring_top_metals``         power grid              --        --        --         --        not run  --
``state_one_pitch``         power grid              --        --        --         --        not run  --
``detailed_placement_dpo``  failed in placement     --        --        --         --        not run  --
``place_4``                 placement with repair   0.000     0.000     -0.065     0         not run  405,787
``place_6``                 placement with repair   0.000     0.000     -0.208     0         not run  502,955
``cts_odb0370``             failed in clock tree    --        --        --         --        not run  --
``cts_1``                   clock tree with repair  -3.470    -28.124   -3.450     --        not run  592,911
``cts_2``                   clock tree with repair  -0.257    -2.769    -3.426     --        not run  597,444
``route_1``                 global route, stopped   --        --        --         0         not run  --
``route_2``                 global route, stopped   --        --        --         282       not run  --
``route_3``                 detail route, stopped   --        --        --         0         --       --
``r4``                      clock tree, global rte  -2.141    -45.2     -3.534     stopped   not run  --
``r5``                      clock tree with repair  -4.216    -73.5     0.033      --        not run  --
``r6``                      clock tree with repair  -6.702    -126.5    0.010      --        not run  --
``r7``                      clock tree, global rte  -1.192    -33.3     0.016      16,403    not run  --
``r8``                      GDS                     0.057     0.000     0.051      0         0        --
``s2``                      detail route            -7.437    -280.2    -0.018     0         0        579,726
``c3``                      detail route            -12.776   --        -0.150     0         0        580,387
``c3f``                     GDS, sign-off           -14.703   -426.4    -0.135     0         0        580,387
``c3e``                     GDS, sign-off           -5.962    -313.2    -0.169     0         9,726    --
``d4``                      global route            0.034     0.000     --         0         not run  --
``d5``                      global route, stopped   -1.489    -31.9     --         --        not run  --
``e1``                      global route            0.018     0.000     0.051      0         not run  --
``e3``                      global route            -0.045    -0.161    0.050      0         not run  --
``r2``                      GDS, sign-off           -0.597    --        -0.025     0         0        569,435
``r4``                      GDS, sign-off           0.086     --        -0.010     0         0        573,648
``r4e``                     GDS, sign-off           0.084     --        0.019      0         0        575,468
``k1`` to ``k5``            clock tree              --        --        --         --        not run  --
``rel5``                    GDS, sign-off stopped   0.005     --        0.009      0         --       --
``rel5p``                   GDS, sign-off           0.005     --        0.009      0         0        582,056
``r6b``                     GDS, sign-off stopped   -0.290    -0.701    0.003      0         --       --
``rel6``                    GDS, sign-off           0.005     --        0.009      0         0        582,056
``t1``                      global route            -0.410    -7.391    0.093      0         not run  --
``dens1`` to ``dens3``      global route            -0.290    --        0.098      0         not run  --
``sp1``                     detail route            -0.290    -2.719    0.098      0         0        --
``ecotest``                 repair stage, failed    -0.680    --        -0.002     --        0        --
``ecotest2``                repair stage, override  -0.680    --        -0.002     --        0        --
``rel7``                    GDS, sign-off           0.004     --        0.006      0         0        571,465
``rel8``                    GDS, sign-off           0.124     --        0.010      0         0        571,180
``hx1``                     repair stage            0.007     --        0.072      --        0        --
``hx2``                     repair stage, final     0.125     --        0.056      --        0        --
``rel9``                    GDS, sign-off           0.125     --        0.056      0         0        572,817
``probe``, ``pin``          global placement        --        --        --         --        not run  --
``fence1`` to ``fence4``    global route            0.033     --        0.100      0         not run  --
``rel10``                   GDS, sign-off           0.202     --        0.063      0         0        567,570
==========================  ======================  ========  ========  =========  ========  =======  ===============

2. Records
----------

The records below give cause, fix and figures of these runs.

* ``trial_synthesis.rst``: cell count, byte FIFO depth and the outline.
* ``power_grid.rst``: ring layers at the pads and the state macros'
  Metal5 stripes (``ring_top_metals``, ``state_one_pitch``).
* ``detailed_placement.rst``: the placement optimizer's failure
  (``detailed_placement_dpo``).
* ``placement_repair.rst``: setup repair after placement (``place_1``,
  ``place_4``, ``place_6``).

* ``clock_tree.rst``: scan stitching and the designed core clock tree
  (``cts_odb0370``, ``cts_1``, ``cts_2``).
* ``routing.rst``: antenna repair, overflow and the first routed
  database (``route_1``, ``route_2``, ``route_3``).
* ``repair_after_tree.rst``: scan enable buffering, rebuffer chains,
  divided-clock hold in the flow and overflow (``r4`` to ``r8``).
* ``signoff_r8.rst``: the first whole sign-off run, its figures and
  misses, with the static drop maps ``ir_vdd_r8.png`` and
  ``ir_vss_r8.png`` at 1.25 times the virus power.
* ``rtl_freeze.rst``: the RTL freeze and the outline recorded with it
  (``s2``).
* ``post_route_repair.rst``: the setup miss after routing, its cause,
  the repair stage on the routed database and two placement experiments
  (``s2``, ``c3``, ``d4``, ``d5``).
* ``signoff_c3f.rst``: the whole sign-off run and the project's own
  checks on ``c3f``, with the clock tree changes of ``c3``.
* ``gate_simulation.rst``: the gate-level bench failure and the clock
  gates of the byte path (``gate1``, ``gate_nocg``, ``gate_inlanes``,
  ``gate_nobyte``, ``gate_onlybyte``), the cause of the failure and the
  fix in the byte FIFO (``gate2``, ``gate2_bytegated``, ``gate3``,
  ``gate3_nobyte``).
* ``closure.rst``: placement room, the clock tree's buffers and
  padding, the corner capacitance and the runs of the closure work
  (``e1``, ``e3``, ``r2``, ``r3``, ``r4``, ``r4e``, ``rel5``, ``rel5p``,
  ``r6b``, ``rel6``),
  with their figures at global routing and after routing.
* ``clock_skew.rst``: what the command's clock skew and the project's
  own figure measure.
* ``bist_faults.rst``: memory BIST with faults forced into the bench's
  SRAM models.
* ``ir_drop.rst``: static drop at 1.25 times the virus power, fed from
  the core supply pads, with the maps ``ir_vdd_c3f.png`` and
  ``ir_vss_c3f.png``, and the grid faults found.
* ``top_layer_shapes.rst``: every shape above Metal5, per net.
* ``scan_test.rst``: shift and capture through the eight chains of the
  final netlist with routed delays at the slow and fast corners, and
  the scan enable tree (``r4e``, ``rel5``).
* ``mutants.rst``: the mutation check's figures and its survivors.
* ``release.rst``: the release runs and their verdicts.
* ``worst_paths_rel6.rst``: worst paths of each mode and corner and the
  congestion report of the release run.
* ``clock_rework.rst``: the clock tree built through the gates, the
  holds that the flow cuts, the repair stage in rounds and the room
  after the tree (``t1``, ``dens1`` to ``dens3``, ``sp1``, ``ecotest``,
  ``ecotest2``, ``rel7``, ``rel8``).
* ``clock_power.rst``: the clock network of ``rel6``, ``rel7`` and ``rel8`` by
  cell, level and arrival, and its power at the virus workload.
* ``margins.rst``: setup and hold margins by class, mode and corner,
  the 30 mA pad for ``pix_ready``, and hold on placement estimates
  against extraction (``hx1``, ``hx2``).
* ``macro_fence.rst``: the global placer's misreading of the turned
  state macros' pins, the cells on their pins placed beside them, and
  the room that the tree stage's hold buffers then take (``keep``,
  ``probe``, ``R270``, ``fence``, ``pin``, ``fence1`` to ``fence4``,
  ``rel10``).

``place_6`` is the first run with 96 byte FIFO entries per lane. Its
layout is shown in ``jbe_chip_placed.png``.

From ``cts_1`` on, WNS, TNS and hold are the flow's own figures at the
end of the clock tree step, on placement parasitics with propagated
clocks and both corners loaded in one session. ``route_3`` routes the
``cts_1`` tree without repair at global routing. For ``r8`` the slack is
the flow's figure after its repair at global routing, and DRC is the
detailed router's count.

``s2`` rebuilt ``r8``'s RTL and flow in a clean build folder, and ``c3``
took ``s2``'s placement through the changed clock tree and routing.
Their slack is the OpenRCX extraction at the slow corner by the repair
stage, before it repairs; ``s2``'s TNS comes from the resizer's first
report on that extraction. ``c3f`` is ``c3``'s routed database taken to
GDS without the repair stage, and its figures are the sign-off
command's (setup at the slow corner, hold at any corner, DRC of the
GDS). ``c3e`` is
``c3``'s routed database through the repair stage to GDS, with the
sign-off command's figures; its DRC column counts the command's routing
rule markers. For ``d4`` and
``d5`` the slack is the flow's figure at global routing before the
stage legalizes its repair. For ``e1`` and ``e3`` it is the flow's
figure after that legalization (``closure.rst``), and for ``r2``,
``r4``, ``r4e`` and ``rel5p`` the sign-off command's, with ``rel5p``'s
written to ``signoff.csv``. ``rel5``'s are the repair stage's own, from
its extraction; its sign-off run was stopped in DRC. ``rel5p`` is
``rel5``'s repair database taken to GDS again with the ports drawn on
Metal5. ``rel6`` is the release run, ``make signoff`` from a clean
checkout of ``36c19a4``, whose final database equals ``rel5p``'s byte
for byte; its figures are the sign-off command's, then written to
``signoff.csv``.
``r6b`` is the trial of the byte leaves padding through routing
(``closure.rst``, section 8); its figures are the repair stage's own,
and its sign-off run was stopped. ``k1``,
``k2``, ``k4`` and ``k5`` are clock balance trials on ``rel5``'s placement
(``closure.rst``, section 7). ``t1``, ``dens1`` to ``dens3`` and ``sp1``
give the flow's figures after global routing's legalization, with
hold at both corners, on ``t1``'s placement (``clock_rework.rst``).
``sp1`` is the committed bin spreading of ``5dbb940``, four threads to
global routing and eight in detailed routing, whose router ended with
no violation.
``ecotest``'s are the repair stage's own on its failing input, and
``ecotest2``'s the same with the override ``ECO_ACCEPT``.
``rel7`` is the first release run of release 1.1, and ``rel8`` the
release run of release 1.1 landed first, with the sign-off command's
figures then written to ``signoff.csv``. Cell area is the standard cell
area of the routed design, macros and pads left out. ``hx1`` and
``hx2`` ran the repair stage with ``HOLD_EXTRACTED=1`` on the routed
databases of ``rel7`` and ``rel8``; their figures are the repair
stage's own, and ``hx2``'s slack is ``make timing``'s on its final
database (``margins.rst``, section 5). ``rel9`` is ``make signoff`` from a clean clone of
``cce8a75``, where ``HOLD_EXTRACTED=1`` was the default, on fourteen
threads; its figures are the sign-off command's
(``release.rst``, section 10).
``probe`` and ``pin`` are global placement sessions on ``rel8``'s
placement input, outside the flow (``macro_fence.rst``, sections 1 to
3). ``fence1`` to ``fence4`` ran the flow with ``MACRO_PIN_CELLS=1`` to
global routing on ``rel8``'s floorplan; the row gives ``fence4``'s
figures after global routing's legalization, and all four failed the
density bound after the tree (``fence4`` by 1.4 points). ``rel10`` is
the release run of release 1.1 as signed off, ``make signoff`` from a
clean clone of ``e04549c`` with both options on by default; its figures
are the sign-off command's, written to ``signoff.csv``, and its layout
is shown in ``jbe_chip_routed.png`` (``release.rst``, section 11).
