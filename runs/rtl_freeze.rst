RTL freeze and outline
======================

1. Freeze
---------

The RTL is frozen at commit ``7e8c5f0``, the last commit that changed
``rtl/``. The first layout to GDS (``r8``) and its sign-off run called
for no change to the RTL: its misses lie in routing, repair and fill.
Later RTL changes need a reason from a report, a review finding or a
failing test.

2. Outline
----------

Run ``s2`` synthesized the frozen RTL again, and ``flow/size.tcl``
derived the outline from that netlist at 53% of the free core area
(core less the macros and their 10 um halos). The netlist and outline
equal those of ``r8``.

::

    cells               26500
    flip_flops           4509
    cell_area_um2        475126
    macro_halo_um2       480648
    core_um           1173.60 x 1175.58
    free_area_um2        899012
    utilization_pct      52.8
    pad_ring_um        1792.0
    die_um             2080.0

    export DIE_AREA  = 0 0 2080.00 2080.00
    export CORE_AREA = 453.12 453.60 1626.72 1629.18

The table below gives the frozen outline.

==============  ==================================  ================
Item            Outline (um)                        Area (um2)
==============  ==================================  ================
Die             0 0 2080.00 2080.00                 4,326,400
Core            453.12 453.60 1626.72 1629.18       1,379,660
Free core       core less macros and halos          899,012
==============  ==================================  ================

The locked limits carry no outline entry. The outline stands in the
specification's floorplan section and in ``flow/size.tcl``'s settings
(``CORE_CELL_UTILIZATION = 0.53``), from which ``make`` derives it.

3. Change after the freeze
--------------------------

The RTL changed once after the freeze, at commit ``d6efd34``, with a
failing test as its reason. With clock gates in the byte FIFOs and the
byte output, the gate-level bench failed every run, because the byte
FIFO's read side used the ``core_clk`` write pointer across the edge
that both clocks share (``gate_simulation.rst``). The read side now
registers the pointer on ``byte_clk``, and synthesis gates the byte
path again. The RTL is frozen at ``d6efd34`` from then on.

The netlist changed with it, and ``flow/size.tcl`` derived a slightly
smaller core at the same 53% of the free area (run ``r2``). The die is
unchanged.

::

    cells               24797
    flip_flops           4525
    cell_area_um2        465771
    core_um           1166.40 x 1168.02
    free_area_um2        881730
    utilization_pct      52.8

    export DIE_AREA  = 0 0 2080.00 2080.00
    export CORE_AREA = 456.96 457.38 1623.36 1625.40

==============  ==================================  ================
Item            Outline (um)                        Area (um2)
==============  ==================================  ================
Die             0 0 2080.00 2080.00                 4,326,400
Core            456.96 457.38 1623.36 1625.40       1,362,378
Free core       core less macros and halos          881,730
==============  ==================================  ================


4. Second change after the freeze
---------------------------------

At commit ``63355aa`` the two SRAM wrappers gate MEN and BIST_MEN with
``test_mode``, which reaches them through the lanes, as the plan's test
section requires (design review I14). The bench, the gate-level bench
and the equivalence checks of the release run pass on it. The outline
that ``flow/size.tcl`` derives is the same to the hundredth of a micron
(run ``rel5``):

::

    cells               24845
    flip_flops           4525
    cell_area_um2        466206
    core_um           1166.40 x 1168.02
    free_area_um2        881730
    utilization_pct      52.9
