===================
Lingen-JBE hand-off
===================

1. Design
=========

Lingen-JBE is a JBIG2 generic-region encoder for production scanners, built on IHP SG13G2. It takes
1-bit pages of up to 8,192 pixels per row from the scanner's image processor on a 4-bit pixel port and
returns arithmetic-coded bytes to the host on a byte port. Two lanes code the left and right halves of
each page as two generic-region segments, each at one decision per 137 MHz core cycle. The registers
are reached through an SPI slave. The chip is one flat level, ``jbe_chip``, with its pad ring, seal
ring and metal fill.

Release 1.2 adds a page-start event for the host. It is built as an ECO on the final layout of
release 1.1 and keeps that release's pins, pad ring and outline. No bit of a release 1.1 register
changes, and the event adds the two registers below.

=======  ============  ===  ==============  =====  ================================================
Address  Register      Bit  Field           Reset  Use
=======  ============  ===  ==============  =====  ================================================
0x0A     ``EVENT``     0    ``PAGE_TAKEN``  0      set when the lane feed takes a page start and
                                                   captures its W and H, write 1 to clear
0x0B     ``EVENT_EN``  0    ``EVENT_EN``    0      enables ``PAGE_TAKEN`` onto ``irq``
=======  ============  ===  ==============  =====  ================================================

Both registers are reset by ``rst_n`` only. ``EVENT_EN`` is 0 after reset, so a host written for
release 1.1 sees exactly that release's behaviour. A host that changes the page size between pages
clears ``PAGE_TAKEN``, lets the page start go, and writes the next page's ``WIDTH`` and ``HEIGHT``
once ``PAGE_TAKEN`` or ``STATUS.FRAME_ERR`` is set. The writes must be complete before the next page
start reaches the chip, so after a short page the image processor holds that page start until then.

Release 2.0.1 is a full-layer revision of release 1.2: the same function, pins, pad ring, die and
core, laid out again by the whole flow with 39 clusters of spare cells for a later change in metal
only (section 8). Its release run is ``rel15``. It replaces release 2.0 (run ``rel14``, not signed
off), whose package it supersedes. The scan chains are stitched again by location, so the tester
program takes release 2.0.1's chain list (section 4.1).

Release 2.1 adds a coder stall event as a metal-only change of release 2.0.1 with its spare cells
(section 9). Its masks below Metal1 are release 2.0.1's. The event adds the two registers below.

=======  ============  ===  ===============  =====  ===============================================
Address  Register      Bit  Field            Reset  Use
=======  ============  ===  ===============  =====  ===============================================
0x0C     ``STALL``     0    ``CODER_STALL``  0      set by a cycle in which a lane codes, a decision
                                                    waits and its byte FIFO has no room, while
                                                    armed, write 1 to clear
0x0D     ``STALL_EN``  0    ``STALL_EN``     0      arms ``CODER_STALL`` and enables it onto ``irq``
=======  ============  ===  ===============  =====  ===============================================

Release 2.2 is a full-layer revision of release 2.1 that mends two faults present since release
1.1: the async FIFO's bound on a held page start and the BIST start's race with a pixel transfer
(Lingen-JBE interface specification, sections 2.2 and 8). Its function, registers, pins, pad ring,
die and core are release 2.1's; the layout is new, its scan chains are stitched again (section
4.1) and none of its spare cells is used (section 9). Its release run was ``rel20``.

Release 2.2.1 is release 2.2's design laid out again with one change to the power grid: the
TopMetal2 straps that join the ring to the pad ring's supply rails and have no via to the ring are
removed, since two of them stood 4.005 um from a wide strap, under the kit's recommended TopMetal2
spacing (TM2.bR). Its function, registers, pins, pad ring, die, core, netlists, scan chains and
spare cells are release 2.2's. Its release run is ``rel21``, and its package supersedes release
2.2's, whose GDS breaks that rule at two places.

The pins, protocols and registers are specified in the Lingen-JBE interface specification. The board
connections are described in the Lingen-JBE integration notes.

2. Outline and pads
===================

The die is square, and the outline was fixed at RTL freeze. Its dimensions are given below.

==========================  ==========================================
Item                        Value
==========================  ==========================================
Die                         2,080.00 x 2,080.00 um, origin at 0, 0
Core                        453.12, 453.60 to 1,626.72, 1,629.18 um
Pad cells                   180 um deep, 140 um inside the die edge
Bond pads                   70 x 70 um, centres 105 um from the die edge
Seal ring allowance         70 um at the die edge
==========================  ==========================================

The chip has 51 pads: 31 signal pads, six core VDD, six core VSS and four I/O supply pairs. The
number of pads on each side is listed below.

==========  ============  =========  ==========  =======
Side        Signal pads   Core VDD,  IOVDD,      Total
                          VSS        IOVSS
==========  ============  =========  ==========  =======
West        10            4          2           16
North       8             2          2           12
East        13            2          2           17
South       0             4          2           6
==========  ============  =========  ==========  =======

The pin list (``jbe_chip.pins.csv`` in the hand-off package, section 5) gives every pad with its
columns as below. It is written from the final database, so its coordinates are those of the layout.

===============  ==================================================================
Column           Content
===============  ==================================================================
pad, cell        pad instance and its pad cell
side, order      side of the die, and position along it from 1: south to north on
                 the west and east sides, west to east on the north and south sides
x_um, y_um       centre of the bond pad
direction        input, output or supply
net              port or supply net
function         interface, clock, and the scan chain that the pin starts or ends
drive_ma         drive current of an output pad
max_load_pf      largest load in the output pad's Liberty tables, typical corner
input_pf         input pad capacitance, typical corner
===============  ==================================================================

Every output is timed into the 5 pF board load of the specification, which is above the
``max_load_pf`` of both output pad cells (1.11 pF for ``sg13g2_IOPadOut4mA``, 4.21 pF for
``sg13g2_IOPadOut16mA``). Sign-off times the pads at that load within their delay tables.

3. Clocks and modes
===================

The board supplies three clocks, and the chip forwards one. They are listed below.

===========  ============  ==========  ============================================================
Clock        Pin           Frequency   Use
===========  ============  ==========  ============================================================
core_clk     ``core_clk``  137 MHz     coding lanes, registers and BIST; 25 MHz in scan shift
pix_clk      ``pix_clk``   100 MHz     pixel input, asynchronous to ``core_clk``
spi_sclk     ``spi_sclk``  25 MHz      SPI frames, asynchronous to ``core_clk``
bo_clk       ``bo_clk``    68.5 MHz    ``core_clk`` divided by 2, forwarded with the byte output
===========  ============  ==========  ============================================================

The chip is timed in three modes, selected by two static pins as below. Each
mode has its own SDC in the hand-off package.

=======  =============  ===========  =====================================================
Mode     ``test_mode``  ``scan_en``  Use
=======  =============  ===========  =====================================================
func     0              0            normal operation
shift    1              1            scan shift at 25 MHz on every clock pin
bist     0              0            memory BIST at 137 MHz, started through SPI
=======  =============  ===========  =====================================================

4. Test
=======

4.1 Scan shift
--------------

The flip-flops form eight scan chains. In scan shift the tester holds ``test_mode`` and ``scan_en``
at 1 and ``rst_n`` at 1, and drives ``core_clk``, ``pix_clk`` and ``spi_sclk`` together at 25 MHz.
With ``test_mode`` at 1 the byte registers take ``core_clk`` instead of the divided clock and every
asynchronous reset comes from ``rst_n`` alone. The SRAM enables are held off while ``test_mode`` is
1, so shift and capture never read or write the macros. Chains cross clock domains only through
lockup latches. Data is applied on the scan inputs and read on ``bo_data``.

``scan_en`` is a static pin with no timing to the clocks. The tester changes it in a tester cycle of
its own, with no clock pulse, before the capture cycle and again before the unload. It drives a
buffer tree of six levels to 4,790 scan-enable pins, and reaches the last of them 2.5 ns after the
pad at the slow corner (run ``rel5``).

For a capture cycle (``scan_en`` at 0) the tester must pulse ``core_clk`` first and ``pix_clk`` and
``spi_sclk`` in the next cycle. With all three in phase, the first stage of the soft-reset
acknowledge synchronizer takes the new value of its ``pix_clk`` source, since that crossing has no
hold check by design (``runs/scan_test.rst``).

The chains of run ``rel21``, release 2.2.1, are listed below, the same as release 2.2's. They are
stitched by location after placement and hold no spare flip-flop. Their scan ports are release
2.1's; the cells in each chain and their order are new in 2.2, so the tester program takes release
2.2.1's chain list. The chain list of
the release run's build folder (``scan_chains.txt``) governs the tester program.

=======  ==================  ===============  =======
Chain    Scan in             Scan out         Flops
=======  ==================  ===============  =======
0        pix_page_start      bo_data[0]       568
1        pix_row_start       bo_data[1]       568
2        pix_valid           bo_data[2]       568
3        pix_data[0]         bo_data[3]       569
4        pix_data[1]         bo_data[4]       568
5        pix_data[2]         bo_data[7]       568
6        pix_data[3]         bo_data[5]       568
7        spi_mosi            bo_data[6]       569
=======  ==================  ===============  =======

A full load takes 569 shift cycles, or 22.76 us at 25 MHz. The constraints time shift only, and no
mode times the capture cycle. The scan simulation on the final netlist (``checks/scan_shift.sh``,
with routed delays at the slow and fast corners) shifts ones, zeros and an alternating pattern
through every chain, then loads a known pattern, captures once and unloads it.

4.2 Memory BIST
---------------

BIST runs in functional mode with ``core_clk`` at 137 MHz, so the macros are tested at speed. The
tester follows the sequence below over SPI.

1. Release ``rst_n`` with ``test_mode`` and ``scan_en`` at 0 and the clocks running.
2. Write 1 to ``BIST_CTRL.START``. The start is accepted only while the coding path is idle or
   ``CTRL.SOFT_RESET`` is 1, and otherwise ``STATUS.BIST_REFUSED`` is set.
3. Wait for ``irq`` (``STATUS.BIST_DONE`` is enabled after reset) or poll ``STATUS`` until
   ``BIST_DONE`` is 1.
4. Read ``STATUS.BIST_FAIL`` and ``BIST_RESULT``. ``BIST_RESULT`` names the first failing macro of
   each lane.
5. Clear ``BIST_DONE`` by writing 1 to it.

Each lane's engine runs March C- (10N) on its four row buffers together and then on its state macro,
2 x 2,560 operations. With the switch of BIST_EN before and after, ``BIST_DONE`` is set 5,139 core
cycles after a decided start is accepted, or 37.5 us at 137 MHz, and 5,138 after a write that
``SOFT_RESET`` at 1 accepts. The registers and their bits are given in
the Lingen-JBE interface specification, sections 6.6 to 6.9 and 8.

4.3 Clock insertion delay
-------------------------

The production tester's strobe timing assumes a core clock insertion delay of at most 3.5 ns from the
``core_clk`` pad, with at most 0.6 ns of skew, and ``byte_clk`` is held to the same bounds. On run
``rel21`` (release 2.2.1), the clock check (``checks/clock_skew.tcl``) measured the slow corner's
figures below with the final report's extraction, and the clock report
(``checks/clock_report.tcl``, one corner a session, run on ``rel21``'s final database after the
run) the fast corner's beside them, with the fast corner's 12% less wire capacitance. Both clocks
are within the bounds at both corners. ``byte_clk`` passes a buffer beside the test clock mux,
which drives the byte tree and the ``bo_clk`` pad.

===========  =========  ==========  ==========  =========  ==========  ==========  =========
Clock        Pins       Earliest    Latest      Skew       Earliest    Latest      Skew
                        slow        slow        slow       fast        fast        fast
===========  =========  ==========  ==========  =========  ==========  ==========  =========
core_clk     4,430      2.141 ns    2.464 ns    0.323 ns   0.937 ns    1.059 ns    0.122 ns
byte_clk     48         2.612 ns    2.676 ns    0.064 ns   1.112 ns    1.186 ns    0.074 ns
===========  =========  ==========  ==========  =========  ==========  ==========  =========

The Liberty views in the hand-off package carry the smallest and largest clock tree delay of
``core_clk`` at each corner.

5. Hand-off package
===================

``make handoff`` writes release 2.2.1's package into ``build/jbe_chip_v22/handoff``, from its final
database, final netlist and GDS. The run name is the build folder's name unless ``HANDOFF_RUN`` is
given, and the commit of the layout is given in ``LAYOUT_COMMIT``. The manifest gives each view
that the hand-off writes the commit of the checkout it ran in, so the package is written from a
checkout of the layout commit without changes.

.. code-block:: text

   make handoff HANDOFF_RUN=NAME LAYOUT_COMMIT="COMMIT"

The package holds the files below.

==================================  ==============================================================
File                                Content
==================================  ==============================================================
``jbe_chip.gds``                    layout with seal ring and fill
``jbe_chip.v``                      final netlist, without supply pins or fill cells
``jbe_chip.pg.v``                   final netlist with supply pins and every instance
``jbe_chip.def``                    final database as DEF
``jbe_chip.lef``                    abstract of the die, signal pins on the pad cells' Metal5
                                    pad pin, supply pins on the bond pads
``jbe_chip.spef``                   parasitics extracted by OpenRCX with the kit's rules
``jbe_chip.slow.spef``              the same parasitics with the slow corner's capacitance unit
``jbe_chip.fast.spef``              the same parasitics with the fast corner's capacitance unit
``jbe_chip.MODE.sdc``               constraints of mode func, shift or bist, with the files that
                                    they share written in
``jbe_chip.CORNER.lib``             timing model in func mode at corner slow_1p08V_125C,
                                    typ_1p20V_25C or fast_1p32V_m40C, on that corner's SPEF
``jbe_chip.pins.csv``               pin list (section 2)
``jbe_chip.spares.csv``             spare cells with place, orientation and connections
                                    (section 8, releases 2.0 and 2.0.1)
``ir/``                             static IR drop maps of VDD and VSS at 1.25 times virus power
``scan_shift*/``                    logs of the scan shift simulation on the final netlist
``bist_sim/``                       logs of the BIST simulation on the final netlist
``manifest.csv``                    every file above with its size, SHA-256, run and commit
==================================  ==============================================================

Release 1.2's package is written from the ECO's database, netlist and GDS in the ECO's build
folder, and release 1.1's from its own:

.. code-block:: text

   make eco-handoff HANDOFF_RUN=NAME LAYOUT_COMMIT="COMMIT"
   make base-handoff HANDOFF_RUN=NAME LAYOUT_COMMIT="COMMIT"

The kit's extraction rules hold one process model. The slow and fast corners read its parasitics
with the capacitance units that sign-off gives them, 1.12 and 0.88 pF (``jbe_chip.slow.spef`` and
``jbe_chip.fast.spef``), and each corner's timing model is built on its own SPEF. In the timing models the byte outputs are timed against the forwarded
``bo_clk`` pin. OpenSTA reads these arcs with a warning (STA-1212), because their related pin is an
output, and a reader that refuses such arcs loses the byte output timing.

The IR maps and the scan and BIST logs are made by ``make signoff`` in the same build folder. The
manifest lists a file that is not there as missing, and ``make handoff`` then fails. The pin list
and the manifest are also copied into ``runs/handoff/`` to be committed with the release.

6. Sign-off figures
===================

The figures below are those of run ``rel21``, release 2.2.1: ``make signoff NUM_CORES=7
SIGNOFF_ARGS=--record`` from a clean clone of ``5199d12`` with an empty build folder, one command
without a stop (08:38:28 to 10:24:07), which built release 2.2.1, ran ``signoff run
signoff/jbe_chip_v22.toml --record`` and the project's checks on its final database, followed by
``signoff run --release`` on the same build. The design is signed off when the command ends
``SIGNOFF PASS`` and every one of the project's own checks passes. Run ``rel21`` ends ``SIGNOFF
PASS``, every own check passes, and ``--release`` on its build ends ``SIGNOFF PASS`` against its
record, so release 2.2.1 is signed off. Every figure of release 2.2 (run ``rel20``) was the same
but the TopMetal2 spacing, broken at two places. Release 2.0.1's figures (run ``rel15``, signed
off), whose base layers release 2.1 keeps, are given beside them.

=========================================  ================  ======================  ===================
Figure                                     Limit             Run ``rel21`` (2.2.1)   Run ``rel15`` (2.0.1)
=========================================  ================  ======================  ===================
Sign-off verdict                           SIGNOFF PASS      SIGNOFF PASS, 29        SIGNOFF PASS, 29
                                                             checks passed           checks passed
Release bars (``--release``)               SIGNOFF PASS      SIGNOFF PASS, 30        SIGNOFF PASS, 30
Pad list against the delivered one         unchanged         51 of 51 pads equal     (frozen against 1.1)
Setup slack, slow corner, func and bist    >= 0 ns           +0.187 ns               +0.193 ns
Setup slack, slow corner, shift            >= 0 ns           +0.811 ns               +0.630 ns
Hold slack, every corner and mode          >= 0 ns           +0.082 ns (fast)        +0.079 ns (fast)
Core clock insertion delay from the pad    <= 3.5 ns         2.464 ns                2.408 ns
Core clock skew                            <= 0.6 ns         0.323 ns                0.294 ns
Byte clock insertion (own check)           <= 3.5 ns         2.676 ns                3.141 ns
Byte clock skew (own check)                <= 0.6 ns         0.064 ns                0.058 ns
Worst 40 um bin, tree stage (own check)    <= 85%            84.5%                   83.7%
Worst 40 um bin, global routing            <= 85%            84.4%                   84.6%
Largest move, global routing               <= 30 um          22.0 um                 19.4 um
BIST compare beside its macro (own check)  <= 150 um         119.5 um, 50.7 um       99.8 um, 52.1 um
Spare clusters, reach to a cluster         <= 150 um         39, 143.6 um            39, 143.7 um
Static IR drop, VDD, 1.25 x virus power    <= 24 mV          3.65 mV                 3.98 mV
Static IR drop, VSS, 1.25 x virus power    <= 24 mV          2.56 mV                 3.59 mV
Power at the virus workload                no limit          56.60 mW                56.79 mW
DRC markers                                0                 0                       0
TM2.bR spacing, kit's recommended rule     5.0 um beside a   0 markers (own deck     not checked
                                           line over 5.0 um  in sign-off)
LVS                                        clean             26 of 26                26 of 26
Antenna nets                               0                 0                       0
Scan shift, eight chains                   all pass          8 of 8, slow and fast   8 of 8, slow and fast
Scan capture, eight chains                 all pass          8 of 8, slow and fast   8 of 8, slow and fast
BIST on the final netlist                  pass              pass                    pass
=========================================  ================  ======================  ===================

7. Open items
=============

No item of the sign-off command is open, and ``signoff/pending`` is empty. The weaknesses below
remain, with their figures from ``rel21``.

=====================================  ========================================================
Item                                   Figure and cause
=====================================  ========================================================
Final database's bins                  No check bounds them: 4 bins over 85%, the worst 86.3%
                                       at x 1,360 um, y 1,400 um, after the repair rounds'
                                       hold cells (18 in that bin on ``rel20``). Routing is
                                       clean (DRC 0).
TopMetal2 rule as the kit writes it    The kit's TM2.bR, shielded, gave no marker for two
                                       straps 4.005 um apart over 52.78 um, and sign-off's
                                       DRC passed release 2.2's GDS with two such pairs. The
                                       own deck ``checks/tm2_wide.drc``, transparent, runs
                                       beside it in sign-off.
Timing margins                         Setup +0.187 ns (slow, ``pix_ready``'s output), hold
                                       +0.082 ns at the fast corner; 14 path groups fell by
                                       more than 50 ps against ``rel15``, the most
                                       ``byte_clk`` setup at the typical corner by 0.172 ns
                                       to +2.671 ns.
Repair stage, second round             The resizer's buffer moves stop a session that starts
                                       from a round's routed database; rounds after the first
                                       size gates and swap pins only.
Exception check, shift mode            Runs on one thread, since on eight the timer's path
                                       search once returned a path 27 fs short of the worst.
Global placement of the state macros'  The placer misreads a turned macro's pins (design
neighbours                             review I24); the flow places the cells on the state
                                       macros' pins itself before global placement
                                       (``MACRO_PIN_CELLS=1``).
=====================================  ========================================================

8. Spare cells and metal-only changes
=====================================

Releases 2.0.1 and 2.2 carry spare cells for a later fix in metal only. They stand in clusters of one mix on
the corners of the 40 um bins, so that every logic cell lies within 150 um (Manhattan) of a cluster.
The 39 corners are committed in ``flow/spare_sites.txt``, which every build of release 2.0.1
and 2.2 reads, so a later ECO finds the same clusters under the same names.
Each cluster holds the cells below, 21 cells and 303 um2.

==============================  =====  =================================================
Cell                            Count  Inputs, outputs
==============================  =====  =================================================
``sg13g2_sdfrbp_1``             2      D, SCD, SCE low; RESET_B high; CLK on a ``core_clk``
                                       leaf; Q and Q_N open
``sg13g2_nand2_1``              2      inputs low, output open
``sg13g2_nor2_1``               2      inputs low, output open
``sg13g2_inv_1``                2      input low, output open
``sg13g2_a21oi_1``              1      inputs low, output open
``sg13g2_o21ai_1``              1      inputs low, output open
``sg13g2_a21o_1``               1      inputs low, output open
``sg13g2_mux2_1``               1      inputs low, output open
``sg13g2_xor2_1``               1      inputs low, output open
``sg13g2_buf_4``                1      input low, output open
``sg13g2_antennanp``            2      tied high
``sg13g2_tielo``                4      at most eight loads each
``sg13g2_tiehi``                1      RESET_B of both flip-flops and the two diodes
==============================  =====  =================================================

A spare is named ``spare_<column>_<row>_<kind><n>``, where column and row give the cluster's bin
corner in 40 um steps (``spare_25_38_nand1`` stands at x 1,000 um, y 1,520 um), and the kinds are
``dff``, ``nand``, ``nor``, ``inv``, ``aoi``, ``oai``, ``ao``, ``mux``, ``xor``, ``buf``,
``diode``, ``tielo`` and ``tiehi``. The package's ``jbe_chip.spares.csv`` lists every spare with
its place, orientation and connections. The gates and tie cells are don't-touch, and the
flip-flops are not, since the tree builder stops on a don't-touch sink. The flip-flops are clock
sinks of ``core_clk``'s ungated branch, balanced with the registers, and in no scan chain, so a
change that uses one touches no clock wire and no chain.

A metal-only change takes these steps on the final database:

1. Disconnect the spare's inputs from its tie nets and connect them, and its output, to the
   changed logic. A flip-flop's SCE and SCD stay low, and its RESET_B stays high or joins a
   reset net.
2. Route the changed nets with every other wire held, as release 1.2's ECO did
   (``eco/route_held.py``), and splice the wiring into the database.
3. Repair an antenna on the new wiring by a layer change of that wiring first. A spare diode
   beside the net serves second. A new diode changes the base layers, which ``[frozen]``
   ``base_layers`` refuses.
4. Sign off with ``[frozen]`` keeping ``base_layers`` and the placement against the release's
   final database.

9. Package of release 2.2.1
===========================

Release 2.2.1, like release 2.2, is a full-layer revision, so none of its spares is used: its
spare list carries no ``used_for`` column, and release 2.1's function is part of its RTL. Its
chains are release 2.2's (section 4.1). The package comes from its release run ``rel21``, written
from a checkout of ``5199d12`` without changes on ``rel21``'s build (``make handoff
HANDOFF_RUN=rel21 LAYOUT_COMMIT=5199d12``, 29 of 29 files in the manifest, every view and copy
given commit ``5199d12``), with the slow and fast timing models built on their corner's SPEF. Its
pad list equals release 2.1's. Against release 2.2's package, the netlists, LEF, constraints, pin
list, spare list and scan logs are equal byte for byte; the GDS, DEF, SPEFs, timing models, IR
maps and BIST logs differ.
