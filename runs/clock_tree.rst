Scan stitching and the clock tree
=================================

1. Tree builder and the test clock mux
--------------------------------------

The scan chains are stitched by ``flow/scan_chains.tcl`` in the clock
tree step, ahead of the tree builder (``PRE_CTS_TCL``). In the first
trial of that hook (run ``cts_odb0370``) the tree builder stopped while
it moved the test clock mux's core clock input onto a new buffer::

    [ERROR ODB-0370] Attempt to disconnect term A1 of dont_touch instance u_core.u_clk_mux.u_mux
    Error: cts.tcl, 36 ODB-0370

The flag came from ``flow/protect.tcl``, which marked both kit cells of
the clock wrappers at the floorplan. Only the divider buffer needs it,
because the SDC defines ``byte_clk`` on that buffer and finds it by its
master. The mux carries no clock definition, and the tree builder has to
reconnect both of its clock inputs. ``flow/protect.tcl`` now marks the
divider buffer alone.

2. SRAM clock buffers
---------------------

``flow/clock_balance.tcl`` hangs each SRAM on a buffer of its own, driven
from the parent net of a nearby register leaf. On the stitched database
it stopped (run ``cts_1``, first attempt)::

    Error: cts.tcl, 90 clock_balance: no register leaf with room for u_core.u_lane0.u_coder.u_state.u_macro

It looked for leaves by the name ``clkbuf_leaf_*``. The tree builder
gives that name only to the last level of a large tap. On the smaller
taps its last level is named ``clkbuf_N_N__f_*``, and of all taps only
``east_south`` had ``clkbuf_leaf_*`` buffers (58). A leaf is now any
buffer of a register tap of the lane that drives a flip-flop.

3. Legalization after the tree
------------------------------

With the tree built, setup failed by 3.47 ns on placement parasitics
(run ``cts_1``). The worst path, in the register file's performance
counter, had gone from meeting timing at placement to nine gates with
slews near 1 ns. Legalization after the tree builder had moved
1,583 cells by more than 20 um, and up to 416 um::

    max displacement          368.8 u    (after the tree builder)
    max displacement          387.8 u    (after the balance buffers)
    max displacement          415.7 u    (after timing repair)

Nearly all of the far moves started in the channel between the two
north row buffer pairs (x 962 to 1118 um, y 1490 to 1621 um). The
placer had filled it to 85%, and the tree builder added 60 buffers
there, which brought it to 97%. Legalization then pushed the register
file's gates out of the channel and around the row buffers.

``flow/macros.tcl`` now sets a partial blockage of 50% over the two
channels between the row buffer pairs, at the north and at the south
edge, as it already did over the channels beside the state macros (run
``cts_2``).

The table compares the two runs at the end of the clock tree step, on
placement parasitics, with both corners loaded as in the flow.

===================================  ===========  ===========
Figure                               cts_1        cts_2
===================================  ===========  ===========
Largest move in legalization (um)    416          225
Setup WNS before repair (ns)         -7.128       -4.527
Setup WNS after repair (ns)          -3.470       -0.257
Setup TNS after repair (ns)          -28.124      -2.769
Hold WNS after repair (ns)           -3.450       -3.426
Balance buffers                      1,208        1,522
===================================  ===========  ===========

The hold figure is that of the flow's session with the slow and fast
corners loaded together. Its worst endpoints are the byte outputs
against the forwarded ``bo_clk``. With the slow corner loaded alone the
same check on ``bo_data[3]`` passes with 0.659 ns.

4. Not checked
--------------

Legalization in ``cts_2`` still moves some cells by over 200 um, and the
balance step adds about 1,500 buffers at clock gate pins. Neither was
traced further. Insertion delay and skew were measured by
``checks/clock_skew.tcl`` only on the final database.
