Shapes above Metal5 in run c3f
==============================

1. Result
---------

The sign-off item ``routing:top_layer`` reports 31 nets above Metal5 on the final database of run
``c3f``. ``checks/top_layer_shapes.py`` lists every shape of every net above Metal5 in the same
database, sorted into routed wires and pins::

    openroad -python -no_splash -exit checks/top_layer_shapes.py build/c3f/final.odb --listing FILE

It passed in 26 s. The listing file held 11,143 shapes. The 31 nets are exactly the 31 signal pads' nets, and each has five shapes above Metal5:
the pad cell's ``pad`` pin on TopMetal1 and TopMetal2, the bond pad's ``pad`` pin on the same two
layers, and the port pin on TopMetal2 over the bond pad. None of them has a routed wire, a via or a
special wire above Metal5. The lines of two pads, on the east and the west side, were::

    net                kind          layer        box (um)                                 instance                     pin
    bo_clk             instance pin  TopMetal1    1937.000 1085.000 1940.000 1155.000      u_pad_bo_clk                 pad
    bo_clk             instance pin  TopMetal2    1937.000 1085.000 1940.000 1155.000      u_pad_bo_clk                 pad
    bo_clk             instance pin  TopMetal1    1940.000 1085.000 2010.000 1155.000      IO_BOND_u_pad_bo_clk         pad
    bo_clk             instance pin  TopMetal2    1940.000 1085.000 2010.000 1155.000      IO_BOND_u_pad_bo_clk         pad
    bo_clk             port pin      TopMetal2    1940.000 1085.000 2010.000 1155.000      -                            bo_clk
    core_clk           instance pin  TopMetal1    140.000 334.000 143.000 404.000          u_pad_core_clk               pad
    core_clk           instance pin  TopMetal2    140.000 334.000 143.000 404.000          u_pad_core_clk               pad
    core_clk           instance pin  TopMetal1    70.000 334.000 140.000 404.000           IO_BOND_u_pad_core_clk       pad
    core_clk           instance pin  TopMetal2    70.000 334.000 140.000 404.000           IO_BOND_u_pad_core_clk       pad
    core_clk           port pin      TopMetal2    70.000 334.000 140.000 404.000           -                            core_clk

The supply nets are only counted on the screen, and their shapes are in the listing file::

    IOVDD              supply: 492 instance pin TopMetal1, 504 instance pin TopMetal2, 4 port pin TopMetal2
    IOVSS              supply: 734 instance pin TopMetal1, 760 instance pin TopMetal2, 4 port pin TopMetal2
    VDD                supply: 254 instance pin TopMetal1, 18 instance pin TopMetal2, 6 port pin TopMetal2, 3140 special via Metal5/TopVia1/TopMetal1, 615 special via TopMetal1/TopVia2/TopMetal2, 25 special wire TopMetal1, 65 special wire TopMetal2
    VSS                supply: 254 instance pin TopMetal1, 12 instance pin TopMetal2, 6 port pin TopMetal2, 3295 special via Metal5/TopVia1/TopMetal1, 696 special via TopMetal1/TopVia2/TopMetal2, 26 special wire TopMetal1, 78 special wire TopMetal2

    nets above Metal5: 35 (31 signal, 4 supply)
    signal nets above Metal5: 31 with pins only, 0 with routed wires (34092 routed signal nets)
    PASS top_layer_shapes

The sign-off item gives the bond pad centres of the east side (``bo_clk`` at 1975, 1120 um) and
counts the other 26 nets. The listing puts the remaining pads on the west side (x = 70 to 140 um)
and the north side (y = 1940 to 2010 um), so the pads of all three signal sides are in the count,
not only those at x = 1975 um.

2. Decoding of routed wires
---------------------------

The script rebuilds each net's segments, vias and patches from the database's wire opcodes. The
Python binding cannot return a patch through the decoder, so the patch offsets are read from the
opcodes directly. As a cross-check of the decoding, the script was run once with ``--top Metal3``
on the same database. It found 6,460 signal nets with routed shapes above Metal3, the same nets as
a search of the final DEF for Metal4, Metal5, Via3 and Via4, and it failed as it should.

3. Bad inputs
-------------

The check was seen to fail on two copies of the ``c3f`` database, each with one shape added in
OpenROAD's Python. The first had a routed wire on TopMetal1 in the ``bo_clk`` pad net, the second a
special wire on TopMetal2 in the core net ``net11415``::

    wire = odb.dbWire.create(block.findNet("bo_clk"))
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("TopMetal1"), "ROUTED")
    encoder.addPoint(1975000, 1120000)
    encoder.addPoint(1800000, 1120000)
    encoder.end()

    swire = odb.dbSWire.create(block.findNet("net11415"), "ROUTED")
    odb.dbSBox.create(swire, tech.findLayer("TopMetal2"), 1400000, 900000, 1430000, 905000, "STRIPE")

The table compares the three runs.

=========================  ==========  ======================================  =========
Database                   Exit code   Routed signal shapes above Metal5       Verdict
=========================  ==========  ======================================  =========
``c3f``                    0           none                                    PASS
TopMetal1 wire added       1           ``bo_clk`` wire, TopMetal1              FAIL
TopMetal2 strap added      1           ``net11415`` special wire, TopMetal2    FAIL
=========================  ==========  ======================================  =========

The lines of the two failing runs were::

    bo_clk             wire          TopMetal1    1799.180 1119.180 1975.820 1120.820      -                            -
    FAIL top_layer_shapes: routed signal wires above Metal5: bo_clk

    net11415           special wire  TopMetal2    1400.000 900.000 1430.000 905.000        -                            -
    FAIL top_layer_shapes: routed signal wires above Metal5: net11415

A missing database and a placed database without routing also fail (``no database``, ``no routed
signal net``).

4. Run r4e
----------

The same check on the final database of run ``r4e`` passed with the same result: 31 signal nets
above Metal5, each with the five pad and port pin shapes and no routed wire, out of 34,123 routed
signal nets. ``top_layer_shapes_r4e.tsv`` lists every shape of those 31 nets, written by the
check's ``--listing`` option with the supply nets left out.

5. Ports on Metal5
------------------

``signoff`` 1.6d still counted the 31 nets. With the ports' pins taken out of a copy of ``r4e``'s
final database, the top-layer item passed and the open-net item failed (a port with no placed shape),
so the command counts the port pins over the bond pads and not the pad cells' or bond pads' own
pins. ``flow/port_pins.tcl`` now draws each signal port on the pad cell's pad pin on Metal5, where
the cell carries the same pin from Metal2 to TopMetal2. On ``r4e``'s repair database taken through
``make final gds`` again, ``signoff run --only routing,lvs`` passed both (routing 6 of 6, LVS 26 of
26), and ``rel5p`` passed the whole run. The ``tool:`` row is gone, and this check stays as the
project's own.

6. Not checked
--------------

Segments are drawn at their layer's default width, so a wire on a nondefault rule is placed
correctly but drawn too narrow. No bad input added a via up to TopVia1 in a routed net, so that case
rests on the decoding of the Metal3 run above. The check reads the database, not the GDS, and so
does not see a shape that the GDS finish adds.
