Trial synthesis and outline
===========================

1. Result
---------

The first synthesis of the complete RTL, at the planned byte FIFO depth
of 48 entries per lane, gives about 20,000 standard cells, well under
the planned 31,000. A second synthesis at the largest accepted depth of
96 entries gives about 24,400. The planned size cannot be reached by
the depth alone. The flow synthesizes the depth that the parameter's
default in the RTL gives, 96 from run ``place_6`` on.

The counts below leave out the 51 pads, the ten SRAM macros and the
buffers that ABC inserts, which the floorplan step removes. Area counts
every flip-flop as its scan twin (``sg13g2_sdfrbpq_1``), as placed.

=====================  ============  ============
Figure                 Depth 48      Depth 96
=====================  ============  ============
Cells with buffers     21,250        26,322
ABC buffers            1,270         1,891
Cells                  19,980        24,431
Flip-flops             3,636         4,504
Clock gates            167           265
Cell area (um2)        372,556       460,310
Core (um)              1088 x 1104   1162 x 1164
=====================  ============  ============

Each entry of the two byte FIFOs costs about 46 cells and 914 um2.

2. Outline
----------

``flow/size.tcl`` derives the outline from the netlist. The core is
square and holds the cells at 53% of the area left free by the macros
and their 10 um halos. The free area is the core less the row buffers
with their halo on three sides (they stand on the core edge) and less
the spine of the two state macros with its halo all round, 480,648 um2
in all.

At depth 48 the cells alone would ask for a core of 1,087 um, and the
macro plan sets the floor: four row buffers and their halos side by side
on each edge with a 60 um channel at the centre need 1,088 um of width,
and the 703 um spine between two rows of buffers, with 60 um channels
above and below, needs 1,104 um of height. The floorplan then measures
53.3% over the rows cut around the halos.

The die follows from the pad plan. The east side holds 17 pads of 80 um
with an I/O filler of at least 4 um beside each, between two 180 um
corner cells, which is a ring of 1,792 um. The 70 um bond pads and a
70 um seal ring allowance lie outside, so the die is 2,080 um square.
That leaves 168 um between the depth-48 core and the pads on the north
and south sides. The core ring, 43 um wide, stands 10 um inside the
pads.

3. Tool lines
-------------

::

    cells               19980
    flip_flops           3636
    cell_area_um2        372556
    macro_halo_um2       480648
    core_um           1088.16 x 1103.76
    utilization_pct      51.7
    die_um             2080.0

The depth-96 figures come from a scratch copy of the RTL with the
parameter's default changed. That netlist was not placed.
