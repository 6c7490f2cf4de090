Spare cell check of release 2.0
===============================

1. Check
--------

Release 2.0 places clusters of spare cells ahead of global placement
(``flow/spares.tcl``), so that a later fix can be made in metal only.
``checks/spares.py`` reads a database and the scan chain list written
for it. ``make v2-spares`` runs it on 2.0's final database::

    openroad -python -no_splash -exit checks/spares.py FINAL_DB SCAN_CHAINS_TXT

The check lists every cluster by its name prefix
(``spare_<column>_<row>``) with its centre, cell count and area. It
prints the totals of clusters, cells and area, and the spares' share of
the standard-cell area without fill and decap cells. The table below
gives the items that it checks.

==============  =========================================  ============================================
Item            Checked                                    Fails when
==============  =========================================  ============================================
``clusters``    centre of each cluster                     the nearest 40 um bin corner is not the
                                                           name's column and row
``mix``         kinds and cells of each cluster            a kind is missing, doubled or of another
                                                           cell, or a ``spare_*`` name does not parse
``placement``   placement status of every spare            a spare is not FIRM or LOCKED
``ties``        every signal input but the flip-flops'     an input is open or not on a spare tie cell
                ``CLK``                                    of its own cluster and level, or a tie net
                                                           has more than 8 loads or a load that is not
                                                           a spare input
``outputs``     every output of a spare gate or flip-flop  its net reaches another pin or a port
``supplies``    ``VDD`` and ``VSS`` of every spare         a pin is open or on a net of the other
                                                           supply type
``dont_touch``  flags of gates, diodes, tie cells and      a gate lacks the flag, or a flip-flop has it
                flip-flops
``clock``       the flip-flops' ``CLK`` nets, traced back  a net is the pad's own net or not a
                to the pad                                 ``CLOCK`` net, or the trace passes a cell
                                                           other than a buffer
``reach``       distance from every placed logic cell to   a logic cell is unplaced, or lies more than
                the nearest spare of each kind and to the  150 um from every cluster's outline
                nearest cluster's outline
``scan``        the chain list                             a spare is in a chain, the list has no chain
                                                           or a line that does not parse, a count
                                                           differs from its flops, or a name is not in
                                                           the database
==============  =========================================  ============================================

Tie levels follow the spare script, which ties ``D``, ``SCD``, ``SCE``
and every gate input low and ``RESET_B`` and the diodes high. The
number of tie cells a cluster must hold comes from the same rule of
eight loads a tie cell, which gives four ``tielo`` and one ``tiehi``
for the mix. Logic cells are the standard cells of class ``CORE``, tie
cells included, without spares, fill and decap cells. Antenna diodes,
macros and pads are left out. Distances are Manhattan, from the logic
cell's centre to a spare's centre for each kind, and to a cluster's
outline (the box of its cells, which they fill) for the bound, as the
spare script places the clusters. They are computed with numpy, so that
a run takes about 2 s. The runs in section 2 measured every distance
from centre to centre, before the bound moved to the outline.

The check ends with ``SPARE CHECK PASS`` or ``SPARE CHECK FAIL`` and
exits with 0 or 1. A missing file, a database that cannot be read, a
database without spares or a line of the chain list that does not parse
fails it. Items that could not run are printed as ``not run`` and fail
it too. ``read_db`` aborts the whole process on a damaged file, so a
child process reads the database first.

2. Runs on release 2.0
----------------------

The check was run on each database of 2.0's layout run in
``build/jbe_chip_v2/`` as it appeared, each time with the chain list of
the tree stage (``scan_chains.txt``, 00:16). These databases hold 58
clusters and were placed before the spare script's later change of the
cluster sites. The table below names the database of each figure.

============================  ============  ========  =====  ======  =====  =====  ====================
Database                      Result        Clusters  Cells  Area    Share  Reach  Spare clock drivers
                                                             (um2)   (%)    (um)
============================  ============  ========  =====  ======  =====  =====  ====================
``placed.odb`` (00:13)        FAIL (clock)  58        1,218  17,574  3.30   133.6  the pad net
``cts.odb`` (00:16)           PASS          58        1,218  17,574  3.01   133.6  116 ``sg13g2_buf_8``
``global_route.odb`` (00:20)  PASS          58        1,218  17,574  2.97   133.6  116 ``sg13g2_buf_8``
``routed.odb`` (00:36)        PASS          58        1,218  17,574  2.97   133.6  116 ``sg13g2_buf_8``
============================  ============  ========  =====  ======  =====  =====  ====================

The share falls from stage to stage, since the tree and the repair
buffers add to the standard-cell area. Each cluster holds 21 cells of 303.0 um2. The logic cell
farthest from every spare is
``u_core.u_lane0.u_coder.u_state.u_macro_401``, one of lane 0's state
macro pin cells, at 133.6 um. Measured to a single kind, the largest
distance is 157.4 um (``sg13g2_o21ai_1``), again from a pin cell of that
macro. The check sets no limit on a single kind.

On ``cts.odb`` the 116 spare flip-flops hang in pairs on 58 leaf nets
of ``core_clk``'s tree. Each net is driven by an ``sg13g2_buf_8``, 21
or 22 buffers from the pad. The eight chains hold 565 or 566 flops and
13 lockup latches in all, and no spare.

On ``placed.odb`` the flip-flops' ``CLK`` pins are still on the pad's
net, where the spare script puts them before the tree stage, so the
clock item fails there as expected. The chain list given was that of
the tree stage, so its lockup latches were not found either::

    FAIL clock: spare_39_36_dff1/CLK is on the pad net core_clk_core, not on a tree buffer
    FAIL clock: 106 more
    FAIL scan: chain 0 names 2 cells not in the database, the first scan_lockup_0_0

An earlier placement of the same build (53 clusters, 00:02) left every
spare flip-flop's ``CLK`` open, and the check failed all 106 of them
with ``CLK is not connected``. The placement of 00:13 has them on the
pad net.

3. Final database
-----------------

The first layout run above was stopped before its final stage. The release run ``rel14`` ran the
check as ``make v2-spares`` on its final database (42 clusters, placed by the spare script of
``a56bd18``) with the chain list of its tree stage, and it ended ``SPARE CHECK PASS``:

::

    spare cells          882 (882 named spare_*)
    spare area           12726.2 um2
    spare share          2.18 %
    ties: 1470 spare inputs on 210 tie cells, at most 8 loads a tie
    clock: 84 spare flip-flops, 48 tree nets of core_clk (root core_clk_core)
    cluster      42       142.0  _33223_
    SPARE CHECK PASS

Measured to a single kind from the cell's centre, the largest distance is 157.5 um (``dff``) to
169.2 um (``oai`` and ``mux``). The eight chains hold 565 or 566 flops each and no spare.

4. Release 2.0.1
----------------

Release 2.0.1's clusters come from the committed corner list ``flow/spare_sites.txt`` (39 corners,
chosen from trial ``t1``'s bin fill at global routing, ``runs/release.rst``, section 19). The spare
check ran as ``make v2-spares`` in ``make v2-checks`` of run ``rel15`` on its final database and
ended ``SPARE CHECK PASS``:

::

    spare cells          819 (819 named spare_*)
    spare area           11817.2 um2
    spare share          2.02 %
    ties: 1365 spare inputs on 195 tie cells, at most 8 loads a tie
    clock: 78 spare flip-flops, 43 tree nets of core_clk (root core_clk_core)
    cluster      39       143.7  _34125_
    SPARE CHECK PASS

Measured to a single kind from the cell's centre, the largest distance is 159.1 um (``dff``) to
168.1 um (``tiehi``). The eight chains hold 565 or 566 flops each and no spare.

``checks/spare_sites.py`` compares a database's clusters with the list (``make v2-sites``). It
passed on ``rel15``'s final database and on the placement of the CI rehearsal of ``eeac52a`` at
eight threads (``39 corners listed ..., 39 clusters ... (819 cells, 21 a cluster)``, ``SPARE SITES
PASS``). On ``rel14``'s placement, whose 42 clusters the script of ``a56bd18`` chose in the build,
it failed as it should, with exit status 1, listing each corner listed and not built and each
cluster built and not listed, and ``SPARE SITES FAIL``.
