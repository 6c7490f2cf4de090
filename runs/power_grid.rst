Power grid at the pads and the state macros
===========================================

1. Ring sides at the pads
-------------------------

The core ring was first drawn on TopMetal1 (east and west sides) and
TopMetal2 (north and south sides), with ``-connect_to_pads``. The kit's
supply pads offer their core supply only as a rail across the pad, and
the grid generator joins a ring side to it only with straps in the
preferred direction of that side's layer. The north and south sides got
no straps at all, so the six core supply pads there fed the core only
through the pads' own rail, around the corner to the east and west
sides. The floorplan check reported it (run ``ring_top_metals``)::

    MISS supply_pads_joined     no strap near: u_pad_vdd_north0 u_pad_vdd_south0
         u_pad_vdd_south1 u_pad_vss_north0 u_pad_vss_south0 u_pad_vss_south1

The ring's north and south sides are now on Metal5, 20 um wide, and
its east and west sides on TopMetal1. With a horizontal ring layer
below the top metals, the grid generator joins the north and south
pads too. The core's TopMetal1 straps end on the Metal5 sides. The ring
was also moved out to 10 um from the pads, so that it runs past the
pads next to the corners.

======================================  =======================  ====================
Figure                                  TopMetal1 and TopMetal2  Metal5 and TopMetal1
======================================  =======================  ====================
Core supply pads, no strap in 200 um    6 of 12                  0 of 12
======================================  =======================  ====================

A strap is not always placed in front of the supply pad itself, because
the core straps block some positions. The check therefore allows the
rail to carry a pad's current over up to 200 um, two pad pitches. The
static drop has not been computed yet.

2. State macro stripes
----------------------

The two state macros are turned on their side, so their Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run east-west, parallel to the
Metal5 stripes. Each stripe therefore has to lie along one pin. With one
stripe pattern on the pins' 17.68 um pitch (run ``state_one_pitch``),
the stripes missed most pins of the upper part of each macro::

    MISS macro_supply_pins      120 of 672 pin shapes unreached,
         u_core.u_lane0.u_coder.u_state.u_macro/VSS! Metal4

The pin rows have one phase below the macro's decoder, another above
it, and 16 narrower pins in four groups inside it. ``flow/pdn.tcl`` now
draws six stripe sets with the offsets and pitches taken from the
macro's LEF, and lane 0's macro is placed in ``MXR90``, the mirror image
of lane 1's ``R90``, so that one set of offsets serves both.

================================  ===============  ===============
Figure                            One stripe set   Six stripe sets
================================  ===============  ===============
Macro supply pin shapes reached   552 of 672       672 of 672
================================  ===============  ===============

3. Not checked
--------------

The drop at the virus power, via current density and the grid's DRC
are not run at this stage.

4. Pad connections without a ring via
--------------------------------------

The grid generator joins the ring to the pad ring's supply rails with
TopMetal2 straps over the pads and fillers, one or two to each cell
(8.33 um wide over a 50 um filler). Each strap
needs a via stack from TopMetal2 to its ring side on Metal5. Where a
TopMetal1 core strap of the other net crosses the ring under the
strap's end, the stack cannot be placed, and the generator leaves some
straps, moved along the rail or not, with their via to the pad rail
alone. Such a strap carries no current.

The PDN stage removes every TopMetal2 pad connection that has no via to
a ring of its net, with its via, and then stops if any two TopMetal2
supply shapes are closer than the kit's recommended spacing beside a
wide line (TM2.bR: 5.0 um beside a line wider than 5.0 um over a
parallel run of more than 50.0 um), which the technology LEF does not
carry (``flow/pad_straps.tcl``, the flow's ``POST_PDN_TCL``). Its
report is ``pad_straps.txt`` in the flow's report folder. On release
2.2.1's floorplan (run ``rel21``):

======================================  =====  =====  =====  =====
Figure                                  North  South  East   West
======================================  =====  =====  =====  =====
Pad connections without a ring via      10     8      0      0
======================================  =====  =====  =====  =====

The 143 other TopMetal2 straps that reach out of the core are kept,
and no pair of the 149 TopMetal2 supply shapes is under the spacing. Two of the removed straps, over the south
fillers at x 991.665 and 1,041.665 um, stood 4.005 um from a VDD strap
8.33 um wide over 52.78 um. On the east and west sides the straps run
along TopMetal2's own direction and every one reaches its ring.

The floorplan check's ``supply_pads_joined`` item (a strap within
200 um of every core supply pad) passes without them on the placed
database of the CI rehearsal of ``38e581d``.
