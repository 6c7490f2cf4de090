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
