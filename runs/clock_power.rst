Clock network and clock power of runs rel6, rel7 and rel8
=========================================================

1. Clock network
----------------

The clock network of ``rel6`` is traced by ``checks/clock_report.tcl``
on the final database (``build/jbe_chip/final.odb``) with the routed
extraction (``6_final.spef``) in ``func`` mode, one corner a session.
Each clock is followed from its pad to the register and macro clock
pins through every cell that the timer passes it through. ``byte_clk``
starts at the divider's buffer (``u_core.u_clk_div2.u_buf``) and reaches
the byte registers through the test clock mux
(``u_core.u_clk_mux.u_mux``). ``bo_clk`` is defined at its output pad,
has no network of its own and is not reported. The pads are not
counted as clock cells.

The table gives the clock cells of each clock. They are the same at
every corner. A cell whose output is left open is a dummy load of the
tree builder.

==========  ========  ==================  =====  ========
Clock       Class     Cell                Count  Area um2
==========  ========  ==================  =====  ========
core_clk    buffer    ``sg13g2_buf_16``      16     725.8
core_clk    buffer    ``sg13g2_buf_8``    1,389  32,762.6
core_clk    padding   ``sg13g2_buf_2``    1,223  11,095.1
core_clk    gate      ``sg13g2_slgcp_1``    259   7,988.8
core_clk    load      ``sg13g2_buf_8``        8     188.7
core_clk    load      ``sg13g2_inv_1``      322   1,752.7
core_clk    load      ``sg13g2_inv_2``        9      65.3
core_clk    load      ``sg13g2_inv_4``        4      43.5
byte_clk    buffer    ``sg13g2_buf_16``       3     136.1
byte_clk    buffer    ``sg13g2_buf_8``       20     471.7
byte_clk    gate      ``sg13g2_slgcp_1``      3      92.5
byte_clk    mux       ``sg13g2_mux2_2``       1      20.0
byte_clk    load      ``sg13g2_inv_1``        4      21.8
byte_clk    load      ``sg13g2_inv_2``        1       7.3
pix_clk     buffer    ``sg13g2_buf_16``       4     181.4
pix_clk     buffer    ``sg13g2_buf_8``       19     448.2
pix_clk     load      ``sg13g2_inv_1``        6      32.7
spi_sclk    buffer    ``sg13g2_buf_8``       24     566.1
spi_sclk    gate      ``sg13g2_slgcp_1``      3      92.5
spi_sclk    load      ``sg13g2_inv_1``        6      32.7
spi_sclk    load      ``sg13g2_inv_2``        1       7.3
==========  ========  ==================  =====  ========

The totals per clock follow. The 2,628 ``core_clk`` buffers of
44,583 um2 that the earlier form of the report gave are the tree
buffers and the padding together. The byte divider's buffer is one of
the 23 ``byte_clk`` buffers.

==========  =======  =======  =====  =====  ===  ==========  ==========
Clock       Buffers  Padding  Gates  Loads  Mux  All cells   Area um2
==========  =======  =======  =====  =====  ===  ==========  ==========
core_clk    1,405    1,223    259    343    --   3,230       54,622.5
byte_clk    23       --       3      5      1    32          749.3
pix_clk     23       --       --     6      --   29          662.3
spi_sclk    24       --       3      7      --   34          698.5
==========  =======  =======  =====  =====  ===  ==========  ==========

Every padding cell (``clk_delay_*``) sits in a chain in front of one of
the cells below. The 1,181 cells of gate padding that the closure record
gives for ``rel6`` equal the gate chains and the SRAM buffers' cells
together.

======================================================  ======  =====  =============
Chain feeds                                             Chains  Cells  Longest chain
======================================================  ======  =====  =============
``core_clk`` gates (``sg13g2_slgcp_1``)                 259     1,177  5
register tap buffers ``clk_tap_*_buf`` (``buf_16``)     7       42     7
SRAM clock buffers ``clk_sram_*_buf`` (``buf_8``)       4       4      1
======================================================  ======  =====  =============

2. Insertion, skew, slew and fanout
-----------------------------------

The figures below are per clock and corner. Arrivals are the latest
rising arrival with the 5% late derate, counted from the clock port
and so including the pad, at every register and macro clock pin that
the clock reaches (the scan lockup latches included). Skew is the
latest minus the earliest of these. Levels count the cells between the
pad and a pin, the pad left out. For ``byte_clk`` they include the
divider register and its buffer. Sink slew is the worst at those clock
pins, tree slew the worst at any input of a clock cell, and fanout the
largest number of input pins on one clock net. The slow corner reads
the extraction with a capacitance unit of 1.12 pF, the fast corner
with 0.88 pF, as sign-off does.

==========  ======  =====  ======  ======  ========  ========  =========  =========  =========  ======
Clock       Corner  Sinks  Macros  Levels  Earliest  Latest    Skew (ns)  Sink slew  Tree slew  Fanout
                                           (ns)      (ns)                 (ps)       (ps)
==========  ======  =====  ======  ======  ========  ========  =========  =========  =========  ======
core_clk    slow    4,337  12      14-18   2.710     3.089     0.379      139.8      193.4      8
core_clk    typ     4,337  12      14-18   1.714     1.929     0.215      87.5       143.9      8
core_clk    fast    4,337  12      14-18   1.152     1.275     0.123      57.2       116.6      8
byte_clk    slow    47     0       10-13   2.642     3.347     0.705      87.7       431.9      6
byte_clk    typ     47     0       10-13   1.676     2.097     0.421      54.5       270.1      6
byte_clk    fast    47     0       10-13   1.116     1.379     0.263      34.9       168.5      6
pix_clk     slow    85     0       2-6     0.570     1.148     0.578      53.7       162.1      8
pix_clk     typ     85     0       2-6     0.361     0.724     0.363      34.9       103.1      8
pix_clk     fast    85     0       2-6     0.238     0.484     0.246      24.2       67.4       8
spi_sclk    slow    79     0       3-5     0.821     1.157     0.336      71.3       189.8      8
spi_sclk    typ     79     0       3-5     0.511     0.726     0.214      45.1       120.4      8
spi_sclk    fast    79     0       3-5     0.328     0.475     0.147      29.8       82.5       8
==========  ======  =====  ======  ======  ========  ========  =========  =========  =========  ======

The divider register ``u_core.u_clk_div2.divided_reg``, three levels
from the pad, launches ``byte_clk`` and is left out of the
``core_clk`` figures. Its clock arrives at 0.867, 0.564 and 0.384 ns at
the slow, typical and fast corners.

The pins and nets of the extremes at the slow corner are listed below.
The pins with the fewest and most levels and the widest nets are the
same at every corner.

==========  =============  ==================================================================
Clock       Figure         Pin or net
==========  =============  ==================================================================
core_clk    fewest levels  ``u_core.u_lane0.u_coder.u_interval.next_lps[0]_reg/CLK``
core_clk    most levels    ``_27390_/CLK`` (behind gate ``_27386_`` and five padding cells)
core_clk    earliest       ``u_core.u_lane1.u_ctx_former.g_stream[0].pixels[0]_reg/CLK``
core_clk    latest         ``u_core.u_lane0.u_row_store.g_buffer[2].u_buffer.u_macro/A_CLK``
core_clk    sink slew      ``u_core.u_lane0.u_ctx_former.ltp_row_reg/CLK``
core_clk    tree slew      ``clk_trunk_0_buf/A``, driven by the pad
core_clk    widest net     ``clknet_0__07502_``
byte_clk    earliest       ``u_core.u_lane0.u_coder.u_bytes.write_index_seen[1]_reg/CLK``
byte_clk    latest         ``u_core.u_lane0.u_coder.u_bytes.read_index[5]_reg/CLK``
byte_clk    tree slew      ``clk_byte_root_buf/A``, driven by the divider's buffer
pix_clk     latest         ``u_core.u_reset_ctrl.u_running_sync.q_reg/CLK``
pix_clk     sink slew      ``u_core.u_pix_in.pix_ready_reg/CLK``
spi_sclk    latest         ``u_core.u_spi_slave.wr_data[5]_reg/CLK``
==========  =============  ==================================================================

``checks/clock_skew.tcl`` reads the extraction at its nominal
capacitance and gives 2.642, 2.994 and 0.352 ns for ``core_clk`` and
2.570, 3.244 and 0.674 ns for ``byte_clk``, the README's figures. A copy
of the report with the slow unit set to 1 gave these values to the
picosecond, and the divider at 0.842 ns. Sign-off's slow capacitance
adds 68 to 103 ps to these arrivals. At that capacitance ``byte_clk``
reads 0.705 ns of skew and ``core_clk`` 3.089 ns of insertion (bounds
0.6 and 3.5 ns). The typical sink slew, 87.5 ps, equals sign-off's
clock-pin slew of ``rel6`` (87.458 ps).

3. Clock power at the virus workload
------------------------------------

Sign-off's power item gives 60.13 mW for the run ``test=workload`` in
``func`` at ``typ_1p20V_25C``, with activity from its own simulation of
that run without cell delays, so glitch power is left out. Its
typical extraction equals ``6_final.spef`` line for line apart from the
date. It splits the total into clock 15.64, sequential 12.89,
combinational 5.22, macro 14.19 and pad 12.18 mW. Its instance table
(``build/signoff/jbe_chip/power/instances.tsv``) and group list
(``clocks.log`` beside it) show the clock group: 3,329 instances. The
four clock pads among them (``u_pad_core_clk``, ``u_pad_pix_clk``,
``u_pad_spi_sclk`` and ``u_pad_bo_clk``) are counted as pad power. The
other 3,325 are exactly the clock cells of section 1, and their powers
add up to 15.6445 mW, sign-off's clock figure.

``checks/power_runs.sh``, run by ``make checks`` of ``rel6``, gives
49.16 mW of core power for the same run, pads left out. Its
``checks/power_report.tcl`` session reads the kit's typical Liberty,
``6_final.spef`` and the Verilator activity of the virus window
(2,267 to 353,529 ns), and reports 16.1 mW in its clock group. It reads
the SDC without propagating the clocks, so the clock pins see ideal
slews. A copy of that script with ``set_propagated_clock`` added, on
the same inputs, gave 16.0 mW.

The table splits each of these clock figures by clock, from the
instance tables (``POWER_TABLE``) added up over the cells of section 1.
All figures are at the typical corner.

==========================  ==============  ===================  ===================
Clock                       Sign-off (mW)   Own, ideal (mW)      Own, propagated
                                                                 (mW)
==========================  ==============  ===================  ===================
core_clk tree buffers       9.633           9.902                9.823
core_clk padding            4.711           4.812                4.786
core_clk gates              0.643           0.655                0.647
core_clk dummy loads        0.127           0.128                0.127
core_clk                    15.113          15.497               15.384
byte_clk                    0.213           0.217                0.216
pix_clk                     0.317           0.325                0.322
spi_sclk                    0.001           0.043                0.043
All clocks                  15.645          16.082               15.965
``bo_clk`` pad (pad power)  4.893           --                   --
==========================  ==============  ===================  ===================

Of sign-off's 15.645 mW, 9.863 mW are internal and 5.780 mW switching.
The padding takes 30% of the clock network's power and a fifth of the
``core_clk`` cell area (11,095 of 54,623 um2). The forwarded byte
clock's 16 mA pad draws another 4.89 mW at 68.5 MHz into the 5 pF board
load, counted with the pads.

The padding alone draws 4.71 mW in sign-off's figure (3.236 mW internal,
1.474 mW switching) and 4.81 mW in the project's. The padding cells sit
ahead of the gates, taps and SRAM buffers and switch on every core clock
edge: each padding net toggles 96,237 times in the 351.262 us window of
the project's activity, 2 per 7.3 ns cycle. The planning estimate of
about 3.7 mW took about 10 fJ a transition in ``sg13g2_buf_2`` plus its
load, two transitions a cycle at 137 MHz, from the kit's typical
Liberty, for 1,181 cells. The measured figure is 27% higher for two
reasons, while the cell energy holds:

* there are 1,223 padding cells, not 1,181;
* each drives 6.11 fF on average (3.27 fF of pins and 2.84 fF of wire,
  typical extraction), which adds 0.5 C V^2 = 4.40 fJ a transition at
  1.2 V to about 10 fJ of internal energy (typical Liberty of
  ``sg13g2_buf_2``: 9.2 to 10.7 fJ for input slews up to 0.17 ns and
  loads up to 47 fF).

That is 14.1 to 14.4 fJ a transition, or 3.85 to 3.93 uW a cell at 274
million transitions a second. The padding's own share of the virus
power is thus 4.7 to 4.8 mW.

The table gives the corner, parasitics and activity of each power
figure above.

==========================  ============  =====================  ==========================================  ==========
Figure                      Liberty       Parasitics             Activity                                    Clocks
==========================  ============  =====================  ==========================================  ==========
Sign-off, 15.64 mW          typical       its own, equal to      its own simulation of ``test=workload``     its own
                                          ``6_final.spef``       without cell delays
Own, ideal, 16.08 mW        typical       ``6_final.spef``       Verilator SAIF of ``test=workload``,        ideal
                                                                 virus window 351.262 us
Own, propagated, 15.96 mW   typical       ``6_final.spef``       same                                        propagated
Estimate, 3.7 mW padding    typical       none                   two transitions a cycle at 137 MHz          --
==========================  ============  =====================  ==========================================  ==========

4. Release 1.1
--------------

The same report on ``rel7``'s final database and extraction gives the
clock cells below, the same at every corner. The 55 padding cells sit
at the roots of 15 taps (47 cells, at most five in a chain) and in
front of three gates (8 cells). The four antenna diodes on the east
lane net count as loads.

==========  ========  ======================  =====  ========
Clock       Class     Cell                    Count  Area um2
==========  ========  ======================  =====  ========
core_clk    buffer    ``sg13g2_buf_16``          24   1,088.6
core_clk    buffer    ``sg13g2_buf_8``        1,384  32,644.7
core_clk    padding   ``sg13g2_buf_2``           55     499.0
core_clk    gate      ``sg13g2_slgcp_1``        259   7,988.8
core_clk    load      ``sg13g2_inv_1``          371   2,019.4
core_clk    load      ``sg13g2_inv_2``           15     108.9
core_clk    load      ``sg13g2_antennanp``        4      21.8
byte_clk    buffer    ``sg13g2_buf_16``           3     136.1
byte_clk    buffer    ``sg13g2_buf_8``           16     377.4
byte_clk    gate      ``sg13g2_slgcp_1``          3      92.5
byte_clk    mux       ``sg13g2_mux2_2``           1      20.0
byte_clk    load      ``sg13g2_inv_1``            4      21.8
==========  ========  ======================  =====  ========

``pix_clk`` and ``spi_sclk`` are unchanged (29 and 34 cells). The
``core_clk`` network falls from 3,230 cells and 54,622.5 um2 to 2,112
cells and 44,371.2 um2, and its buffers from 2,628 to 1,463.

The arrivals from the pad follow, in ns, with the sign-off
capacitance units of each corner (slow 1.12, fast 0.88).

==========  ======  ======  ========  ========  =========  =========  =========  ======
Clock       Corner  Levels  Earliest  Latest    Skew (ns)  Sink slew  Tree slew  Fanout
                            (ns)      (ns)                 (ps)       (ps)
==========  ======  ======  ========  ========  =========  =========  =========  ======
core_clk    slow    11-14   2.398     2.762     0.364      152.3      220.3      10
core_clk    typ     11-14   1.498     1.723     0.225      95.6       135.3      10
core_clk    fast    11-14   0.984     1.134     0.150      62.8       105.0      10
byte_clk    slow    10-11   2.599     2.822     0.223      77.7       440.8      6
byte_clk    typ     10-11   1.636     1.777     0.141      48.1       275.0      6
byte_clk    fast    10-11   1.082     1.177     0.094      31.0       171.6      6
==========  ======  ======  ========  ========  =========  =========  =========  ======

The fanout of 10 is ``clk_lane_east`` with six padding buffers and four
antenna diodes, which sign-off leaves out of the limit. At the nominal
capacitance ``checks/clock_skew.tcl`` gives 2.329, 2.672 and 0.343 ns
for ``core_clk`` and 2.531, 2.751 and 0.220 ns for ``byte_clk``.

Sign-off's power item gives 56.13 mW for ``test=workload`` (``rel6``:
60.13 mW): clock 11.68, sequential 12.89, combinational 5.19, macro
14.19 and pad 12.18 mW. Split over the clock cells with its instance
table, at the typical corner:

==========================  ==============  ==============
Clock                       ``rel6`` (mW)   ``rel7`` (mW)
==========================  ==============  ==============
core_clk tree buffers       9.633           10.153
core_clk padding            4.711           0.346
core_clk gates              0.643           0.638
core_clk dummy loads        0.127           0.067
core_clk                    15.113          11.203
byte_clk                    0.213           0.154
pix_clk                     0.317           0.319
spi_sclk                    0.001           0.001
All clocks                  15.645          11.678
==========================  ==============  ==============

The clock network draws 3.97 mW less, nearly all of it the padding
that was removed. The tree buffers draw 0.52 mW more. Eight of the
``sg13g2_buf_16`` are new: two gate lane buffers, four more gate taps
and two more register taps where one was split in three.

Release run ``rel8`` (``runs/release.rst``, section 9) has the same
tree stage with bin spreading after it and ``pix_ready``'s register on
the first ``pix_clk`` buffer's net. The same report on its final
database and extraction gives the ``core_clk`` and ``byte_clk`` cells of
``rel7`` less the four antenna diodes (``core_clk`` 2,108 cells,
44,349.4 um2, 55 padding cells, 259 gates, largest clock fanout 8),
and ``pix_clk`` 28 cells instead of 29: three ``sg13g2_buf_16`` (the
first buffer, the leaf tap and the capture registers' buffer) where
``rel7`` had four (the first buffer, the tap and two fanout splits).

==========  ======  ======  ========  ========  =========  =========  =========  ======
Clock       Corner  Levels  Earliest  Latest    Skew (ns)  Sink slew  Tree slew  Fanout
                            (ns)      (ns)                 (ps)       (ps)
==========  ======  ======  ========  ========  =========  =========  =========  ======
core_clk    slow    11-14   2.416     2.691     0.276      146.6      219.8      8
core_clk    fast    11-14   1.001     1.111     0.110      60.6       106.5      8
byte_clk    slow    10-11   2.620     2.873     0.253      82.7       428.1      6
byte_clk    fast    10-11   1.087     1.212     0.124      34.2       166.6      6
pix_clk     slow    1-5     0.468     1.036     0.568      62.1       162.1      8
pix_clk     fast    1-5     0.194     0.435     0.241      34.1       67.4       8
==========  ======  ======  ========  ========  =========  =========  =========  ======

``pix_clk``'s spread is that of the port registers, which take the
clock first for pin timing, against the leaf tree; sign-off holds the
nine of them apart (``[[timing.offset]]``) and its port skew is
0.166 ns. Sign-off's power item gives 56.10 mW for ``test=workload``:
clock 11.64, sequential 12.89, combinational 5.19, macro 14.19 and pad
12.18 mW. The clock network's share by clock at the typical corner is
``core_clk`` 11.181 mW (tree buffers 10.133, padding 0.342, gates
0.639, dummy loads 0.067), ``byte_clk`` 0.161, ``pix_clk`` 0.299 and
``spi_sclk`` 0.001 mW, 11.642 mW in all: 4.00 mW below ``rel6``.

Release run ``rel10`` (``runs/release.rst``, section 11) places the
cells on the state macros' pins beside the pins (``macro_fence.rst``),
and the tree builder then built a ``core_clk`` tree of 13 to 15
levels instead of 11 to 14. The same report on its final database and
extraction:

==========  ========  ======================  =====  ========
Clock       Class     Cell                    Count  Area um2
==========  ========  ======================  =====  ========
core_clk    buffer    ``sg13g2_buf_16``          26   1,179.4
core_clk    buffer    ``sg13g2_buf_8``        1,352  31,889.9
core_clk    padding   ``sg13g2_buf_2``           87     789.3
core_clk    gate      ``sg13g2_slgcp_1``        259   7,988.8
core_clk    load      ``sg13g2_inv_1``          336   1,828.9
core_clk    load      ``sg13g2_inv_2``           15     108.9
byte_clk    buffer    ``sg13g2_buf_16``           3     136.1
byte_clk    buffer    ``sg13g2_buf_8``           16     377.4
byte_clk    gate      ``sg13g2_slgcp_1``          3      92.5
byte_clk    mux       ``sg13g2_mux2_2``           1      20.0
byte_clk    load      ``sg13g2_inv_1``            3      16.3
==========  ========  ======================  =====  ========

``core_clk`` has 2,075 cells and 43,785.1 um2, 87 of them padding
(target 100); ``pix_clk`` 29 cells and ``spi_sclk`` 34.

==========  ======  ======  ========  ========  =========  =========  =========  ======
Clock       Corner  Levels  Earliest  Latest    Skew (ns)  Sink slew  Tree slew  Fanout
                            (ns)      (ns)                 (ps)       (ps)
==========  ======  ======  ========  ========  =========  =========  =========  ======
core_clk    slow    13-15   2.414     2.776     0.362      104.0      221.5      8
core_clk    typ     13-15   1.526     1.732     0.206      65.0       182.1      8
core_clk    fast    13-15   1.018     1.156     0.137      42.9       154.3      8
byte_clk    slow    10-11   2.829     3.082     0.253      103.0      465.6      6
byte_clk    typ     10-11   1.813     1.981     0.168      64.3       287.7      6
byte_clk    fast    10-11   1.222     1.339     0.117      41.5       192.9      6
==========  ======  ======  ========  ========  =========  =========  =========  ======

Sign-off's power item gives 54.86 mW for ``test=workload``: clock
11.19, sequential 12.85, combinational 4.45, macro 14.18 and pad 12.19
mW. The clock network's share by clock at the typical corner is
``core_clk`` 10.724 mW (tree buffers 9.554, padding 0.483, gates 0.638,
dummy loads 0.049), ``byte_clk`` 0.176 and ``pix_clk`` 0.291 mW: 4.45
mW below ``rel6``'s clock network by sign-off's figure. The padding
draws 0.14 mW more than in ``rel8`` and the tree buffers 0.58 mW less.

5. Commands
-----------

The reports were made from the repository root on ``rel6``'s build
folder, with the Makefile's ``SLOW_LIBS``, ``TYP_LIBS`` and
``FAST_LIBS`` as ``LIBS`` (one corner a session):

::

    CLOCK_DB=build/jbe_chip/final.odb \
    SPEF_FILE=build/jbe_chip/orfs/results/ihp-sg13g2/jbe_chip/base/6_final.spef \
    SDC_FILE=constraints/jbe_chip.func.sdc CORNER=slow LIBS="$SLOW_LIBS" \
        openroad -no_init -no_splash -threads 1 -exit checks/clock_report.tcl

The fast corner takes ``CORNER=fast LIBS="$FAST_LIBS"``. The power
split takes ``CORNER=typ LIBS="$TYP_LIBS"`` and
``POWER_TABLE=build/signoff/jbe_chip/power/instances.tsv`` for
sign-off's figure, or ``POWER_TABLE=build/jbe_chip/power/workload_instances.tsv``
for the project's (written by ``make checks`` of ``rel6``). A session
takes about 30 s. The earlier interface (``CLOCK_DB``, ``SDC_FILE``,
``SLOW_LIBS``, optional ``SPEF_FILE``) still works and now reads the
slow corner's capacitance unit. Without ``SPEF_FILE`` the wires are
estimated from placement with ``flow/set_rc.tcl``, and ``cts.odb`` of
``rel6`` ran that way.

The report fails with a ``FAIL`` line and exit status 1 when a figure
cannot be computed. Three bad inputs showed it:

::

    FAIL clock_report: clock bo_clk has no network to trace
    FAIL clock_report: power table not read (3320 clock cells without power, first clk_trunk_0_buf)
    FAIL clock_report: design not loaded (C_UNIT of .../parasitics/fast_1p32V_m40C.spef is not 1 PF (no nominal extraction))

The first asked for ``CLOCKS="core_clk bo_clk"``, the second gave the
first 1,999 lines of the instance table, and the third gave sign-off's
fast extraction, which already carries its 0.88 pF unit.

6. Not checked
--------------

Clock power was computed only at the typical corner, from the two
instance tables. Why sign-off's activity gives 0.44 mW less clock power
than the project's on the same extraction (switching 5.78 against
6.04 mW) was not traced, and sign-off's activity run was not examined.
The ``shift`` and ``bist`` modes were not recorded. In ``shift`` the
byte registers take ``core_clk`` through the mux, and the divider
register then counts among ``core_clk``'s sinks.
