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
