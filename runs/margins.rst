Timing margins of runs rel6 and rel7
====================================

1. Margins by path class
------------------------

The margins below are the worst slack of each class of path in
``rel6``'s sign-off timing, one session per mode and corner with
extracted parasitics and 5% OCV. They are read from the slack lines of
the sign-off command's timing tables
(``build/signoff/jbe_chip/timing/MODE/CORNER/sta.tsv``), which give
every timed endpoint with its slack and the startpoint of its worst
path. A path is counted as clock to clock when it runs between two
pins of the core, as an input path when it starts at a port and as an
output path when it ends at one. Recovery and removal checks on the
reset pins are counted apart. The worst of each mode and corner equals
``report.json`` of ``rel6`` to the femtosecond.

The setup margins follow, in ns. ``bist`` gives the ``func`` figures in
every class and corner.

=====  ======  ==============  ======  =======  ========  =====
Mode   Corner  Clock to clock  Inputs  Outputs  Recovery  Worst
=====  ======  ==============  ======  =======  ========  =====
func   slow    +0.017          +1.419  +0.005   +1.927    +0.005
func   typ     +2.332          +1.937  +1.894   +3.965    +1.894
func   fast    +2.714          +2.262  +2.783   +5.116    +2.262
shift  slow    +5.818          +3.944  +0.583   +1.501    +0.583
shift  typ     +6.393          +5.247  +3.204   +3.860    +3.204
shift  fast    +6.726          +5.983  +4.531   +5.164    +4.531
bist   slow    +0.017          +1.419  +0.005   +1.927    +0.005
bist   typ     +2.332          +1.937  +1.894   +3.965    +1.894
bist   fast    +2.714          +2.262  +2.783   +5.116    +2.262
=====  ======  ==============  ======  =======  ========  =====

In ``shift`` the port paths are bounded by one core clock period
(7.299 ns) instead of the specification's port timing, and the path
from the ``core_clk`` pin to the ``bo_clk`` pin through the test clock
mux has +1.808, +4.119 and +5.132 ns at the slow, typical and fast
corners.

The hold margins follow, in ns. ``shift`` times hold only between
registers, because its port paths and resets carry no hold check.

=====  ======  ==============  ======  =======  =======  =====
Mode   Corner  Clock to clock  Inputs  Outputs  Removal  Worst
=====  ======  ==============  ======  =======  =======  =====
func   slow    +0.043          +0.592  +1.193   +0.717   +0.043
func   typ     +0.064          +0.328  +0.512   +0.389   +0.064
func   fast    +0.009          +0.197  +0.187   +0.205   +0.009
shift  slow    +0.149          --      --       --       +0.149
shift  typ     +0.104          --      --       --       +0.104
shift  fast    +0.073          --      --       --       +0.073
bist   slow    +0.043          +0.592  +1.193   +0.717   +0.043
bist   typ     +0.064          +0.328  +0.512   +0.389   +0.064
bist   fast    +0.009          +0.197  +0.187   +0.205   +0.009
=====  ======  ==============  ======  =======  =======  =====

The limiting path of each class in ``func`` is listed below, at the
corner where it is smallest.

=======  ===============  ======  ==================================================================================================================
Check    Class            Corner  Path
=======  ===============  ======  ==================================================================================================================
setup    clock to clock   slow    ``u_core.u_lane0.u_coder.u_state.u_macro/A_DOUT[18]`` to ``u_core.u_lane0.u_coder.u_forward.read_word[18]_reg/D``
setup    inputs           slow    ``pix_page_start`` to ``u_core.u_lane0.u_row_store.buffer_data[0][1]_reg/SCD``
setup    outputs          slow    ``u_core.u_pix_in.pix_ready_reg/Q`` to ``pix_ready``
setup    recovery         slow    ``u_core.u_reset_ctrl.u_core_rst_sync.q_reg/Q`` to ``u_core.u_clk_div2.divided_reg/RESET_B``
hold     clock to clock   fast    ``u_core.u_lane1.u_coder.u_interval.word[24]_reg/Q`` to ``u_core.u_lane1.u_coder.u_state.u_macro/B_DIN[24]``
hold     inputs           fast    ``pix_data[3]`` to ``u_core.u_async_fifo.entries[0][5]_reg/SCD``
hold     outputs          fast    ``u_core.u_byte_out.bo_valid_reg/Q`` to ``bo_valid``
hold     removal          fast    ``u_core.u_reset_ctrl.byte_rst_q_reg/Q`` to ``u_core.u_lane0.u_coder.u_bytes.read_index[0]_reg/RESET_B``
=======  ===============  ======  ==================================================================================================================

A table line gives only the worst path of its endpoint. An input path
into an endpoint whose worst path starts at a register is therefore
counted under clock to clock.

2. Margins by path group
------------------------

The timer groups paths by their capture clock, with ``path`` for the
paths under a maximum delay and ``asynchronous`` for recovery and
removal. The worst slack of each group in ``func``, in ns, is taken from
the sign-off setup and hold reports (``setup.rpt``, ``hold.rpt`` in the
same folders). ``bist`` gives the same figures.

================  =======  =======  =======  ======  ======  ======
Group             Setup    Setup    Setup    Hold    Hold    Hold
                  slow     typ      fast     slow    typ     fast
================  =======  =======  =======  ======  ======  ======
``core_clk``      +0.017   +2.809   +3.300   +0.043  +0.064  +0.009
``byte_clk``      +1.692   +2.332   +2.714   +0.342  +0.209  +0.138
``bo_clk``        +4.728   +5.986   +6.684   +1.193  +0.512  +0.187
``pix_clk``       +0.005   +1.894   +2.783   +0.346  +0.177  +0.092
``spi_sclk``      +14.218  +17.154  +18.668  +0.347  +0.201  +0.107
``path``          +0.756   +1.937   +2.262   --      --      --
``asynchronous``  +1.927   +3.965   +5.116   +0.717  +0.389  +0.205
================  =======  =======  =======  ======  ======  ======

In ``shift`` the groups are ``core_clk`` (setup +17.521, +18.355,
+18.850 ns, hold +0.149, +0.104, +0.073 ns), ``pix_clk`` (setup
+18.117, +18.757, +19.137 ns, hold +0.346, +0.177, +0.092 ns),
``spi_sclk`` (setup +19.879, +19.861, +19.825 ns, hold +0.347, +0.201,
+0.107 ns) and ``path`` (setup +0.583, +3.204, +4.531 ns), at the slow,
typical and fast corners.

3. Output pad of pix_ready
--------------------------

``pix_ready`` closes setup with 5 ps at the slow corner. Its register
takes ``pix_clk`` 0.589 ns after the clock edge at the port, its Q
reaches the pad's input (``c2p``) 0.530 ns later with a slew of
0.286 ns, and the 16 mA pad (``sg13g2_IOPadOut16mA``) takes 3.656 ns
with the late derate into the 5 pF board load, out of the 4.78 ns that
the 5.0 ns output delay and 0.22 ns of uncertainty leave.

The kit's Liberty gives the pad and its 30 mA counterpart
(``sg13g2_IOPadOut30mA``) the figures below, at 5 pF and at the slew
that ``rel6`` has at ``c2p`` (0.286, 0.185 and 0.125 ns at the slow,
typical and fast corners), interpolated between the tables' 3 and 7 pF
columns. The I/O supply is 3.0, 3.3 and 3.6 V at the three corners.

=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                 Slow        Slow        Typical     Typical     Fast        Fast
                                       16 mA       30 mA       16 mA       30 mA       16 mA       30 mA
=====================================  ==========  ==========  ==========  ==========  ==========  ==========
Delay ``c2p`` to ``pad``, rise (ns)    3.481       3.618       2.076       2.198       1.454       1.566
Delay ``c2p`` to ``pad``, fall (ns)    3.261       3.451       1.758       1.894       1.135       1.239
Output transition, rise (ns)           2.084       1.550       1.368       1.042       0.978       0.766
Output transition, fall (ns)           2.024       1.852       1.306       1.236       0.940       0.918
``c2p`` capacitance (fF)               37.1        37.1        39.2        39.2        41.8        41.8
``pad`` max_capacitance (pF)           2.095       2.628       4.213       4.532       6.496       9.694
IOVDD internal energy, rise (pJ)       4.9         7.8         6.1         9.9         7.5         12.5
IOVDD internal energy, fall (pJ)       8.3         34.8        10.9        46.8        14.3        62.0
Edge current into 5 pF, rise (mA)      5.8         7.7         9.6         12.7        14.7        18.8
Edge current into 5 pF, fall (mA)      5.9         6.5         10.1        10.7        15.3        15.7
=====================================  ==========  ==========  ==========  ==========  ==========  ==========

The transitions run from 10% to 90% of the swing, so the edge current
is the average over that part of the edge, I = C dV/dt = 5 pF times
0.8 of the I/O supply over the transition time. Charging and
discharging the board load takes C V^2 = 45.0, 54.4 and 64.8 pJ per
cycle from IOVDD at the three corners with either pad. At typical, one
transition thus costs 35.7 pJ with the 16 mA pad and 55.5 pJ with the
30 mA pad. ``pix_ready`` switches seldom: its pad draws 2.1 uW in
sign-off's power figure of the virus run.

Both cells have an area of 14,400 um2 and the Liberty footprint
``inout``. In the kit's I/O LEF both are ``CLASS PAD OUTPUT``,
80 x 180 um on site ``sg13g2_ioSite``, with the same pins and pin
shapes, so the 30 mA pad fits the 16 mA pad's position unchanged, and
the register sees the same load.

The 30 mA pad was put in place of ``u_pad_pix_ready`` in a timing
session on ``rel6``'s final database and extraction, one corner a
session, without writing the database. The 16 mA pad there gives
sign-off's slack at each corner.

======  ===================  ===================  ======
Corner  16 mA, setup (ns)    30 mA, setup (ns)    Change
======  ===================  ===================  ======
slow    +0.005               -0.138               -0.144
typ     +1.894               +1.766               -0.128
fast    +2.783               +2.664               -0.118
======  ===================  ===================  ======

The change is not recommended. The 30 mA pad's faster edge does not
make it earlier: its 50% point at 5 pF comes 0.10 to 0.19 ns later at
every corner and edge, so setup at the slow corner would fail by 0.138 ns. It
also takes 55% more energy a transition, up to 33% more edge current
on a rising edge, and four times the internal energy on a falling edge,
and 5 pF stays above its ``max_capacitance`` at the slow and typical
corners, as for the 16 mA pad. Margin for ``pix_ready`` has to come
from the register side, where the clock takes 0.589 ns to the register
(0.298 ns to the pad's output and two ``sg13g2_buf_16``) and the
register 0.520 ns to its Q.

4. Release 1.1
--------------

The table compares the worst slack of each path group in ``func``
between ``rel6`` and ``rel7``, in ns, from the path group lines of the
sign-off setup and hold reports (``setup.rpt``, ``hold.rpt``) of each
run. ``bist`` gives the same figures in both runs.

================  ========  ========  ========  ========  ========  ========
Group             Setup     Setup     Setup     Hold      Hold      Hold
                  slow      slow      typ       fast      fast      typ
                  ``rel6``  ``rel7``  ``rel7``  ``rel6``  ``rel7``  ``rel7``
================  ========  ========  ========  ========  ========  ========
``core_clk``      +0.017    +0.185    +2.826    +0.009    +0.006    +0.072
``byte_clk``      +1.692    +1.929    +2.478    +0.138    +0.100    +0.182
``bo_clk``        +4.728    +4.791    +6.018    +0.187    +0.138    +0.408
``pix_clk``       +0.005    +0.004    +1.894    +0.092    +0.084    +0.163
``spi_sclk``      +14.218   +14.496   +17.318   +0.107    +0.111    +0.205
``path``          +0.756    +0.986    +1.940    --        --        --
``asynchronous``  +1.927    +2.298    +4.151    +0.205    +0.392    +0.690
================  ========  ========  ========  ========  ========  ========

The register paths of ``core_clk`` gained 168 ps of setup, since the
tree no longer holds the padded gate branches late, and the worst of
them is now lane 0's MQ coder (``u_code.count[0]_reg`` to
``u_code.held[0]_reg``, +0.185 ns). The chip's worst setup path is
still ``pix_ready``'s output, 1.8 ps less than in ``rel6``, and its
worst hold path is lane 1's row store address to its row buffer
macro (``u_core.u_lane1.u_row_store.write_address[1]_reg`` to
``g_buffer[1].u_buffer.u_macro``, +0.006 ns at the fast corner), 3 ps
less than ``rel6``'s worst. Those two margins were not recovered. The
16 mA pad stays on ``pix_ready`` (section 3).

5. Hold on placement estimates and on extraction
-------------------------------------------------

The repair stage's fast-corner hold session (``flow/hold_fast.tcl``)
repaired hold to 0.1 ns on placement estimates in ``rel7``, and its
check after the reroute read +0.006 ns on the extraction. The gap is
at the macros' inputs. ``checks/hold_estimate.tcl`` times one routed
database at the fast corner on placement estimates and then on its
extraction, with ``constraints/jbe_chip.func.sdc``. On ``rel7``'s
repaired database (``5_4_eco_1.odb`` with ``5_4_eco_1.spef``) the worst
hold is +0.100 ns on estimates and +0.006 ns extracted. Of the 98
endpoints under 0.1 ns extracted, 32 are SRAM inputs, and the four
under 50 ps are all SRAM inputs, which the estimates put 0.07 to
0.13 ns higher:

=========================================================  =========  =========
Endpoint (fast corner)                                     Extracted  Estimate
=========================================================  =========  =========
lane 1 row buffer 1 ``A_ADDR[1]``                          +0.006     +0.122
lane 1 state macro ``B_DIN[26]``                           +0.019     +0.144
lane 1 state macro ``B_DIN[27]``                           +0.027     +0.144
lane 1 row buffer 1 ``A_ADDR[2]``                          +0.037     +0.135
=========================================================  =========  =========

On the first of them, the launching register's clock comes 0.187 ns
earlier on the extraction than on the estimates and the macro's clock
pin 0.200 ns earlier, so the clocks cancel. The data path from the
register's Q to ``A_ADDR[1]`` takes 0.440 ns extracted against
0.549 ns on estimates, and 0.092 ns of that lies between the outputs
of the placement's macro-crossing buffer ``place11622`` and of
``place11621``, which it drives over a net of 0.127 pF on estimates
and 0.084 pF extracted: 0.193 ns on estimates, 0.101 ns extracted. The platform's estimate
gives every signal wire 2.07 ohm/um, between Metal2 and Metal3, while
the router takes such a crossing on Metal4 or Metal5, at 0.63 and
0.68 ohm/um (``setRC.tcl`` of the platform), so the estimate
overstates a long net's delay. For setup that is pessimistic; for hold
it hides the miss.

``HOLD_EXTRACTED=1`` (``3525346``; off by default) makes
each repair round's fast hold session read the extraction of the
round's routed input over the placement estimates, so that only the
nets that the round's repair step made or split keep estimates. Such a
split net keeps its old extraction (the timer warns on 231 nets in
``hx1``, ``STA-1651``), and the check after the reroute judges the
result on a fresh extraction. Trial ``hx1`` ran the repair stage with
it on ``rel7``'s routed database (six threads, ``c91672e``), trial
``hx2`` on ``rel8``'s (six threads, ``c91672e``); ``rel7`` and ``rel8``
ran their repair stages on eight threads without it. Each column gives
round 1 of the repair stage.

=====================================  ===========  ===========  ===========  ===========
Figure                                 ``rel7``     ``hx1``      ``rel8``     ``hx2``
=====================================  ===========  ===========  ===========  ===========
Routed input                           ``rel7``     ``rel7``     ``rel8``     ``rel8``
Fast hold session reads                estimates    extraction   estimates    extraction
Worst hold there before repair         +0.058 ns    +0.001 ns    +0.050 ns    -0.017 ns
Endpoints under 0.1 ns there           6            133          7            110
Delay cells (``hold*``) after repair   559          689          541          650
Setup after the reroute (slow)         +0.003 ns    +0.007 ns    +0.126 ns    +0.125 ns
Hold after the reroute (fast)          +0.006 ns    +0.072 ns    -0.008 ns    +0.056 ns
Pins over a limit, router, antennas    0, 0, 0      0, 0, 0      0, 0, 0      0, 0, 0
Round verdict                          clean        clean        over         clean
=====================================  ===========  ===========  ===========  ===========

The worst hold after ``rel7``'s reroute is lane 1's row store address
into row buffer 1, and after ``rel8``'s lane 1's context former address
into the same macro (``A_ADDR[1]``). The session that reads the
extraction mends 110 to 133 endpoints, with 109 to 130 more delay
cells than the session on estimates, and leaves 56 to 72 ps of hold
after the reroute, with no setup given away. ``rel8``'s second round read the
missed endpoint on estimates again, above its 0.1 ns margin (worst
+0.100 ns before repair). Its second round passed by the luck of the
reroute, with +0.010 ns (section 6). The release run of release 1.1,
``rel8``, was started before the trials and is built without the
option, which therefore stays off by default, so that ``make signoff``
runs the release's flow. Run ``rel9`` (``cce8a75``, where the option
was briefly the default) took the whole flow with it on from a clean
clone: one repair round, hold +0.056 ns at the fast corner and
``SIGNOFF PASS`` (``runs/release.rst``, section 10).

6. Release run rel8
-------------------

The table compares the worst slack of each path group in ``func``
between ``rel6``, ``rel7`` and ``rel8``, in ns, from the path group lines
of the sign-off setup and hold reports of each run. ``bist`` gives the
same figures.

================  ========  ========  ========  ========  ========  ========  ========
Group             Setup     Setup     Setup     Setup     Hold      Hold      Hold
                  slow      slow      slow      typ       fast      fast      fast
                  ``rel6``  ``rel7``  ``rel8``  ``rel8``  ``rel6``  ``rel7``  ``rel8``
================  ========  ========  ========  ========  ========  ========  ========
``core_clk``      +0.017    +0.185    +0.206    +2.849    +0.009    +0.006    +0.010
``byte_clk``      +1.692    +1.929    +1.123    +2.530    +0.138    +0.100    +0.099
``bo_clk``        +4.728    +4.791    +4.978    +6.122    +0.187    +0.138    +0.154
``pix_clk``       +0.005    +0.004    +0.125    +1.969    +0.092    +0.084    +0.131
``spi_sclk``      +14.218   +14.496   +14.509   +17.327   +0.107    +0.111    +0.104
``path``          +0.756    +0.986    +0.986    +1.942    --        --        --
``asynchronous``  +1.927    +2.298    +2.303    +4.184    +0.205    +0.392    +0.390
================  ========  ========  ========  ========  ========  ========  ========

``pix_ready``'s register now takes the first ``pix_clk`` buffer's net
itself (``db1d88d``, design review I23), and its output path gained
121 ps: +0.125 ns at the slow corner against +0.004 ns in ``rel7``. It
is still the chip's worst setup path (sign-off's chip-wide figure
+0.124 ns); the worst ``core_clk`` register path has +0.206 ns. The
worst hold is +0.010 ns at
the fast corner in ``core_clk``, 1 ps above ``rel6``'s and 4 ps above
``rel7``'s; it was repaired in the repair stage's second round (section
5). ``byte_clk``'s setup fell from +1.929 to +1.123 ns: its worst path
is ``bo_stall`` into the enable of a byte path clock gate
(``_26284_``), whose last gate, ``sg13g2_and2_1``, drives 250 fF in
1.35 ns at the slow corner. Against release 1.0, every group keeps or
gains its margin but ``byte_clk``'s setup (0.57 ns less, 1.12 ns left)
and the fast-corner hold of ``byte_clk``, ``bo_clk`` and ``spi_sclk``
(39, 33 and 3 ps less, at least 0.099 ns left).

7. Commands
-----------

The class tables were made with this program on each ``sta.tsv``:

::

    awk -F'\t' '
    $1 == "slack" {
        class = ($3 ~ /recovery|removal/) ? "reset" : ($6 !~ /\//) ? (($7 !~ /\//) ? "through" : "outputs") : ($7 !~ /\//) ? "inputs" : "clocks"
        key = $2 " " class
        if (!(key in worst) || $5 + 0 < worst[key]) { worst[key] = $5 + 0; path[key] = $7 " > " $6 }
    }
    END { for (key in worst) printf "%s %+.3f %s\n", key, worst[key], path[key] }' sta.tsv

The group table takes the first slack after each ``Path Group:`` line
of ``setup.rpt`` and ``hold.rpt``. The pad figures were read from
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_{slow_1p08V_3p0V_125C,typ_1p2V_3p3V_25C,fast_1p32V_3p6V_m40C}.lib``,
whose tables for these two cells equal the platform's copies that the
flow reads, and the LEF from ``sg13g2_io/lef/sg13g2_io.lef``. The
interpolated delays times the 1.05 derate equal the timer's pad delays
to 1 ps. The timing session read the Makefile's Liberty of the corner,
``final.odb``, ``6_final.spef`` with the corner's capacitance unit and
``constraints/jbe_chip.func.sdc`` with propagated clocks, then ran:

::

    report_checks -to [get_ports pix_ready] -path_delay max -fields {slew cap input_pins}
    replace_cell u_pad_pix_ready sg13g2_IOPadOut30mA
    report_checks -to [get_ports pix_ready] -path_delay max -fields {slew cap input_pins}

8. Not checked
--------------

Only ``pix_ready`` was tried with the 30 mA pad, and only for setup in
``func``. Its hold (+4.016 ns at the slow corner) and the other output
pads were not checked with the 30 mA pad. The edge currents are
averages from the Liberty transition times, not simulated peak
currents, and the pad's effect on the I/O supply pairs was not
analysed.

``checks/hold_estimate.tcl`` was run on ``rel7``'s repaired database
only, at the fast corner, and its failure was seen once, on missing
inputs (``FAIL hold_estimate: design not loaded``). Trials ``hx1`` and
``hx2`` ran one repair round each on six threads; ``hx1`` was not taken
further, and ``hx2`` was taken through the final report and
``make timing`` but not through sign-off. The nets that a round's
repair step splits keep their old extraction in the fast hold session;
how far that moves its repair was not measured. The slow ``byte_clk``
enable path from ``bo_stall`` (section 6) was not repaired, since it
meets setup with 1.12 ns.


9. Release run rel10
--------------------

The worst slack of each path group in ``func`` of ``rel8`` and
``rel10``, in ns, read as in section 6 (the first slack after each
``Path Group:`` line of the sign-off setup and hold reports).

================  =========  =========  =========  =========  =========  =========
Group             Setup      Setup      Setup      Setup      Hold       Hold
                  slow       slow       typ        typ        fast       fast
                  ``rel8``   ``rel10``  ``rel8``   ``rel10``  ``rel8``   ``rel10``
================  =========  =========  =========  =========  =========  =========
``core_clk``      +0.206     +0.454     +2.849     +2.997     +0.010     +0.063
``byte_clk``      +1.123     +1.248     +2.530     +2.120     +0.099     +0.108
``bo_clk``        +4.978     +4.645     +6.122     +5.906     +0.154     +0.114
``pix_clk``       +0.125     +0.202     +1.969     +2.021     +0.131     +0.128
``spi_sclk``      +14.509    +14.559    +17.327    +17.360    +0.104     +0.099
``path``          +0.986     +1.018     +1.942     +1.950     --         --
``asynchronous``  +2.303     +2.069     +4.184     +4.045     +0.390     +0.249
================  =========  =========  =========  =========  =========  =========

``core_clk``'s register paths gained 248 ps of setup at the slow
corner; their worst is now lane 1's MQ coder (``u_code.count[0]_reg``
into the code register, +0.454 ns), and the chip's worst setup path is
still ``pix_ready``'s output (+0.202 ns, 77 ps more than in ``rel8``,
with the same pad and register). Hold at the fast corner rose from
+0.010 to +0.063 ns; its worst is lane 1's BIST address register into
its state macro (``u_bist.row_addr[5]_reg``). ``bo_clk``'s setup and
hold fell by 333 and 40 ps, the reset removal paths' hold by 141 ps
(``u_core_rst_sync.q_reg`` to a reset pin), and ``byte_clk``'s
typical-corner setup by 410 ps, each with at least 0.098 ns of hold
and 1.2 ns of setup left. The causes of these decreases were not
traced. The ``bist`` mode gives the same figures.
